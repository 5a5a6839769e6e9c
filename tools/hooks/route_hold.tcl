# Hold on the routed wires, the stage after detailed route
#
# Runs in the stock flow's session (make run), reads the detailed route's
# database, and repairs hold, with setup kept, on parasitics extracted with
# the extraction rules: laypnr's repair_routed_timing changes cells, routes
# the nets it touched, extracts again and undoes a round that loses. Hold
# was repaired after global route with HOLD_SLACK_MARGIN; here the margin is
# ROUTE_HOLD_MARGIN. The router's marker count is written again after the
# repair, for the route check.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname $::env(DESIGN_CONFIG)] stage_timing.tcl]

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_stage_timing 5_2_drt
set before [hold_buffer_count]

# Hold buffers keep the setup margin of the earlier repairs, as on global
# routes (flow/grt_repair.tcl)
set hold_args [list {*}$::env(HOLD_REPAIR_ARGS)]
if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  lappend hold_args -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args $hold_args \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

# Misses that the repair leaves, mended ahead of a load pin of the early
# path (flow/hold_mend.tcl), each round placed, routed and extracted again
source [file join [file dirname $::env(DESIGN_CONFIG)] hold_mend.tcl]
for {set round 1} {$round <= 4} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  global_route -start_incremental
  set mended [hold_mend $::env(ROUTE_HOLD_MARGIN) $::env(HOLD_MEND_BUFFER) $::env(HOLD_MEND_SETUP_COST)]
  detailed_placement
  global_route -end_incremental
  if {$mended == 0} {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 0
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_stage_timing 5_2_route_hold
set after [hold_buffer_count]
puts [format "route hold: %d hold buffers before, %d after, %d ahead of load pins, margin %s ps" \
  $before $after [llength [get_cells holdmend*]] $::env(ROUTE_HOLD_MARGIN)]

# Ends left under the margin, and the summary line that the route check
# reads. A stage short of its margin still writes its database so that the
# ends can be looked at, and the route check fails it.
hold_mend_report route_hold $::env(ROUTE_HOLD_MARGIN)

# Markers of the router after the repair, in the report that the route
# check reads
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
write_db $::env(RESULTS_DIR)/5_2_route.odb
