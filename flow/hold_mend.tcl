# Hold misses that timing repair leaves
#
# Repair pads a hold miss at the end point or next to it, and gives up where
# every path into that point has too little setup slack for a buffer (for
# one, the carry chain that joins a port bit to an adder's long path). Such a
# miss is mended here by a buffer ahead of one load pin of the early path:
# the pin nearest the path's start whose worst setup slack still covers the
# buffer at the slow corner and the setup margin that repair keeps
# (SETUP_SLACK_MARGIN), so that only the short paths through that pin are
# slowed. One call is one round, a buffer at each missing end point; the
# caller places the buffers, routes and times again before the next round.
# Returns the number of buffers added; their names start with holdmend. An
# insertion that fails its checks is warned of and kept in hold_mend_failed,
# and its pin is not offered again.

set ::hold_mend_failed {}

proc hold_mend_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place for a buffer ahead of a load pin, in microns
# A macro pin gets the buffer outside the macro's halo, across the edge
# nearest the pin, since a place on the macro itself would leave the
# legalizer to choose any row around it.
proc hold_mend_location {iterm buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [pin_center $iterm] pin_x pin_y
  set x [expr {$pin_x - $width / 2}]
  set y [expr {$pin_y - $height / 2}]

  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($::env(FP_HALO) * $dbu)}]
    set edges [lsort -integer -index 0 [list \
      [list [expr {$pin_x - [$box xMin]}] west] \
      [list [expr {[$box xMax] - $pin_x}] east] \
      [list [expr {$pin_y - [$box yMin]}] south] \
      [list [expr {[$box yMax] - $pin_y}] north]]]
    switch [lindex $edges 0 1] {
      west  { set x [expr {[$box xMin] - $halo - $width}] }
      east  { set x [expr {[$box xMax] + $halo}] }
      south { set y [expr {[$box yMin] - $halo - $height}] }
      north { set y [expr {[$box yMax] + $halo}] }
    }
  }

  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Input and output pins of a buffer, in that order
proc buffer_pins {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

proc pin_net {iterm} {
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# One buffer ahead of a load pin, checked
# insert_buffer can return without an error and still leave the pin on its
# old net or the buffer half connected, so the nets are read back. Returns
# the buffer's name, or nothing after a warning.
proc hold_mend_buffer {end pin buffer_cell} {
  set block [ord::get_db_block]
  set pin_name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  set location [hold_mend_location $iterm $buffer_cell]
  if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $location \
        -buffer_name holdmend -net_name holdmend_net} buffer]} {
    utl::warn FLW 964 "hold at $end: no buffer ahead of $pin_name, insert_buffer failed: $buffer"
    lappend ::hold_mend_failed $pin_name
    return ""
  }

  set buffer_name [get_full_name $buffer]
  set inst [$block findInst $buffer_name]
  set fault ""
  if {$inst eq "NULL"} {
    set fault "no instance $buffer_name in the database"
  } else {
    lassign [lmap buffer_pin [buffer_pins $inst] {pin_net $buffer_pin}] input output
    set new_net [$iterm getNet]
    if {$new_net eq "NULL" || $new_net eq $old_net} {
      set fault "the pin's net did not change"
    } elseif {$input eq "NULL" || $output eq "NULL"} {
      set fault "$buffer_name is not connected"
    } elseif {$input ne $old_net || $output ne $new_net} {
      set fault "$buffer_name is not between the old net and the pin"
    }
  }
  if {$fault ne ""} {
    utl::warn FLW 964 "hold at $end: buffer ahead of $pin_name failed its check: $fault"
    lappend ::hold_mend_failed $pin_name
    return ""
  }
  utl::info FLW 969 [format "%s ahead of %s placed at (%.2f, %.2f)" $buffer_name $pin_name {*}$location]
  return $buffer_name
}

proc hold_mend {margin buffer_cell slow_cost} {
  set added 0
  set setup_margin 0
  if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set need [expr {$margin - [get_property $path slack]}]
    set chosen ""
    foreach pin [hold_mend_pins $path] {
      if {[get_full_name $pin] in $::hold_mend_failed} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup > $setup_margin + $slow_cost + $need} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 958 [format "hold at %s misses by %.1f ps, and no pin of its early path has setup slack for a buffer" \
        $end $need]
      continue
    }
    if {[hold_mend_buffer $end $chosen $buffer_cell] eq ""} {
      continue
    }
    utl::info FLW 959 [format "hold at %s short by %.1f ps: buffer ahead of %s" $end $need [get_full_name $chosen]]
    incr added
  }
  return $added
}

# Hold left under the margin after the last round
# Lists each end under the margin, where each holdmend buffer sits against
# its load pins, and ends with one summary line of fixed form, which the
# route check reads for the routed stage:
#   hold margin of STAGE: worst hold W ps against M ps, N ends under it, F failed insertions, met|not met
proc hold_mend_report {stage margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Ends under the margin
  set listed {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    if {$slack >= $margin || $end in $listed} {
      continue
    }
    lappend listed $end
    utl::warn FLW 965 [format "hold at %s under the margin of %s ps after mending: slack %.2f ps" $end $margin $slack]
  }

  # Worst hold end
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 966 "no hold path found for the margin report of $stage"
  }

  # Mending buffers and their load pins
  foreach inst [$block getInsts] {
    if {![string match holdmend* [$inst getName]]} {
      continue
    }
    set driver [lindex [buffer_pins $inst] 1]
    set output [pin_net $driver]
    if {$output eq "NULL"} {
      utl::warn FLW 967 "[$inst getName] drives no net"
      continue
    }
    lassign [pin_center $driver] from_x from_y
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_center $load] to_x to_y
      utl::info FLW 968 [format "%s at (%.2f, %.2f) is %.2f um from its load pin %s/%s" \
        [$inst getName] [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
        [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}] \
        [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }

  set failed [llength $::hold_mend_failed]
  set met [expr {$worst >= $margin && [llength $listed] == 0 && $failed == 0}]
  puts [format "hold margin of %s: worst hold %.2f ps against %s ps, %d ends under it, %d failed insertions, %s" \
    $stage $worst $margin [llength $listed] $failed [expr {$met ? "met" : "not met"}]]
  return $met
}
