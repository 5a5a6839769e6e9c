# Hold buffers of a layout by the inputs they pad

set_thread_count $::env(HOLD_THREADS)
define_corners slow fast
foreach lib $::env(HOLD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(HOLD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

set report [open $::env(HOLD_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "database: $::env(HOLD_DB)"

# Hold buffers
# Timing repair names the buffers it adds for hold hold<N>, and the flow's
# mending of the misses that repair leaves names its buffers ahead of a load
# pin holdmend<N> (flow/hold_mend.tcl). Both are counted. Other buffers of
# those names would be counted too, so any cell other than a buffer stops
# the count.
set hold_buffers {}
set mend_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^hold(mend)?[0-9]+$} [$inst getName] -> mend]} {
    continue
  }
  if {$mend ne ""} {
    incr mend_buffers
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "hold_buffers: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  lappend hold_buffers $inst
}
if {[llength $hold_buffers] == 0} {
  error "hold_buffers: no hold buffer in $::env(HOLD_DB)"
}

# Inputs padded by a buffer
# The cone is followed through buffers and logic up to the first register,
# macro or port. Each input is named inst/pin as the timer names it, without
# the database's escapes, and classed as an SRAM input, a scan input (SI) or
# other.
set register_pattern {^(A?S?DFF|SDF|DHL|DLL|ICG|ASYNC)}
set cone_limit 2000

proc padded_inputs {buffer} {
  global register_pattern cone_limit
  set inputs {}
  set seen [dict create [$buffer getName] 1]
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets] > 0 && [dict size $seen] < $cone_limit} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set inputs [$bterm getName] other
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set inputs $pin sram
      } elseif {[regexp $register_pattern [$master getName]]} {
        dict set inputs $pin [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "other"}]
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $inputs
}

# By class
# A buffer whose cone holds several classes counts once, as an SRAM input
# ahead of a scan input ahead of other.
set classes {sram scan other}
set class_names {sram "SRAM inputs" scan "scan inputs (SI)" other "other paths"}
set counts [dict create sram 0 scan 0 other 0]
set mixed 0
set buffer_inputs [dict create]
foreach buffer $hold_buffers {
  set inputs [padded_inputs $buffer]
  if {[dict size $inputs] == 0} {
    error "hold_buffers: [$buffer getName] pads no input"
  }
  set found [lsort -unique [dict values $inputs]]
  if {[llength $found] > 1} {
    incr mixed
  }
  foreach class $classes {
    if {$class in $found} {
      dict incr counts $class
      break
    }
  }
  dict set buffer_inputs [$buffer getName] $inputs
}
note [format "%-34s %7d" "hold buffers" [llength $hold_buffers]]
note [format "%-34s %7d" "  added by repair (hold<N>)" [expr {[llength $hold_buffers] - $mend_buffers}]]
note [format "%-34s %7d" "  ahead of load pins (holdmend<N>)" $mend_buffers]
foreach class $classes {
  note [format "%-34s %7d" "  on [dict get $class_names $class]" [dict get $counts $class]]
}
note [format "%-34s %7d" "  with inputs of several classes" $mixed]

# Buffers that the routed wires leave without need
# With the routed parasitics, a buffer is not needed where taking its delay
# off every input it pads keeps that input's hold slack at a required value
# or more, at both corners. Buffers are taken in order of delay, and each one
# taken lowers the slack left at its inputs. Slew and load changes are
# ignored.
if {![info exists ::env(HOLD_SPEF)] || $::env(HOLD_SPEF) eq ""} {
  note "slack by input: not counted, no parasitics given"
  close $report
  exit 0
}
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
  read_spef -corner $scene $::env(HOLD_SPEF)
}

# Hold slack of every input by corner. An input without a hold check never
# needs a buffer and is given a slack above any buffer's delay.
set unchecked_slack 1e6
set slack [dict create]
foreach scene {slow fast} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -format end \
    -group_path_count 10000000 -endpoint_path_count 1 -digits 3]
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin value]} {
      if {![dict exists $slack $scene,$pin] || $value < [dict get $slack $scene,$pin]} {
        dict set slack $scene,$pin $value
      }
      incr found
    }
  }
  if {$found == 0} {
    error "hold_buffers: no hold check found at $scene"
  }
}
proc input_slack {scene pin} {
  if {[dict exists $::slack $scene,$pin]} {
    return [dict get $::slack $scene,$pin]
  }
  return $::unchecked_slack
}

# Early delay of a buffer at one corner, the larger of rise and fall
proc early_arrivals {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\) r (-?[0-9.]+):\S+ f (-?[0-9.]+):} $text -> rise fall]} {
    error "hold_buffers: no arrival at [get_full_name $pin] at $scene in '$text'"
  }
  list $rise $fall
}
set delays {}
foreach buffer $hold_buffers {
  set name [$buffer getName]
  set entry [list $name]
  foreach scene {slow fast} {
    lassign [early_arrivals [get_pins $name/A] $scene] input_rise input_fall
    lassign [early_arrivals [get_pins $name/Y] $scene] output_rise output_fall
    lappend entry [expr {max($output_rise - $input_rise, $output_fall - $input_fall)}]
  }
  lappend delays $entry
}

proc spare_buffers {required} {
  global delays buffer_inputs classes
  set left [dict create]
  set by_class [dict create sram 0 scan 0 other 0]
  foreach entry [lsort -real -index 2 $delays] {
    lassign $entry name slow_delay fast_delay
    set inputs [dict get $buffer_inputs $name]
    set needed 0
    dict for {pin class} $inputs {
      foreach scene {slow fast} delay [list $slow_delay $fast_delay] {
        if {![dict exists $left $scene,$pin]} {
          dict set left $scene,$pin [input_slack $scene $pin]
        }
        if {[dict get $left $scene,$pin] - $delay < $required} {
          set needed 1
        }
      }
    }
    if {$needed} {
      continue
    }
    dict for {pin class} $inputs {
      foreach scene {slow fast} delay [list $slow_delay $fast_delay] {
        dict set left $scene,$pin [expr {[dict get $left $scene,$pin] - $delay}]
      }
    }
    set found [lsort -unique [dict values $inputs]]
    foreach class $classes {
      if {$class in $found} {
        dict incr by_class $class
        break
      }
    }
  }
  return $by_class
}

# Spare at zero slack, and at the repair margin. The difference is what the
# margin alone costs.
set margin $::env(HOLD_MARGIN)
set spare_at_zero [spare_buffers 0.0]
set spare_at_margin [spare_buffers $margin]
note ""
note [format "%-34s %7s %7s %7s" "not needed on the routed wires" "at 0" "at $margin" "margin"]
foreach class $classes {
  set zero [dict get $spare_at_zero $class]
  set kept [dict get $spare_at_margin $class]
  note [format "%-34s %7d %7d %7d" "  on [dict get $class_names $class]" $zero $kept [expr {$zero - $kept}]]
}
set zero [tcl::mathop::+ {*}[dict values $spare_at_zero]]
set kept [tcl::mathop::+ {*}[dict values $spare_at_margin]]
note [format "%-34s %7d %7d %7d" "  in all" $zero $kept [expr {$zero - $kept}]]

# Padded inputs by their hold slack at the fast corner
set bins {0 5 10 20 50}
set padded [dict create]
dict for {name inputs} $buffer_inputs {
  dict for {pin class} $inputs {
    dict set padded $pin $class
  }
}
set unchecked 0
dict for {pin class} $padded {
  if {![dict exists $slack fast,$pin]} {
    incr unchecked
  }
}
note ""
note "padded inputs: [dict size $padded], of which $unchecked have no hold check"
note "Padded inputs by hold slack at the fast corner (ps)"
note [format "%-16s %7s %7s %7s" slack sram scan other]
set edges [concat -1e9 $bins 1e9]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set row [dict create sram 0 scan 0 other 0]
  dict for {pin class} $padded {
    if {![dict exists $slack fast,$pin]} {
      continue
    }
    set value [dict get $slack fast,$pin]
    if {$value >= $low && $value < $high} {
      dict incr row $class
    }
  }
  set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and more" : "$low to $high")}]
  note [format "%-16s %7d %7d %7d" $label [dict get $row sram] [dict get $row scan] [dict get $row other]]
}
close $report
