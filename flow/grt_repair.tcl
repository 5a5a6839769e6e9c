# Repair on global routes: limits, setup, then hold (POST_GLOBAL_ROUTE_TCL)
#
# Hold is repaired here first, on global-route parasitics, not at the tree
# stage: the stock repair after global route is skipped
# (SKIP_INCREMENTAL_REPAIR), and this hook repairs in its place with the
# hold options of HOLD_REPAIR_ARGS. The last hold misses are repaired after
# detailed route on extracted parasitics.

source [file join [file dirname [info script]] stage_timing.tcl]

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The route is echoed into the log, since the route check counts the routes
# there and an incremental route that leaves no overflow prints nothing.
proc reroute_changed {report} {
  global_route -start_incremental
  detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

estimate_parasitics -global_routing
repair_design_helper
reroute_changed congestion_post_repair_design.rpt

estimate_parasitics -global_routing
write_stage_timing 5_1_grt_before_repair
repair_timing_helper -setup
reroute_changed congestion_post_repair_setup.rpt

estimate_parasitics -global_routing
set before [hold_buffer_count]
set hold_args [list -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
# Hold buffers stop short of the setup margin, so that a port input that
# needs padding keeps the slack that setup repair gave it. Ends left over go
# to the mending rounds below.
if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  lappend hold_args -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[env_var_exists_and_non_empty HOLD_REPAIR_ARGS]} {
  lappend hold_args {*}$::env(HOLD_REPAIR_ARGS)
}
repair_timing {*}$hold_args
reroute_changed congestion_post_repair_timing.rpt

# Misses that the repair leaves, mended ahead of a load pin (hold_mend.tcl),
# in up to four rounds, each placed, routed and timed before the next
source [file join [file dirname [info script]] hold_mend.tcl]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set mended [hold_mend $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MEND_BUFFER) $::env(HOLD_MEND_SETUP_COST)]
  detailed_placement
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_mend.rpt
  if {$mended == 0} {
    break
  }
}

# Ends left under the margin
estimate_parasitics -global_routing
hold_mend_report grt $::env(HOLD_SLACK_MARGIN)
check_placement -verbose
utl::info FLW 957 [format "%d hold buffers added on global routes, %d in all, and %d buffers ahead of load pins" \
  [expr {[hold_buffer_count] - $before}] [hold_buffer_count] [llength [get_cells holdmend*]]]

write_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] route_report.tcl]
