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
      place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $buffer_orient ${row}_$side]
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
# The descriptor table and the two map banks share the south edge of the west
# region with equal gaps. R270 turns their pins, which lie on the left edge,
# to the north.
set tables [lsort -integer -index 0 $tables]
set table_count [llength $tables]
set table_span 0.0
foreach entry $tables {
  set master [[lindex $entry 1] getMaster]
  set table_span [expr {$table_span + [$master getHeight] / double($dbu)}]
}
set gap [expr {($west_width - $halo - $table_span) / ($table_count + 1)}]
set x [expr {$core_left + $gap}]
foreach entry $tables {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R270
  set x [expr {$x + [$master getHeight] / double($dbu) + $gap}]
}
