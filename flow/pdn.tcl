# Power grid of rebec_prs: rails on M1 and M2, straps on M8 and M9

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set strap_width 1.2
set strap_spacing 1.2
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# Vertical strap pairs
# Three pairs to each antenna, one over the middle of the channel and one over
# each buffer column, so that every channel row and every buffer's M4 supply
# stripes are crossed by both nets.
set pair_pitch $::env(FP_PAIR_PITCH)
set m9_pitch [expr {$pair_pitch / 3.0}]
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

# Rails reach M9 through via stacks. M8 stays out of the rows, where its
# straps would stop the stacks of the other net. Cut pitches keep the V6 and
# V8 arrays apart as the rule deck wants, which pdngen's defaults do not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Macros
# The macros carry their supplies as M4 stripes across their width. On the
# buffers they run east-west and the M9 pairs cross them. M8 straps over each
# buffer tie the pairs together, but do not join the stripes below them, since
# stacks along two parallel stripes would fill whole M5 and M6 tracks.
define_pdn_grid -name buffers -macro -cells fakeram_256x128 \
  -voltage_domains CORE -halo [lrepeat 4 $::env(FP_HALO)]
add_pdn_stripe -grid buffers -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch [expr {2 * $pair_width}] -offset $strap_spacing
add_pdn_connect -grid buffers -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid buffers -layers {M8 M9} -cut_pitch {0.114 0.114}

# The tables stand like the buffers, with their stripes east-west. The M9
# pairs of the core grid cross every table (check_floorplan counts the vias).
define_pdn_grid -name tables -macro -cells fakeram7_128x64 \
  -voltage_domains CORE -halo [lrepeat 4 $::env(FP_HALO)]
add_pdn_stripe -grid tables -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch [expr {2 * $pair_width}] -offset $strap_spacing
add_pdn_connect -grid tables -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid tables -layers {M8 M9} -cut_pitch {0.114 0.114}
