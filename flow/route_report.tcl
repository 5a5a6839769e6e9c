# Timing and clocks on global routes

source [file join [file dirname [info script]] stage_timing.tcl]
estimate_parasitics -global_routing
write_stage_timing 5_1_grt
source $::env(CLOCK_REPORT_TCL)
write_clock_report $::env(REPORTS_DIR)/5_1_grt_clocks.rpt
