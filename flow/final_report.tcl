# Timing and clocks of the routed design, extracted

# The stock report reads the parasitics once for both corners. They are read
# again for each, which is how the fast corner's hold matches sign-off.
source [file join [file dirname [info script]] stage_timing.tcl]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
write_stage_timing 6_final
source $::env(CLOCK_REPORT_TCL)
write_clock_report $::env(REPORTS_DIR)/6_final_clocks.rpt
