# Scan chains of rebec_prs, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster BUFx3_ASAP7_75t_SL]
set core_chains 16
set chain_clocks [concat [lrepeat $core_chains core_clk] fab_clk]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port behind a net, traced back through buffers, inverters and clock gates,
# with an odd count of inverters marked by a leading "!". Anything else on
# the way gives an empty name.
proc scan_source_of {net} {
  global scan_source_seen
  set name [$net getName]
  if {[info exists scan_source_seen($name)]} {
    return $scan_source_seen($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        set source [scan_source_of [$input getNet]]
        if {$source ne "" && [regexp {^(INV|CKINV)} $master]} {
          set source [expr {[string index $source 0] eq "!" ? [string range $source 1 end] : "!$source"}]
        }
      }
    }
  }
  set scan_source_seen($name) $source
  return $source
}

# Nearest-neighbour order from the flop nearest to a point
proc scan_order {flops x y} {
  set remaining $flops
  set order {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $remaining {
      lassign $flop fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set next [lindex $remaining $best]
    lappend order $next
    lassign $next x y
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

# A chain leaves the pins, runs out along one half of its region and comes
# back along the other, so that both of its ports are near its ends.
proc scan_loop {flops x y} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [scan_order [lrange $flops 0 [expr {$half - 1}]] $x $y]
  set inward [scan_order [lrange $flops $half end] $x $y]
  concat $outward [lreverse $inward]
}

proc scan_is_first_stage {flop} {
  string match {*sync.stage1_q*} [[lindex $flop 2] getName]
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes constant drivers and buffers left without loads behind a net.
proc scan_drop_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      return
    }
    if {[string match BUF* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      lappend inputs [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_drop_dead $input
  }
}

if {$port_buffer eq "NULL"} {
  utl::error FLW 931 "no port buffer cell"
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL" || [scan_source_of $enable_net] ne "test_se"} {
    utl::error FLW 932 "scan flop [$inst getName] has its SE pin off test_se"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [scan_source_of $clock_net]}]
  if {$clock ni $chain_clocks} {
    utl::error FLW 933 "scan flop [$inst getName] is clocked from '$clock', which no chain takes"
  }
  dict lappend flops_by_clock $clock [concat [scan_center $inst] [list $inst]]
}

# Regions
# The core flops are cut into strips of equal count from west to east, one a
# chain. The fabric domain is small and takes one chain.
set regions {}
set core_flops [lsort -integer -index 0 [dict get $flops_by_clock core_clk]]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend regions [lrange $core_flops $first $last]
}
lappend regions [dict get $flops_by_clock fab_clk]

# Stitching
set records {}
set order_lines {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set scan_in [$block findBTerm "test_si\[$chain\]"]
  set scan_out [$block findBTerm "test_so\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "no test_si or test_so port for chain $chain"
  }
  set pin_box [$scan_in getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set flops [scan_loop [lindex $regions $chain] $pin_x $pin_y]
  set length [llength $flops]

  # Synchroniser first stages stay off both ends of a chain.
  foreach {end step} [list 0 1 [expr {$length - 1}] -1] {
    set swap $end
    while {[scan_is_first_stage [lindex $flops $swap]]} {
      incr swap $step
    }
    if {$swap != $end} {
      set held [lindex $flops $end]
      lset flops $end [lindex $flops $swap]
      lset flops $swap $held
    }
  }

  # Port buffers, placed at the pins and legalized later
  set core [$block getCoreArea]
  set buffer_y [expr {max($pin_y, [$core yMin])}]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "test_si\[$chain\]"]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $port_buffer scan_in_buf_$chain]
  $in_buffer setLocation $pin_x $buffer_y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$in_buffer findITerm Y] connect $previous

  set index 0
  foreach flop $flops {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 935 "scan flop [$inst getName] is stitched twice"
    }
    $scan_input connect $previous
    set previous [scan_net_of [$inst findITerm QN] scan_q_${chain}_$index]
    lappend order_lines "$chain $index [$inst getName]"
    incr index
  }

  # The RTL ties the scan output low. The tie goes, and the last QN drives
  # the port through its own buffer.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    scan_drop_dead $old_net
  }
  set out_buffer [odb::dbInst_create $block $port_buffer scan_out_buf_$chain]
  set out_box [$scan_out getBBox]
  $out_buffer setLocation [expr {([$out_box xMin] + [$out_box xMax]) / 2}] $buffer_y
  $out_buffer setPlacementStatus PLACED
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "test_so\[$chain\]"]
  if {$out_net eq "NULL"} {
    utl::error FLW 942 "the old net of test_so\[$chain\] still has loads"
  }
  [$out_buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  # SDFH has only QN, so every flop inverts. A chain of odd length gives
  # the complement of what went in.
  lappend records [list $chain [lindex $chain_clocks $chain] $length [expr {$length % 2}] \
    [[lindex $flops 0 2] getName] [[lindex $flops end 2] getName]]
}

# Check by walking every chain from its port
set stitched 0
foreach record $records {
  lassign $record chain clock length parity first last
  set net [[[$block findInst scan_in_buf_$chain] findITerm Y] getNet]
  set walked 0
  set flop ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set flop $next
    incr walked
    if {[scan_source_of [[$flop findITerm CLK] getNet]] ne $clock} {
      utl::error FLW 936 "chain $chain reaches [$flop getName] of another clock"
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$walked != $length || [$flop getName] ne $last} {
    utl::error FLW 937 "chain $chain walks $walked flops to [$flop getName], stitched as $length to $last"
  }
  if {[string match {*sync.stage1_q*} $first] || [string match {*sync.stage1_q*} $last]} {
    utl::error FLW 938 "chain $chain ends on a synchroniser first stage"
  }
  incr stitched $walked
}
set flop_count 0
dict for {clock flops} $flops_by_clock {
  incr flop_count [llength $flops]
}
if {$stitched != $flop_count} {
  utl::error FLW 939 "$stitched of $flop_count scan flops are on a chain"
}

# Chain record for the shift simulation
set record_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $record_file "{\n  \"chains\": \["
set lines {}
foreach record $records {
  lassign $record chain clock length parity first last
  set first [string map {\\ \\\\ \" \\\"} $first]
  set last [string map {\\ \\\\ \" \\\"} $last]
  lappend lines [format {    {"chain": %d, "clock": "%s", "length": %d, "inverting": %s, "scan_in": "test_si[%d]", "scan_out": "test_so[%d]", "first": "%s", "last": "%s"}} \
    $chain $clock $length [expr {$parity ? "true" : "false"}] $chain $chain $first $last]
}
puts $record_file [join $lines ",\n"]
puts $record_file "  \]\n}"
close $record_file

set order_file [open $::env(RESULTS_DIR)/scan_chains.order w]
puts $order_file [join $order_lines "\n"]
close $order_file

foreach record $records {
  lassign $record chain clock length parity
  utl::info FLW 940 "chain $chain ($clock): $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
}
utl::info FLW 941 "$stitched scan flops stitched into [llength $records] chains"
