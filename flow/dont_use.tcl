# Cells barred from sizing and repair in steps that do not bar them themselves
set_dont_use $::env(DONT_USE_CELLS)

# The reset bypass stays as its two cells. Merged into other logic, the pin's
# leg would stay live under test_mode = 0 and reach every register.
set_dont_touch [get_cells {u_core_reset.u_bypass.*}]
