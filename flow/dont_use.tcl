# Cells barred from sizing and repair in steps that do not bar them themselves
set_dont_use $::env(DONT_USE_CELLS)
