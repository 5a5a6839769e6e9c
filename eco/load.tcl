# Design, libraries and constraints of an ECO step, and the work the steps share

set_thread_count $::env(ECO_THREADS)
set eco_dir $::env(ECO_DIR)
set ::env(REPORTS_DIR) $eco_dir
source [file join [file dirname [info script]] .. flow stage_timing.tcl]

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_DB)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Updated kit
source $::env(ECO_KIT)/setRC.tcl
set rules $::env(ECO_KIT)/rcx_patterns.rules
set handle [open $::env(ECO_KIT)/dont_use.txt]
set banned [split [string trim [read $handle]] \n]
close $handle
if {[llength $banned] == 0} {
  utl::error ECO 1 "no banned cells in $::env(ECO_KIT)/dont_use.txt"
}
# The release also names cells of Vts and flops that the flow does not load.
set loaded {}
foreach cell $banned {
  if {[llength [get_lib_cells -quiet */$cell]] > 0} {
    lappend loaded $cell
  }
}
set_dont_use [concat $loaded $::env(ECO_FLOW_DONT_USE)]

# Routing layers as in the flow
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)

# Extraction with the updated rules, read for both corners
proc extract_and_time {stage} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::eco_dir/$stage.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::eco_dir/$stage.spef
  }
  write_stage_timing $stage
}

# Every instance with its cell and place, for the change list
proc write_cells {stage} {
  set out [open $::eco_dir/$stage.cells w]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                       [$inst getPlacementStatus]] \t]
  }
  close $out
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalisation of the changed cells alone
# Every other cell is locked, so that only new and resized cells move, and is
# set back to its own status afterwards.
proc place_changed {changed} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $changed [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED}} {
      lappend held [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Pins of every signal net, to find the nets that a repair rewired
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Routing of the touched nets
# Every signal net on a pin of a changed cell, and every net whose pins
# changed, loses its wires, and the global and detailed routers take them up
# again around the rest.
proc route_changed {changed stage {pins_before {}}} {
  set nets [dict create]
  foreach name [dict keys $changed] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $pins_before] > 0} {
    dict for {name pins} [net_pins] {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set nets $name [$::block findNet $name]
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $stage: [dict size $changed] changed cells, [dict size $nets] nets to route again"
  global_route -end_incremental
  file delete -force $::eco_dir/${stage}_drc.rpt
  detailed_route -output_drc $::eco_dir/${stage}_drc.rpt -verbose 1
  if {![file exists $::eco_dir/${stage}_drc.rpt]} {
    utl::error ECO 2 "the router wrote no report ${stage}_drc.rpt"
  }
  set handle [open $::eco_dir/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "ECO $stage: $markers router violations"
}

proc save_step {stage} {
  write_db $::eco_dir/$stage.odb
  write_cells $stage
}
