# Clock tree preparation of rebec_prs

# The tree builder prices clock wires with M5's values. The platform's clock
# value (51 ohm/um) is close to three times what M5 has. Once the tree is
# built, estimates go back to the stage's own wire values
# (LAYER_PARASITICS_FILE, cts_repair.tcl).
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put all SRAMs on a macro tree of their own, clocked
# well ahead of the registers that talk to them. Their clock pins are taken
# off here and hung on the register tree of their channel after it is built
# (cts_repair.tcl), at a set lead on the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
utl::info FLW 952 "[llength $::sram_clock_pins] SRAM clock pins taken off for the tree"

# Clock gates split by place
# A gate whose registers spread over more than CLOCK_GATE_SPAN um (width plus
# height) gets a copy for each patch of a grid of half that pitch, and keeps
# the largest patch itself. Whole gates over the die were the latest branches
# of release 1.1's tree, and every other branch was padded to wait for them.
set block [ord::get_db_block]
set span_limit [expr {$::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set gate_copies 0
set gates_split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads $iterm
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $loads] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  if {$width + $height <= $span_limit} {
    continue
  }

  set columns [expr {max(1, int(ceil(2.0 * $width / $span_limit)))}]
  set rows [expr {max(1, int(ceil(2.0 * $height / $span_limit)))}]
  set patches [dict create]
  foreach iterm $loads x $xs y $ys {
    set column [expr {$columns == 1 ? 0 : min($columns - 1, int(double($x - $x0) / $width * $columns))}]
    set row [expr {$rows == 1 ? 0 : min($rows - 1, int(double($y - $y0) / $height * $rows))}]
    dict lappend patches "$column $row" [list $iterm $x $y]
  }
  if {[dict size $patches] < 2} {
    continue
  }
  incr gates_split

  set sizes {}
  dict for {key members} $patches {
    lappend sizes [list $key [llength $members]]
  }
  set keys [lmap item [lsort -integer -decreasing -index 1 $sizes] { lindex $item 0 }]
  set base [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  foreach key [lrange $keys 1 end] {
    incr gate_copies
    set copy [odb::dbInst_create $block $master gatecopy_${gate_copies}_$base]
    foreach pin {CLK ENA SE} {
      set source [[$inst findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$copy findITerm $pin] connect $source
      }
    }
    set copy_net [odb::dbNet_create $block gatecopy_net_${gate_copies}_$base]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    set members [dict get $patches $key]
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 950 "$gates_split clock gates split by place, with $gate_copies copies"
detailed_placement
