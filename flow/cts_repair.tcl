# SRAM clocks, constraints against the built tree, and timing repair

source [file join [file dirname [info script]] stage_timing.tcl]
set block [ord::get_db_block]

# Register leaves of a tree
# A leaf is a tree buffer that drives register clock pins itself. Only
# buffers are followed from the root, so no leaf sits behind a clock gate or
# an inverter.
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# SRAMs on the register tree
# Each SRAM takes the nearest leaf that no other SRAM has taken, and gets a
# clock buffer of its own at its clock pin, driven from that leaf's input.
# Hung on the leaf itself, an SRAM was clocked up to 76 ps after the
# registers beside it, because the leaf drove its 25 fF pin through tens of
# um of thin metal, and its 50 ps hold check then took several hold buffers
# on every input.
set sram_clock_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry sram_name root_name
  set sram [$block findInst $sram_name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [register_leaves [$block findNet $root_name]] {
    if {[$leaf getName] in $taken} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no register leaf of $root_name left for $sram_name"
  }
  lappend taken [$best getName]
  set driver [odb::dbInst_create $block $sram_clock_master clkbuf_sram_[llength $taken]]
  # Beside the pin, just outside the macro's halo
  set macro_box [$sram getBBox]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  $driver setLocation $buffer_x $pin_y
  $driver setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_[llength $taken]]
  $sram_net setSigType CLOCK
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  [$driver findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  utl::info FLW 954 "$sram_name on [$driver getName] from the input of [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

global_connect

# Constraints again
# The port budgets count from the mean register arrival, which exists only
# now. The files are read at the top level, as they set global variables.
set ::clock_tree_built 1
foreach sdc_file $::env(CLOCK_TREE_SDC_FILES) {
  uplevel #0 [list source $sdc_file]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_stage_timing 4_cts_before_repair

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_timing 4_cts
source $::env(CLOCK_REPORT_TCL)
write_clock_report $::env(REPORTS_DIR)/4_cts_clocks.rpt
