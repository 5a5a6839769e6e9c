# Floorplan and scan targets of the placed rebec_prs

set failures 0

# Open items
# A miss whose key stands in the pending list is reported as open and does
# not fail the check. A listed key with nothing open fails, so the list
# cannot go stale.
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} [string trim $line] -> key reason] && ![string match "#*" $key]} {
      dict set pending $key $reason
    }
  }
  close $pending_file
}
set open_keys {}

proc item_key {item} {
  if {[string match "density *" $item]} {
    return region_density
  }
  return ""
}

proc result {ok item detail} {
  global failures pending open_keys
  set key [item_key $item]
  if {$ok} {
    puts "PASS $item: $detail"
  } elseif {$key ne "" && [dict exists $pending $key]} {
    puts "OPEN $item: $detail (pending as $key)"
    dict set open_keys $key 1
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not given"
    exit 1
  }
  return $::env($name)
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

set def_file [setting CHECK_DEF]
set platform [setting PLATFORM_DIR]
set config_file [setting CHECK_CONFIG]
set halo [setting FP_HALO]
set density_limit [setting FP_DENSITY_BOUND]
set utilization_target [setting FP_UTILIZATION]
set aspect_target [setting FP_ASPECT]
set synth_cell_area [setting FP_SYNTH_CELL_AREA]
set west_width [setting FP_WEST_WIDTH]
set tolerance 0.1

# Design
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_def $def_file
} message]} {
  puts "FAIL read: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
lassign $core_box core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Outline
set die_ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
result [expr {abs($die_ratio / $aspect_target - 1.0) <= 0.001}] "outline" \
  [format "die %.3f x %.3f um, %.4f:1, %.3f:1 within 0.1%% wanted" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $die_ratio $aspect_target]

proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Macros
set buffers {}
set tables {}
set macro_boxes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_boxes [box_of $inst]
    switch [$master getName] {
      fakeram_256x128 {
        if {[regexp {g_antenna\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} [$inst getName] -> antenna bank]} {
          dict set buffers $antenna $bank $inst
        } else {
          result 0 "macro [$inst getName]" "no antenna and bank index in its name"
        }
      }
      fakeram7_128x64 {
        lappend tables $inst
      }
    }
  } else {
    lappend cells $inst
  }
}

set buffer_count 0
dict for {antenna banks} $buffers {
  incr buffer_count [dict size $banks]
}
result [expr {$buffer_count == 16 && [llength $tables] == 3}] "macro count" \
  "$buffer_count buffers and [llength $tables] tables, 16 and 3 wanted"
if {$buffer_count != 16} {
  puts "FAIL floorplan: the buffer field cannot be measured"
  exit 1
}

set expected_orient {0 MY 1 R180 2 R0 3 MX}
set column_left {}
for {set antenna 0} {$antenna < 4} {incr antenna} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $buffers $antenna $bank]
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    set want [dict get $expected_orient $bank]
    set edge_ok [expr {$bank % 2 == 0 ? abs($y1 - $core_top) <= $tolerance : abs($y0 - $core_bottom) <= $tolerance}]
    result [expr {$orient eq $want && $edge_ok}] "buffer antenna $antenna bank $bank" \
      "$orient at ([format %.3f $x0] [format %.3f $y0]), $want wanted, flush with the [expr {$bank % 2 == 0 ? "north" : "south"}] edge"
    dict lappend column_left [expr {2 * $antenna + ($bank >= 2)}] $x0
  }
}

set order_ok 1
set previous -1e9
for {set column 0} {$column < 8} {incr column} {
  set lefts [dict get $column_left $column]
  if {abs([lindex $lefts 0] - [lindex $lefts 1]) > $tolerance || [lindex $lefts 0] <= $previous} {
    set order_ok 0
  }
  set previous [lindex $lefts 0]
}
result $order_ok "buffer columns" "eight columns of two, west to east in antenna order"

# The tables' pins lie on the east edge once mirrored, and need clear room
# east of them for their escape.
set escape_width [expr {2 * $halo}]
foreach inst $tables {
  lassign [box_of $inst] x0 y0 x1 y1
  set orient [$inst getOrient]
  set clear [expr {$core_left + $west_width - $x1}]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 >= $x1 - $tolerance && $by0 < $y1 && $by1 > $y0} {
      set clear [expr {min($clear, $bx0 - $x1)}]
    }
  }
  result [expr {$orient eq "MY" && abs($y0 - $core_bottom) <= $tolerance && $x0 >= $core_left - $tolerance \
      && $x1 <= $core_left + $west_width && $clear >= $escape_width}] \
    "table [$inst getName]" [format "%s at (%.3f %.3f) with %.2f um clear east of its pins, MY on the south edge of the west region and %.2f um wanted" \
      $orient $x0 $y0 $clear $escape_width]
}

# Regions
proc column_box {column} {
  global buffers
  set antenna [expr {$column / 2}]
  set bank [expr {$column % 2 == 0 ? 0 : 2}]
  return [box_of [dict get $buffers $antenna $bank]]
}
set street_bottom [lindex [box_of [dict get $buffers 0 1]] 3]
set street_top [lindex [box_of [dict get $buffers 0 0]] 1]
set field_left [lindex [column_box 0] 0]
set field_right [lindex [column_box 7] 2]

set regions {}
dict set regions west [list [list $core_left $core_bottom $field_left $core_top]]
for {set antenna 0} {$antenna < 4} {incr antenna} {
  set left [lindex [column_box [expr {2 * $antenna}]] 2]
  set right [lindex [column_box [expr {2 * $antenna + 1}]] 0]
  dict set regions "channel $antenna" [list [list $left $core_bottom $right $core_top]]
}
set street_boxes {}
for {set column 0} {$column < 8} {incr column} {
  lassign [column_box $column] x0 y0 x1 y1
  lappend street_boxes [list $x0 $street_bottom $x1 $street_top]
}
dict set regions street $street_boxes
dict set regions east [list [list $field_right $core_bottom $core_right $core_top]]

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set cell_area 0.0
set placed_cell_area 0.0
set region_cell_area {}
dict for {name boxes} $regions {
  dict set region_cell_area $name 0.0
}
set unplaced 0
set keepout_misses {}
set halo_boxes {}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo + $tolerance}] [expr {$y0 - $halo + $tolerance}] \
    [expr {$x1 + $halo - $tolerance}] [expr {$y1 + $halo - $tolerance}]]
}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of $inst]
  foreach halo_box $halo_boxes {
    if {[overlap $box $halo_box] > 0} {
      lappend keepout_misses [$inst getName]
      break
    }
  }
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {name boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        dict set region_cell_area $name [expr {[dict get $region_cell_area $name] + $area}]
      }
    }
  }
}

set macro_area 0.0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($synth_cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= 0.01}] "utilization" \
  [format "%.3f from synthesis (%.0f um2 cells, %.0f um2 macros, %.0f um2 core), %.3f wanted; %.3f placed" \
    $utilization $synth_cell_area $macro_area $core_area $utilization_target [expr {($cell_area + $macro_area) / $core_area}]]
result [expr {$unplaced == 0}] "placement" "$unplaced cells unplaced"

dict for {name boxes} $regions {
  set row_area 0.0
  foreach region_box $boxes {
    foreach row_box $row_boxes {
      set row_area [expr {$row_area + [overlap $row_box $region_box]}]
    }
  }
  if {$row_area <= 0} {
    result 0 "density $name" "the region has no rows"
    continue
  }
  set density [expr {[dict get $region_cell_area $name] / $row_area}]
  result [expr {$density <= $density_limit}] "density $name" \
    [format "%.3f of %.0f um2 of rows, at most %.2f wanted" $density $row_area $density_limit]
}

result [expr {[llength $keepout_misses] == 0}] "keep-outs" \
  "[llength $keepout_misses] cells within $halo um of a macro [lrange $keepout_misses 0 4]"

# Pins
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend pin_misses "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set margin [expr {($street_top - $street_bottom) / 4.0}]
  if {[string match fft_* $name] || $name in {core_clk core_rst_n}} {
    set ok [expr {$layer eq "M4" && abs($x - $die_left) <= 1.0 && $y >= $street_bottom - $margin && $y <= $street_top + $margin}]
    set where "west edge around the street on M4"
  } elseif {[string match pt_* $name]} {
    set ok [expr {$layer eq "M4" && abs($x - $die_right) <= 1.0 && $y >= $street_top - $tolerance}]
    set where "east edge above the street on M4"
  } elseif {[string match est_* $name]} {
    set ok [expr {$layer eq "M4" && abs($x - $die_right) <= 1.0 && $y <= $street_bottom + $tolerance}]
    set where "east edge below the street on M4"
  } elseif {[regexp {^(ahb_|test_|irq$|fab_clk$)} $name]} {
    set ok [expr {$layer eq "M5" && abs($y - $die_bottom) <= 1.0 && $x >= $core_left && $x <= $core_left + $west_width}]
    set where "south edge under the west region on M5"
  } else {
    set ok 0
    set where "a known interface"
  }
  incr pin_count
  if {!$ok} {
    lappend pin_misses "$name at ([format %.2f $x] [format %.2f $y]) on $layer, $where wanted"
  }
}
result [expr {[llength $pin_misses] == 0}] "pin sides" \
  "$pin_count pins, [llength $pin_misses] misplaced [lrange $pin_misses 0 2]"

# Routing layers
set layer_settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)} $line -> key value]} {
    dict set layer_settings $key $value
  }
}
close $config
set tech [ord::get_db_tech]
set level_ok 0
if {[dict exists $layer_settings MIN_ROUTING_LAYER] && [dict exists $layer_settings MAX_ROUTING_LAYER]} {
  set low [$tech findLayer [dict get $layer_settings MIN_ROUTING_LAYER]]
  set high [$tech findLayer [dict get $layer_settings MAX_ROUTING_LAYER]]
  if {$low ne "NULL" && $high ne "NULL"} {
    set level_ok [expr {[$low getRoutingLevel] >= 1 && [$high getRoutingLevel] <= 7}]
  }
}
result $level_ok "signal layers" "flow settings $layer_settings, within M1 to M7 wanted"

# Via stacks leave short patches on the layers between, which are no stripes.
set stripe_layers {}
set patch_count 0
set stray_stripes {}
set table_vias {}
set rail_stacks {}
set rails {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend rail_stacks "[$net getName] [expr {([$wire yMin] + [$wire yMax]) / 2}]" $x
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach inst $tables {
          lassign [box_of $inst] x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            dict incr table_vias "[$inst getName] [$net getName]"
          }
        }
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [expr {max([$wire getDX], [$wire getDY]) / $dbu}]
      if {$layer eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$net getName] [expr {([$wire yMin] + [$wire yMax]) / 2}] \
          [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]]
      }
      if {$layer in {M1 M2 M8 M9}} {
        dict set stripe_layers $layer 1
      } elseif {$length <= 3.0} {
        incr patch_count
      } else {
        dict set stray_stripes $layer [format "%.2f x %.2f at (%.2f %.2f)" [expr {[$wire getDX] / $dbu}] [expr {[$wire getDY] / $dbu}] [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}]]
      }
    }
  }
}
set stray_detail [expr {[dict size $stray_stripes] ? ", stripes also on $stray_stripes" : ""}]
result [expr {[dict size $stripe_layers] > 0 && [dict size $stray_stripes] == 0}] "supply layers" \
  "stripes on [lsort [dict keys $stripe_layers]]$stray_detail and $patch_count via stack patches, only M1 M2 M8 M9 wanted"

# Rail feed
# Along every M2 rail, stacks of its own net may stand no further apart than
# the M9 pair pitch. At the rail's ends the span may be a pair wider, since
# the pairs are laid from the channels' middles and not from the core's edges.
set pair_pitch [expr {[setting FP_PAIR_PITCH] / 12.0}]
set gap_limit [expr {[info exists ::env(CHECK_RAIL_GAP)] ? $::env(CHECK_RAIL_GAP) : 1.05 * $pair_pitch}]
set end_limit [expr {$gap_limit + 3.4}]
set worst_end 0.0
set worst_gap 0.0
set worst_rail ""
set bare_rails 0
foreach rail $rails {
  lassign $rail net_name y_dbu x0 x1
  set key "$net_name $y_dbu"
  set stacks [expr {[dict exists $rail_stacks $key] ? [lsort -real [dict get $rail_stacks $key]] : {}}]
  set points [list $x0]
  foreach x $stacks {
    if {$x >= $x0 && $x <= $x1} {
      lappend points $x
    }
  }
  if {[llength $points] == 1} {
    incr bare_rails
  }
  lappend points $x1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i] - [lindex $points [expr {$i - 1}]]}]
    if {$i == 1 || $i == [llength $points] - 1} {
      set worst_end [expr {max($worst_end, $gap)}]
      continue
    }
    if {$gap > $worst_gap} {
      set worst_gap $gap
      set worst_rail [format "%s at y %.3f from x %.2f to %.2f" $net_name [expr {$y_dbu / $dbu}] $x0 $x1]
    }
  }
}
result [expr {[llength $rails] > 0 && $bare_rails == 0 && $worst_gap <= $gap_limit && $worst_end <= $end_limit}] "rail feed" \
  [format "%d M2 rails, %d without a stack; widest span %.2f um between stacks on %s and %.2f um at an end, at most %.2f and %.2f um wanted" \
    [llength $rails] $bare_rails $worst_gap $worst_rail $worst_end $gap_limit $end_limit]

foreach inst $tables {
  set counts {}
  foreach net_name {VDD VSS} {
    set key "[$inst getName] $net_name"
    lappend counts [expr {[dict exists $table_vias $key] ? [dict get $table_vias $key] : 0}]
  }
  result [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] "table supply [$inst getName]" \
    "[lindex $counts 0] VDD and [lindex $counts 1] VSS vias on its M4 stripes, some of each wanted"
}

# Signal wiring is read from the DEF's own text.
set high_layers {}
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|FIXED|NEW)\s+(\S+)} $line -> layer] && $layer in {M8 M9 Pad}} {
    dict set high_layers $layer 1
  }
}
close $def
result [expr {[dict size $high_layers] == 0}] "signal wires" \
  "[expr {[dict size $high_layers] ? "wires on [dict keys $high_layers]" : "none"}] above M7"

# Scan
# The enable reaches the flops through the buffer tree of test_se, in which
# inverters come in pairs.
set enable_nets {}
set scan_enable [$block findNet test_se]
set queue [expr {$scan_enable eq "NULL" ? {} : [list [list $scan_enable 0]]}]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $enable_nets [$net getName]]} {
    continue
  }
  dict set enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
      }
    }
  }
}

set plain_flops {}
set scan_flops 0
set loose_enables {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    if {[string match SDF* $master_name]} {
      incr scan_flops
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]] || [dict get $enable_nets [$net getName]]} {
      lappend loose_enables [$inst getName]
    }
  }
}
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] "scan flops" \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"
result [expr {[llength $loose_enables] == 0}] "scan enables" \
  "[llength $loose_enables] scan flops or clock gates with SE off the test_se tree [lrange $loose_enables 0 2]"

foreach key {region_density} {
  if {[dict exists $pending $key] && ![dict exists $open_keys $key]} {
    puts "FAIL pending: $key is listed but nothing under it is open"
    incr failures
  }
}

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}]"
exit [expr {$failures > 0}]
