# Supply stacks: fewer over the buffer macros, narrow M6 pads

# Stacks over the buffer macros
# The east-west buses cross the buffers on M6, and every M4 to M9 stack
# blocks the M6 tracks beside its stripe. A buffer draws 3.5 mW, which half
# the stacks carry, so each stripe keeps its stacks under every second strap
# of its net, the next stripe under the others, and no stripe is left bare.

set block [ord::get_db_block]
set keep_every $::env(BUFFER_STACK_STRIDE)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {[[$via getBottomLayer] getRoutingLevel] < 4} {
          continue
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict lappend stacks $y $x $wire
        }
      }
    }
    set row 0
    foreach y [lsort -integer [dict keys $stacks]] {
      set column 0
      set places [dict get $stacks $y]
      foreach x [lsort -integer -unique [dict keys $places]] {
        if {($row + $column) % $keep_every != 0} {
          foreach {place wire} $places {
            if {$place == $x} {
              odb::dbSBox_destroy $wire
              incr removed
            }
          }
        }
        incr column
      }
      incr row
    }
  }
}
# Patches that the grid builder laid between stack pads are taken off with
# the last stack that they touch.
set bucket [expr {[$block getDbUnitsPerMicron]}]
foreach net_name {VDD VSS} {
  set vias {}
  set patches {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        for {set bx [expr {[$wire xMin] / $bucket}]} {$bx <= [$wire xMax] / $bucket} {incr bx} {
          for {set by [expr {[$wire yMin] / $bucket}]} {$by <= [$wire yMax] / $bucket} {incr by} {
            dict lappend vias "$bx $by" [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      } elseif {[$wire getWireShapeType] eq "DRCFILL"} {
        lappend patches $wire
      }
    }
  }
  foreach patch $patches {
    set touched 0
    set keys [list "[expr {[$patch xMin] / $bucket}] [expr {[$patch yMin] / $bucket}]" \
      "[expr {[$patch xMax] / $bucket}] [expr {[$patch yMax] / $bucket}]"]
    foreach key $keys {
      if {![dict exists $vias $key]} {
        continue
      }
      foreach via [dict get $vias $key] {
        lassign $via x0 y0 x1 y1
        if {[$patch xMin] <= $x1 && [$patch xMax] >= $x0 && [$patch yMin] <= $y1 && [$patch yMax] >= $y0} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      odb::dbSBox_destroy $patch
      incr removed
    }
  }
}

utl::info FLW 960 "$removed vias and patches of supply stacks taken off the buffer macros"

# M6 pads of the stacks
# The grid builder encloses the V5 cut on all four sides, so its M6 pad is
# 54 nm tall and the patch that joins it to the V6 pad makes the whole M6
# shape that tall. Wide metal wants 72 nm of spacing, so each stack closed two
# to four M6 tracks, and global route overflowed on M6 at the macro pin edges
# and in the street. The V5 cut gets the enclosure of the kit's own VIA56
# instead (none above and below), which leaves the M6 shape the 32 nm V6 pad,
# one track wide, and the patch goes. The V5 pad is stretched to 72 nm along
# its track, because where a strap just reaches the end of a rail the V6 has
# a single cut, and its 54 nm pad alone is under the kit's minimum M6 area of
# 0.0021875 um2.
set pad_length [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set narrow_vias {}
set narrowed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set v6_pads {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL" || ![$via hasParams] || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      dict set v6_pads [join [$wire getViaXY]] 1
    }
  }
  set pads {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL" || ![$via hasParams] || [[$via getTopLayer] getName] ne "M6"} {
        continue
      }
      set place [join [$wire getViaXY]]
      if {![dict exists $v6_pads $place]} {
        continue
      }
      set params [$via getViaParams]
      if {[$params getYTopEnclosure] == 0} {
        continue
      }
      set name "[$via getName]_narrow"
      if {![dict exists $narrow_vias $name]} {
        set narrow [$block findVia $name]
        if {$narrow eq "NULL"} {
          set narrow [odb::dbVia_create $block $name]
          $narrow setViaGenerateRule [$via getViaGenerateRule]
          $params setYTopEnclosure 0
          $params setXTopEnclosure [expr {max([$params getXTopEnclosure], ($pad_length - [$params getXCutSize]) / 2)}]
          $narrow setViaParams $params
        }
        dict set narrow_vias $name $narrow
      }
      lassign [$wire getViaXY] x y
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire [dict get $narrow_vias $name] $x $y $type
      dict set pads $place 1
      incr narrowed
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "DRCFILL" || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      set center "[expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]"
      if {[dict exists $pads $center]} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}

utl::info FLW 964 "$narrowed V5 cuts of supply stacks narrowed to one M6 track"

# M5 pads of the stacks
# Where a stack has single cuts, its M5 pieces differ in width: a 24 nm patch
# under VIA45 and the 46 nm pad of V5. M5 takes rectangles only, so each
# stack's M5 becomes one patch over all of its pieces.
set merged 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M5"} {
            dict lappend pieces $x [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] {} $swire]
          }
        }
      } elseif {[[$wire getTechLayer] getName] eq "M5"} {
        dict lappend pieces [expr {([$wire xMin] + [$wire xMax]) / 2}] \
          [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire $swire]
      }
    }
  }
  dict for {x column} $pieces {
    set groups {}
    set group {}
    set group_top ""
    foreach piece [lsort -integer -index 1 $column] {
      if {[llength $group] > 0 && [lindex $piece 1] > $group_top} {
        lappend groups $group
        set group {}
      }
      if {[llength $group] == 0} {
        set group_top [lindex $piece 3]
      }
      lappend group $piece
      set group_top [expr {max($group_top, [lindex $piece 3])}]
    }
    lappend groups $group
    foreach group $groups {
      set left [tcl::mathfunc::min {*}[lmap piece $group {lindex $piece 0}]]
      set bottom [tcl::mathfunc::min {*}[lmap piece $group {lindex $piece 1}]]
      set right [tcl::mathfunc::max {*}[lmap piece $group {lindex $piece 2}]]
      set top [tcl::mathfunc::max {*}[lmap piece $group {lindex $piece 3}]]
      if {[list $left $bottom $right $top] in [lmap piece $group {lrange $piece 0 3}]} {
        continue
      }
      foreach piece $group {
        if {[lindex $piece 4] ne ""} {
          odb::dbSBox_destroy [lindex $piece 4]
        }
      }
      odb::dbSBox_create [lindex $group 0 5] [[ord::get_db_tech] findLayer M5] $left $bottom $right $top DRCFILL
      incr merged
    }
  }
}

utl::info FLW 965 "$merged supply stacks given one M5 patch"

# M7 pads of the stacks
# Where the M6 pad of a single-cut stack sits on its track, V6 and V7 stand
# apart by up to 20 nm, and the V7 cut then reaches past the M7 pad of V6. The
# deck wants 11 nm of M7 beyond V7 on two opposite sides, so each such
# stack's M7 becomes one patch over all of its pieces, reaching 11 nm past
# every V7 cut north and south.
set enclosure [expr {round(0.011 * [$block getDbUnitsPerMicron])}]
set patched 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {M7 V7}} {
            continue
          }
          dict lappend pieces $x [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] {} $swire [$layer getName]]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M7" && [$wire getWireShapeType] eq "DRCFILL"} {
        dict lappend pieces [expr {([$wire xMin] + [$wire xMax]) / 2}] \
          [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] $wire $swire M7]
      }
    }
  }
  dict for {x column} $pieces {
    set groups {}
    set group {}
    set group_top ""
    foreach piece [lsort -integer -index 1 $column] {
      if {[llength $group] > 0 && [lindex $piece 1] > $group_top} {
        lappend groups $group
        set group {}
      }
      if {[llength $group] == 0} {
        set group_top [lindex $piece 3]
      }
      lappend group $piece
      set group_top [expr {max($group_top, [lindex $piece 3])}]
    }
    lappend groups $group
    foreach group $groups {
      set metal [lsearch -all -inline -index 6 $group M7]
      set cuts [lsearch -all -inline -index 6 $group V7]
      if {[llength $metal] == 0 || [llength $cuts] == 0} {
        continue
      }
      set left [tcl::mathfunc::min {*}[lmap piece $metal {lindex $piece 0}]]
      set right [tcl::mathfunc::max {*}[lmap piece $metal {lindex $piece 2}]]
      set bottom [tcl::mathfunc::min {*}[lmap piece $metal {lindex $piece 1}]]
      set top [tcl::mathfunc::max {*}[lmap piece $metal {lindex $piece 3}]]
      set bottom [expr {min($bottom, [tcl::mathfunc::min {*}[lmap piece $cuts {lindex $piece 1}]] - $enclosure)}]
      set top [expr {max($top, [tcl::mathfunc::max {*}[lmap piece $cuts {lindex $piece 3}]] + $enclosure)}]
      if {[list $left $bottom $right $top] in [lmap piece $metal {lrange $piece 0 3}]} {
        continue
      }
      foreach piece $metal {
        if {[lindex $piece 4] ne ""} {
          odb::dbSBox_destroy [lindex $piece 4]
        }
      }
      odb::dbSBox_create [lindex $group 0 5] [[ord::get_db_tech] findLayer M7] $left $bottom $right $top DRCFILL
      incr patched
    }
  }
}

utl::info FLW 966 "$patched supply stacks given one M7 patch reaching past their V7 cuts"
