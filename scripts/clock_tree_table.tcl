# Clock tree of a routed design at the slow corner, cell by cell and sink by
# sink, and the worst setup paths with their clock paths expanded
# (scripts/clock_tree_table.py reads the three files)
#
# CTT_DB       routed database
# CTT_LIBS     slow-corner libraries
# CTT_SDC      constraint files, read with SIGNOFF_MODE set to CTT_MODE
# CTT_SPEF     parasitics to read, empty for the extraction rules CTT_RULES, or
#              "placement" for the estimates that CTT_ESTIMATE_TCL sets up
# CTT_PATHS    number of setup end points
# CTT_OUT      prefix of the output files

set_thread_count $::env(CTT_THREADS)
foreach lib $::env(CTT_LIBS) {
  read_liberty $lib
}
read_db $::env(CTT_DB)
set ::SIGNOFF_MODE $::env(CTT_MODE)
set ::clock_tree_built 1
foreach sdc $::env(CTT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$::env(CTT_SPEF) eq "placement"} {
  source $::env(CTT_ESTIMATE_TCL)
  estimate_parasitics -placement
  set source "placement estimates"
} elseif {$::env(CTT_SPEF) eq ""} {
  extract_parasitics -for_timing -ext_model_file $::env(CTT_RULES)
  set source "extraction rules [file tail $::env(CTT_RULES)]"
} else {
  read_spef $::env(CTT_SPEF)
  set source $::env(CTT_SPEF)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc rise_arrival {pin_name kind} {
  set value [get_property [get_pins $pin_name] arrival_${kind}_rise]
  if {$value eq ""} {
    return NA
  }
  return [format %.2f $value]
}

proc center {box} {
  global dbu
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tree walk from each clock port
# Buffers, inverters and clock gates are tree cells; register and macro
# clock pins are sinks. The branch of a sink is its nearest clock gate.
set cells [open $::env(CTT_OUT).cells.tsv w]
puts $cells [join {clock instance master kind level branch fanout x y input_late output_late} \t]
set sinks [open $::env(CTT_OUT).sinks.tsv w]
puts $sinks [join {clock pin master kind level branch driver x y late early} \t]
set sink_count 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    set net [[$block findBTerm [get_full_name $port]] getNet]
  }
  set queue [list [list $net 0 none]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level branch
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      lassign [center [$inst getBBox]] x y
      if {[[$inst getMaster] isBlock]} {
        set kind sram
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set kind gate
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set kind [expr {[string match INV* $master] ? "inverter" : "buffer"}]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        set kind register
      } else {
        set kind other
      }
      if {$kind in {gate buffer inverter}} {
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output $candidate
          }
        }
        if {$output eq ""} {
          continue
        }
        set output_net [$output getNet]
        set fanout [expr {[llength [$output_net getITerms]] - 1}]
        set output_name [$inst getName]/[[$output getMTerm] getName]
        puts $cells [join [list $clock_name [$inst getName] $master $kind [expr {$level + 1}] $branch $fanout $x $y \
          [rise_arrival $pin_name max] [rise_arrival $output_name max]] \t]
        set next_branch [expr {$kind eq "gate" ? [$inst getName] : $branch}]
        lappend queue [list $output_net [expr {$level + 1}] $next_branch]
      } else {
        puts $sinks [join [list $clock_name $pin_name $master $kind $level $branch $driver_name $x $y \
          [rise_arrival $pin_name max] [rise_arrival $pin_name min]] \t]
        incr sink_count
      }
    }
  }
}
close $cells
close $sinks
if {$sink_count == 0} {
  error "clock_tree_table: no clock sink found"
}

# Register pairs of another table, timed on this tree: late launch, early
# capture and the pessimism removed at their deepest common tree cell
proc clock_chain {pin_name} {
  set chain {}
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "clock_tree_table: no pin $pin_name"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 [list [$inst getName] [$inst getName]/[[$driver getMTerm] getName]]]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

if {[info exists ::env(CTT_PAIRS)] && $::env(CTT_PAIRS) ne ""} {
  set pairs [open $::env(CTT_OUT).pairs.tsv w]
  puts $pairs [join {start end launch_late capture_early crpr common_depth launch_depth capture_depth} \t]
  set input [open $::env(CTT_PAIRS)]
  set count 0
  while {[gets $input line] >= 0} {
    lassign [split $line \t] start_pin end_pin
    set launch [clock_chain $start_pin]
    set capture [clock_chain $end_pin]
    set depth 0
    set crpr 0.0
    foreach left $launch right $capture {
      if {$left eq "" || $right eq "" || [lindex $left 0] ne [lindex $right 0]} {
        break
      }
      incr depth
      set common_pin [lindex $left 1]
      set crpr [expr {[get_property [get_pins $common_pin] arrival_max_rise] - [get_property [get_pins $common_pin] arrival_min_rise]}]
    }
    puts $pairs [join [list $start_pin $end_pin [rise_arrival $start_pin max] [rise_arrival $end_pin min] \
      [format %.2f $crpr] $depth [llength $launch] [llength $capture]] \t]
    incr count
  }
  close $input
  close $pairs
  if {$count == 0} {
    error "clock_tree_table: no register pair in $::env(CTT_PAIRS)"
  }
}

# Worst setup paths, clock paths expanded and input pins shown, so that wire
# and cell delays stand apart
with_output_to_variable text [list report_checks -path_delay max -format full_clock_expanded \
  -fields {input_pin} -group_path_count $::env(CTT_PATHS) -endpoint_path_count 1 -sort_by_slack -digits 2]
set report [open $::env(CTT_OUT).paths.rpt w]
puts $report "# parasitics: $source"
puts $report "# mode $::env(CTT_MODE), slow corner, worst $::env(CTT_PATHS) setup end points"
puts $report $text
close $report
puts "clock_tree_table: $sink_count sinks, paths in $::env(CTT_OUT).paths.rpt"
