# Timing of a layout with the installed and the updated kit

set_thread_count $::env(KIT_THREADS)

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(KIT_DB)

# A routed database is timed with the constraints that the flow wrote for
# it, whose port budgets count from the built tree.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_sdc [file rootname $::env(KIT_DB)].sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(KIT_SDC)
}

set report [open $::env(KIT_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "database: $::env(KIT_DB)"

# Instances by cell
set block [ord::get_db_block]
set instance_count 0
set counts [dict create]
# Fill, decap and tap cells carry no logic and are left out of the count.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr instance_count
  dict incr counts $master
}
set limit [expr {int(0.04 * $instance_count)}]
note "instances: $instance_count, 4% limit: $limit"

set handle [open $::env(KIT_DONT_USE)]
set banned [split [string trim [read $handle]] \n]
close $handle
if {[llength $banned] == 0} {
  error "kit_timing: empty list of banned cells in $::env(KIT_DONT_USE)"
}

set banned_total 0
foreach cell $banned {
  if {[dict exists $counts $cell]} {
    note [format "banned %-28s %6d" $cell [dict get $counts $cell]]
    incr banned_total [dict get $counts $cell]
  }
}
note "banned instances: $banned_total"

# Lowest drives that the flow may use, all kept
foreach cell [lsort [dict keys $counts]] {
  if {[regexp {^(INVx1|NAND2x1|NAND3x1|NOR2x1|NOR3x1)_ASAP7_75t_} $cell]} {
    note [format "kept   %-28s %6d" $cell [dict get $counts $cell]]
  }
}

# Slack at SS for one RC set
# A routed database is extracted with each kit's rules and timed with its
# clock tree; a placed one takes the placement estimate and ideal clocks.
note "parasitics: [expr {$routed ? "extracted from the routed wires" : "placement estimate"}]"

proc setup_summary {label set_rc rules} {
  source $set_rc
  if {$::routed} {
    extract_parasitics -ext_model_file $rules
    set spef [file join [file dirname $::env(KIT_REPORT)] $label.spef]
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set failing [sta::endpoint_violation_count max]
  set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_failing [sta::endpoint_violation_count min]
  note [format "%-9s setup WNS %8.1f ps  TNS %9.3f ns  failing endpoints %d; hold WNS %8.1f ps  failing endpoints %d" \
    $label $worst [expr {$total / 1000.0}] $failing $hold_worst $hold_failing]
  list $worst $total $failing $hold_worst $hold_failing
}

# Each platform keeps its extraction rules beside its layer RC.
set before [setup_summary installed $::env(KIT_SET_RC) [file join [file dirname $::env(KIT_SET_RC)] rcx_patterns.rules]]
set after [setup_summary updated $::env(KIT_UPDATED_SET_RC) \
  [file join [file dirname $::env(KIT_UPDATED_SET_RC)] rcx_patterns.rules]]
if {[lindex $before 0] == [lindex $after 0] && [lindex $before 1] == [lindex $after 1]} {
  error "kit_timing: the updated RC changed no slack, so it was not applied"
}

# Cells on failing setup paths
# Every cell that drives a pin of the worst path to a failing endpoint may
# have to be sized or buffered. Macros can't be, and banned cells are counted
# above already. A margin above zero counts the paths that a later stage
# could push under it as well.
set margin $::env(KIT_MARGIN)
set path_cells [dict create]
set path_count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $instance_count \
                    -endpoint_path_count 1 -slack_max $margin] {
  incr path_count
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || $master in $banned} {
      continue
    }
    dict set path_cells [get_full_name $cell] $master
  }
}
if {$margin == 0 && $path_count != [lindex $after 2]} {
  error "kit_timing: $path_count paths found for [lindex $after 2] failing endpoints"
}
note "endpoints under $margin ps: $path_count"
set path_total [dict size $path_cells]
set touched [expr {$banned_total + $path_total}]
note "cells on their paths, not banned: $path_total"
note [format "ECO estimate beyond replacing banned cells: %d instances (%.2f%% of %d, limit %d)" $path_total \
        [expr {100.0 * $path_total / $instance_count}] $instance_count $limit]
note [format "ECO estimate with the banned cells: %d instances (%.2f%%)" $touched \
        [expr {100.0 * $touched / $instance_count}]]
close $report
