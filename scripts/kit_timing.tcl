# Placed-stage setup timing with the installed and the updated kit

set_thread_count $::env(KIT_THREADS)

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_db $::env(KIT_DB)
read_sdc $::env(KIT_SDC)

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
foreach inst [$block getInsts] {
  incr instance_count
  dict incr counts [[$inst getMaster] getName]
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

# Lowest drives the flow may use, and the clock and hold families, all kept
foreach cell [lsort [dict keys $counts]] {
  if {[regexp {^(INVx1|NAND2x1|NAND3x1|NOR2x1|NOR3x1|HB1xp67|CKINVDCx5p33)_ASAP7_75t_} $cell]} {
    note [format "kept   %-28s %6d" $cell [dict get $counts $cell]]
  }
}

# Setup at SS for one RC set
proc setup_summary {label set_rc} {
  source $set_rc
  estimate_parasitics -placement
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set failing [sta::endpoint_violation_count max]
  note [format "%-9s WNS %8.1f ps  TNS %9.3f ns  failing endpoints %d" $label $worst [expr {$total / 1000.0}] $failing]
  list $worst $total $failing
}

set before [setup_summary installed $::env(KIT_SET_RC)]
set after [setup_summary updated $::env(KIT_UPDATED_SET_RC)]
if {[lindex $before 0] == [lindex $after 0] && [lindex $before 1] == [lindex $after 1]} {
  error "kit_timing: the updated RC changed no slack, so it was not applied"
}

# Cells on failing paths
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
note [format "ECO estimate: %d instances (%.2f%% of %d, limit %d)" $touched \
        [expr {100.0 * $touched / $instance_count}] $instance_count $limit]
close $report
