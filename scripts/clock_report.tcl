# Clock skew and insertion delay by clock and corner, with the port registers apart

# Clock arrival at one pin, midway between early and late
proc pin_latency {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 971 "no arrival of $clock at [get_full_name $pin] in '$text'"
  }
  return [expr {($early + $late) / 2.0}]
}

# {pin latency} of the rising-edge registers of a clock at one corner.
# Macros and clock gates are left out. The fakeram views do not mark their
# cells as macros, so the block class of the layout view decides.
proc clock_register_latencies {clock scene} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set latencies [get_full_name $pin] [pin_latency $pin $clock $scene]
  }
  return $latencies
}

# Registers that start or end a path at a data port. The scan enable, test
# mode and the resets reach nearly every register and are left out.
proc clock_port_registers {} {
  set skipped {test_se test_mode core_rst_n test_bist_en}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set registers $name 1
    }
  }
  return $registers
}

proc clock_spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

proc write_clock_report {file} {
  set ports [clock_port_registers]
  set lines [list "Clock latency at register clock pins (ps), midway between early and late"]
  lappend lines [format "%-9s %-5s %6s %8s %8s %8s %8s   %6s %12s" clock corner count min max mean spread \
    ports "port offset"]
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    foreach scene [lmap item [sta::scenes] { $item name }] {
      set latencies [clock_register_latencies $clock $scene]
      if {[dict size $latencies] == 0} {
        utl::error FLW 972 "$clock reaches no register"
      }
      lassign [clock_spread [dict values $latencies]] low high mean
      set offset 0.0
      set port_count 0
      dict for {pin latency} $latencies {
        if {[dict exists $ports [regsub {/[^/]+$} $pin {}]]} {
          set offset [expr {max($offset, abs($latency - $mean))}]
          incr port_count
        }
      }
      lappend lines [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f   %6d %12.1f" $clock $scene \
        [dict size $latencies] $low $high $mean [expr {$high - $low}] $port_count $offset]
    }
  }
  lappend lines "" "SRAM clock lead on the mean register latency of its clock (ps)"
  lappend lines [format "%-9s %-5s %6s %8s %8s" clock corner srams min max]
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    foreach scene [lmap item [sta::scenes] { $item name }] {
      set registers [clock_register_latencies $clock $scene]
      lassign [clock_spread [dict values $registers]] low high mean
      set leads {}
      foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm clk]
        if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/clk]
        if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $clock] < 0} {
          continue
        }
        lappend leads [expr {$mean - [pin_latency $pin $clock $scene]}]
      }
      if {[llength $leads] > 0} {
        lappend lines [format "%-9s %-5s %6d %8.1f %8.1f" $clock $scene [llength $leads] \
          [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }
    }
  }
  lappend lines "" "Worst skew between registers joined by a path, uncertainty included"
  with_output_to_variable text {report_clock_skew -setup -digits 1}
  lappend lines $text
  with_output_to_variable text {report_clock_skew -hold -digits 1}
  lappend lines $text
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
