# Power grid of rebec_prs: rails on M1 and M2, straps on M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# M9 straps
# Pairs stand 4.5 um apart, twelve to each antenna's pitch with one pair over
# the middle of each channel, so that a rail never runs more than about 2 um
# to a stack of its own net and every macro is crossed by three or more pairs.
# The deck wants 1 um beside any M9 edge over 1 um long, more than the LEF
# tells the tools, so the straps of a pair stand 1 um apart.
# M8 carries no straps: a horizontal M8 gets no vias to the parallel rails
# and stripes below it, and each strap blocks the other net's stacks under it.
set strap_width 1.2
set strap_spacing 1.0
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_pitch $::env(FP_PAIR_PITCH)
set m9_pitch [expr {$pair_pitch / 12.0}]
set channel_middle [expr {$core_left + $::env(FP_WEST_WIDTH) + $pair_pitch - $::env(FP_CHANNEL_WIDTH) / 2.0}]
set first [expr {$channel_middle - $pair_width / 2.0 - $core_left}]
set m9_offset [expr {$first - floor($first / $m9_pitch) * $m9_pitch}]

# The east strip gets a pair of its own where the regular pitch leaves it bare.
set east_left [expr {$core_right - $::env(FP_EAST_WIDTH)}]
set last_pair [expr {$core_left + $m9_offset + floor(($core_right - $core_left - $m9_offset - $pair_width) / $m9_pitch) * $m9_pitch}]
set east_pair [expr {$last_pair < $east_left + $::env(FP_HALO)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $m9_pitch -offset $m9_offset
if {$east_pair} {
  set east_offset [expr {($east_left + $core_right - $pair_width) / 2.0 - $core_left}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $m9_pitch -offset $east_offset -number_of_straps 1
}

# Via stacks
# A rail stack has one cut on each via layer. With three columns its pads on
# M3, M5 and M7 were about 0.26 um wide and closed six to nine tracks of the
# north-south nets in the channels and the west region, which global route
# could not clear. A rail stack carries about 12 uA. The rail stacks' M4 and
# M6 pads are put on routing tracks, because a pad between two tracks closes
# both for the street's east-west nets. The macro stacks keep three columns,
# which hold their M7 pads under the deck's 640 nm limit on horizontal width,
# and their places, since moving them cost M5 and M7 more than it gave M6.
# The cut pitch keeps the V6 and V8 arrays apart, which pdngen's defaults do
# not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 1 -ongrid {M4 M6}

# Macros
# Buffers and tables carry their supplies as M4 stripes across their width,
# east-west, and the M9 pairs cross them. Each crossing of a stripe with a
# strap of its own net gets a stack (check_floorplan counts them on the
# tables).
# The grid's halo is half the cells' halo. A rail along a row that ends
# exactly at the cells' halo would otherwise lose every stack.
foreach {grid master} {buffers fakeram_256x128 tables fakeram7_128x64} {
  define_pdn_grid -name $grid -macro -cells $master \
    -voltage_domains CORE -halo [lrepeat 4 [expr {$::env(FP_HALO) / 2.0}]]
  add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 3
}
