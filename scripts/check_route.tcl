# Routed design of rebec_prs against what CI holds it to

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Pending rows of sign-off, by key (NAME:CHECK:ITEM)
set pending_keys {}
set pending_file [open $::env(CHECK_PENDING)]
while {[gets $pending_file line] >= 0} {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $pending_file

proc pending_match {pattern} {
  global pending_keys
  foreach key $pending_keys {
    if {[string match $pattern $key]} {
      return $key
    }
  }
  return ""
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name leaves the die"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$grid > 0 && ($origin_x % $grid != 0 || $origin_y % $grid != 0)} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $macro_boxes] == 19 && [llength $macro_faults] == 0}] "macros" \
  "[llength $macro_boxes] fixed inside the die on the grid without overlap, 19 wanted[expr {[llength $macro_faults] ? ": [lrange $macro_faults 0 4]" : ""}]"

# Supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_supplies] == 0}] "supply pins" \
  "[llength $open_supplies] off a supply net of their kind[expr {[llength $open_supplies] ? ", such as [lrange $open_supplies 0 4]" : ""}]"

# Signal nets
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
result [expr {$routed > 0 && [llength $unrouted] == 0}] "signal routing" \
  "$routed nets routed, [llength $unrouted] without wires[expr {[llength $unrouted] ? ", such as [lrange $unrouted 0 4]" : ""}]"

# Router DRC
set drc_file [open $::env(CHECK_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
set drc_key [pending_match *:routing:*]
result [expr {$markers == 0 || $drc_key ne ""}] "router DRC" \
  "$markers markers in [file tail $::env(CHECK_DRC)][expr {$drc_key ne "" ? ", pending as $drc_key" : ""}]"

# Global route overflow
# Every route of the stage is echoed in the log. A full route gives its count
# of edges over the derated capacity in the total row of its congestion
# table, and an incremental route prints a count only when edges are over, so
# an incremental route with no such line left none. The first route and the
# last one count.
if {[info exists ::env(CHECK_GRT_LOG)] && $::env(CHECK_GRT_LOG) ne ""} {
  set grt_file [open $::env(CHECK_GRT_LOG)]
  set routes {}
  set full_routes_read 1
  set stray 0
  while {[gets $grt_file line] >= 0} {
    if {[regexp {^global_route\M} $line]} {
      if {[regexp -- {-start_incremental} $line]} {
        continue
      }
      if {[llength $routes] > 0 && [lindex $routes end 0] eq "full" && [lindex $routes end 1] eq ""} {
        set full_routes_read 0
      }
      lappend routes [list [expr {[regexp -- {-end_incremental} $line] ? "incremental" : "full"}] \
        [expr {[regexp -- {-end_incremental} $line] ? 0 : ""}]]
    } elseif {[regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> tracks] ||
        [regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $line -> tracks]} {
      if {[llength $routes] == 0} {
        incr stray
      } else {
        lset routes end 1 $tracks
      }
    }
  }
  close $grt_file
  if {[llength $routes] > 0 && [lindex $routes end 0] eq "full" && [lindex $routes end 1] eq ""} {
    set full_routes_read 0
  }
  set grt_listed [expr {"grt_overflow" in $pending_keys}]
  if {[llength $routes] == 0 || $stray > 0 || !$full_routes_read} {
    result 0 "global route" "[llength $routes] routes read from [file tail $::env(CHECK_GRT_LOG)], $stray counts before the first, every full route with its congestion table wanted"
  } else {
    set first [lindex $routes 0 1]
    set last [lindex $routes end 1]
    set over [expr {$first > 0 || $last > 0}]
    set detail "$first tracks over the derated capacity after the first of [llength $routes] routes and $last after the last"
    if {$grt_listed && !$over} {
      result 0 "global route" "$detail, but grt_overflow is listed as pending"
    } else {
      result [expr {!$over || $grt_listed}] "global route" "$detail[expr {$grt_listed ? ", pending as grt_overflow" : ""}]"
    }
  }
} else {
  puts "SKIP global route: no log given"
}

# Slack of the final stage
set timing_file [open $::env(CHECK_TIMING)]
set rows 0
while {[gets $timing_file line] >= 0} {
  if {![regexp {^(slow|fast)\s+(setup|hold)\s+WNS\s+(-?[0-9.]+)\s+TNS\s+(-?[0-9.]+)\s+failing\s+([0-9]+)$} $line -> corner check wns tns failing]} {
    continue
  }
  incr rows
  set corner_name [dict get {slow SS fast FF} $corner]
  set key [pending_match "*:slack:$check/*/$corner_name"]
  result [expr {$wns >= 0 || $key ne ""}] "$check slack at $corner_name" \
    "WNS $wns ps, $failing failing endpoints[expr {$key ne "" ? ", pending as $key" : ""}]"
}
close $timing_file
result [expr {$rows == 4}] "timing report" "$rows of 4 corner and check rows read from [file tail $::env(CHECK_TIMING)]"

# Hold margin of the routed stage
# The stage's last summary line counts, and its figures are held to the
# margin of the flow settings rather than to the stage's own verdict.
if {[info exists ::env(CHECK_ROUTE_HOLD_LOG)] && $::env(CHECK_ROUTE_HOLD_LOG) ne ""} {
  set hold_log $::env(CHECK_ROUTE_HOLD_LOG)
  set config_margin ""
  set config_file [open $::env(CHECK_CONFIG)]
  while {[gets $config_file line] >= 0} {
    regexp {^export ROUTE_HOLD_MARGIN = ([0-9.]+)$} $line -> config_margin
  }
  close $config_file

  set summary ""
  if {[file readable $hold_log]} {
    set log_file [open $hold_log]
    while {[gets $log_file line] >= 0} {
      if {[string match "hold margin of route_hold:*" $line]} {
        set summary $line
      }
    }
    close $log_file
  }

  set summary_form {^hold margin of route_hold: worst hold (-?[0-9]+\.[0-9]+) ps against ([0-9.]+) ps, ([0-9]+) ends under it, ([0-9]+) failed insertions, (met|not met)$}
  if {$config_margin eq ""} {
    result 0 "route hold margin" "no ROUTE_HOLD_MARGIN in [file tail $::env(CHECK_CONFIG)]"
  } elseif {![file readable $hold_log]} {
    result 0 "route hold margin" "no log $hold_log"
  } elseif {$summary eq ""} {
    result 0 "route hold margin" "no summary line in [file tail $hold_log]"
  } elseif {![regexp $summary_form $summary -> worst margin under failed verdict]} {
    result 0 "route hold margin" "summary line not understood: $summary"
  } elseif {$margin != $config_margin} {
    result 0 "route hold margin" "the stage ran at $margin ps, the flow settings give $config_margin ps"
  } else {
    result [expr {$worst >= $config_margin && $under == 0 && $failed == 0}] "route hold margin" \
      "worst hold $worst ps against $config_margin ps, $under ends under it, $failed failed insertions (stage says $verdict)"
  }
} else {
  puts "SKIP route hold margin: no log given"
}

if {$failures > 0} {
  puts "check_route: $failures failed"
  exit 1
}
puts "check_route: all passed"
