# Shift-mode hold on the scan hops into and out of registers behind clock gates

set_thread_count $::env(SHIFT_THREADS)
foreach lib $::env(SHIFT_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_DB)
set out $::env(SHIFT_OUT)

# Parasitics
if {$::env(SHIFT_SPEF) eq ""} {
  extract_parasitics -ext_model_file $::env(SHIFT_RULES)
  write_spef $out.spef
  read_spef $out.spef
  set source "the flow's extraction ([file tail $::env(SHIFT_RULES)])"
} else {
  read_spef $::env(SHIFT_SPEF)
  set source $::env(SHIFT_SPEF)
}

# Shift mode
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
foreach sdc $::env(SHIFT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc fail {message} {
  puts stderr "shift_hold: $message"
  exit 1
}

proc cell_of {pin} {
  return [get_cells -of_objects $pin]
}

# Loads of a net and of every buffer or inverter behind it
proc tree_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set master [get_property [cell_of $pin] ref_name]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [get_pins -of_objects [cell_of $pin] -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# Clock gates and the registers behind them
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  fail "no clock gate in $::env(SHIFT_DB)"
}
set gated_clock_pins {}
set gated_scan_pins {}
foreach gate $gates {
  set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  foreach pin [tree_loads $gclk] {
    if {[get_property $pin name] ne "CLK" || [string match ICG* [get_property [cell_of $pin] ref_name]]} {
      continue
    }
    set si [get_pins -quiet -of_objects [cell_of $pin] -filter "name == SI"]
    lappend gated_clock_pins $pin
    if {[llength $si] > 0} {
      lappend gated_scan_pins $si
    }
  }
}
set scan_pins [get_pins -quiet -filter "name == SI" -of_objects [all_registers]]
puts [format "shift_hold: %d clock gates, %d registers behind them, %d of them scan registers" \
  [llength $gates] [llength $gated_clock_pins] [llength $gated_scan_pins]]
if {[llength $gated_scan_pins] == 0} {
  fail "no scan register behind a clock gate"
}

proc timed_ends {args} {
  return [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

# Hops into gated registers with the mode's own constants
# test_se at 1 holds every gate open. With the kit's Liberty, a timer that
# disables the gate's default arc once a conditional arc holds (OpenSTA
# does) then passes no rising edge, and these registers drop out of hold.
# The count says what this timer makes of it.
set held_ends [llength [timed_ends -to $gated_scan_pins]]
puts "shift_hold: $held_ends hops into gated registers timed with the gates held by test_se"

# Free the gates
# The scan enable is taken off the port and put back on every load of its
# tree except the gates' SE pins, so that the scan registers keep shifting
# and every other constant of the mode stays.
set enable_loads [tree_loads [get_nets -of_objects [get_ports test_se]]]
set held_loads {}
set freed 0
foreach pin $enable_loads {
  if {[string match ICG* [get_property [cell_of $pin] ref_name]]} {
    incr freed
  } else {
    lappend held_loads $pin
  }
}
unset_case_analysis [get_ports test_se]
set_case_analysis 1 $held_loads
puts "shift_hold: test_se held at [llength $held_loads] loads, $freed gate pins freed"

# Hops into and out of gated registers
set into [timed_ends -to $gated_scan_pins]
set out_of [timed_ends -from $gated_clock_pins -to [concat $scan_pins [get_ports -quiet test_so*]]]
set timed_in {}
foreach end $into {
  dict set timed_in [get_full_name [get_property $end endpoint]] 1
}
set timed_out {}
set hop_ends {}
foreach end $out_of {
  dict set timed_out [get_full_name [cell_of [get_property $end startpoint]]] 1
  dict set hop_ends [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
}
foreach end $into {
  dict set hop_ends [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
}
if {[dict size $hop_ends] == 0} {
  fail "no hop into or out of a gated register is timed"
}

# Worst hops with their clock paths
set count $::env(SHIFT_ENDS)
report_checks -path_delay min -to [dict values $hop_ends] -group_path_count $count \
  -endpoint_path_count 1 -format json > $out.json

set summary [open $out.txt w]
puts $summary "corner\t$::env(SHIFT_CORNER)"
puts $summary "database\t$::env(SHIFT_DB)"
puts $summary "parasitics\t$source"
puts $summary "gates\t[llength $gates]"
puts $summary "gated_registers\t[llength $gated_clock_pins]"
puts $summary "gated_scan_registers\t[llength $gated_scan_pins]"
puts $summary "timed_held\t$held_ends"
puts $summary "timed_into\t[dict size $timed_in]"
puts $summary "timed_out_of\t[dict size $timed_out]"
puts $summary "hop_ends\t[dict size $hop_ends]"
foreach pin $gated_scan_pins {
  if {![dict exists $timed_in [get_full_name $pin]]} {
    puts $summary "untimed_into\t[get_full_name $pin]"
  }
}
foreach pin $gated_clock_pins {
  if {![dict exists $timed_out [get_full_name [cell_of $pin]]]} {
    puts $summary "untimed_out_of\t[get_full_name [cell_of $pin]]"
  }
}
close $summary
puts "shift_hold: [dict size $timed_in] hops into and [dict size $timed_out] out of gated registers timed, written to $out.txt"
