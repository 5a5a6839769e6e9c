# Synthesized cell area by floorplan region, written into the floorplan settings

foreach name {SIZE_NETLIST SIZE_TOP SIZE_SETTINGS SIZE_LEFS FP_CHANNEL_CELLS FP_STREET_CELLS FP_EAST_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "size_floorplan: $name is not given"
    exit 1
  }
}

foreach lef $::env(SIZE_LEFS) {
  read_lef $lef
}
read_verilog $::env(SIZE_NETLIST)
link_design $::env(SIZE_TOP)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Registers and instantiated cells keep their hierarchical names, so the
# patterns place them. Gates that synthesis made up (_123_) take the region of
# the nearest named cell through nets of few pins.
proc region_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp $::env(FP_CHANNEL_CELLS) $name -> antenna]} {
    return "channel $antenna"
  } elseif {[regexp $::env(FP_STREET_CELLS) $name]} {
    return street
  } elseif {[regexp $::env(FP_EAST_CELLS) $name]} {
    return east
  }
  return west
}

set region {}
set area {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  dict set area $inst [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![regexp {^_[0-9]+_$} [$inst getName]]} {
    dict set region $inst [region_of [$inst getName]]
    lappend pending $inst
  }
}

set max_pins 16
while {[llength $pending] > 0} {
  set next {}
  foreach inst $pending {
    set label [dict get $region $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $area $neighbour] && ![dict exists $region $neighbour]} {
          dict set region $neighbour $label
          lappend next $neighbour
        }
      }
    }
  }
  set pending $next
}

set channel_area {0 0.0 1 0.0 2 0.0 3 0.0}
set street_area 0.0
set east_area 0.0
set west_area 0.0
dict for {inst cell_area} $area {
  set label [expr {[dict exists $region $inst] ? [dict get $region $inst] : "west"}]
  switch -glob $label {
    "channel *" {
      set antenna [lindex $label 1]
      dict set channel_area $antenna [expr {[dict get $channel_area $antenna] + $cell_area}]
    }
    street {
      set street_area [expr {$street_area + $cell_area}]
    }
    east {
      set east_area [expr {$east_area + $cell_area}]
    }
    default {
      set west_area [expr {$west_area + $cell_area}]
    }
  }
}

set largest_channel [tcl::mathfunc::max {*}[dict values $channel_area]]
set total [expr {$west_area + $street_area + $east_area}]
dict for {antenna area} $channel_area {
  set total [expr {$total + $area}]
}

set values [dict create \
  FP_WEST_CELL_AREA [format %.0f $west_area] \
  FP_CHANNEL_CELL_AREA [format %.0f $largest_channel] \
  FP_STREET_CELL_AREA [format %.0f $street_area] \
  FP_EAST_CELL_AREA [format %.0f $east_area] \
  FP_SYNTH_CELL_AREA [format %.0f $total]]

set file [open $::env(SIZE_SETTINGS)]
set text [read $file]
close $file
dict for {key value} $values {
  if {![regsub -line "^$key = .*$" $text "$key = $value" text]} {
    puts "size_floorplan: $key is missing from $::env(SIZE_SETTINGS)"
    exit 1
  }
  puts "$key = $value"
}
puts "channels [dict values $channel_area]"
set file [open $::env(SIZE_SETTINGS) w]
puts -nonewline $file $text
close $file
