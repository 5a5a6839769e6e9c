# Macro placement of rebec_prs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set west_width $::env(FP_WEST_WIDTH)
set channel_width $::env(FP_CHANNEL_WIDTH)
set halo $::env(FP_HALO)

# Accumulation buffers
# Antenna a takes columns 2a and 2a+1, banks 0 and 1 in the left column and
# banks 2 and 3 in the right one, even banks in the north row. The
# orientations turn every buffer's pins into the channel and its read data
# towards the street.
set buffer_orient {north_left MY north_right R0 south_left R180 south_right MX}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  switch [$master getName] {
    fakeram_256x128 {
      if {![regexp {g_antenna\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> antenna bank]} {
        utl::error FLW 901 "buffer $name has no antenna and bank index"
      }
      set side [expr {$bank < 2 ? "left" : "right"}]
      set row [expr {$bank % 2 == 0 ? "north" : "south"}]
      set pair_left [expr {$core_left + $west_width + $antenna * (2 * $width + $channel_width)}]
      set x [expr {$side eq "left" ? $pair_left : $pair_left + $width + $channel_width}]
      set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
      set buffer_width $width
      set buffer_height $height
      place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $buffer_orient ${row}_$side]

      # place_macro snaps the pins onto the M4 tracks, upwards, which would
      # lift a north macro 36 nm out of the core.
      while {[[$inst getBBox] yMax] > [$core yMax]} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] \
          -orientation [dict get $buffer_orient ${row}_$side]
      }
    }
    fakeram7_128x64 {
      if {[regexp {u_desc_table} $name]} {
        lappend tables [list 0 $inst]
      } elseif {[regexp {g_map_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        lappend tables [list [expr {$bank + 1}] $inst]
      } else {
        utl::error FLW 902 "table macro $name is neither the descriptor table nor a map bank"
      }
    }
  }
}

# Tables
# The descriptor table and the two map banks stand upright along the south
# edge of the west region, the first flush with the core's west edge. MY puts
# their pins, which lie on the left edge, on the east side, where each table
# has the gap before the next one for its pin escape. A quarter turn would
# leave the M4 pins across the M4 tracks, with no access point.
set tables [lsort -integer -index 0 $tables]
set table_count [llength $tables]
set table_span 0.0
foreach entry $tables {
  set master [[lindex $entry 1] getMaster]
  set table_span [expr {$table_span + [$master getWidth] / double($dbu)}]
}
set gap [expr {($west_width - $halo - $table_span) / $table_count}]
set x $core_left
foreach entry $tables {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + [$master getWidth] / double($dbu) + $gap}]
}

# Channel mouths
# Where a channel crosses the street, the channel's own logic meets the
# street's through traffic, and global routing overflowed there on the
# horizontal layers. A partial blockage holds the cell density there down. It
# is soft, since the taps and row ends inside it are fixed and legalisation
# would take a hard one as a fault.
set mouth_density 35.0
set street_bottom [expr {$core_bottom + $buffer_height}]
set street_top [expr {$core_top - $buffer_height}]
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set left [expr {$core_left + $west_width + $antenna * (2 * $buffer_width + $channel_width) + $buffer_width + $halo}]
  set right [expr {$left + $channel_width - 2 * $halo}]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($street_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($street_top * $dbu)}]]
  $blockage setMaxDensity $mouth_density
  $blockage setSoft
}

# Channel ends
# The address, clock and control pins of every buffer sit at its outer end,
# and the logic that the placer packs beside them sends its east-west nets
# along the die's edge, where M6 is the only horizontal layer over the macros.
# A soft blockage at each channel end spreads that logic over more rows.
set end_density 40.0
set end_height 8.0
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set left [expr {$core_left + $west_width + $antenna * (2 * $buffer_width + $channel_width) + $buffer_width + $halo}]
  set right [expr {$left + $channel_width - 2 * $halo}]
  foreach {bottom top} [list $core_bottom [expr {$core_bottom + $end_height}] [expr {$core_top - $end_height}] $core_top] {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setMaxDensity $end_density
    $blockage setSoft
  }
}
