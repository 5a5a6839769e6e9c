# Scan chains of rebec_prs, reordered by clock leaf after the tree
#
# The chains were stitched by location before the tree existed, so about
# half of their hops joined flops on different leaves, and the skew between
# leaves made every fourth hop miss hold in shift. Hops between flops of one
# leaf never did. Each chain keeps its flops and ports, and visits them leaf
# by leaf, in the order in which the stitching first reached each leaf.

set block [ord::get_db_block]
set place_order $::env(RESULTS_DIR)/scan_chains.order
set tree_order $::env(RESULTS_DIR)/4_cts_scan_chains.order
set tree_record $::env(RESULTS_DIR)/4_cts_scan_chains.json

# Chains as stitched
set chains [dict create]
set order_file [open $place_order]
while {[gets $order_file line] >= 0} {
  lassign $line chain index name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "scan flop $name of chain $chain is gone"
  }
  dict lappend chains $chain $inst
}
close $order_file

set order_lines {}
set records {}
set hops_before 0
set hops_after 0
dict for {chain flops} $chains {
  # The first and last flop stay at the ends, so the paths from and to the
  # ports, which placement repair may have buffered, are kept as they are.
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # Leaves in order of first visit
  set leaves {}
  set groups [dict create]
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
      incr hops_before
    }
    set previous_leaf $leaf
    if {$inst eq $first || $inst eq $last} {
      continue
    }
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
    }
    dict lappend groups $leaf $inst
  }
  set ordered [list $first]
  foreach leaf $leaves {
    lappend ordered {*}[dict get $groups $leaf]
  }
  lappend ordered $last
  set previous_leaf ""
  foreach inst $ordered {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
      incr hops_after
    }
    set previous_leaf $leaf
  }

  # Restitching
  set in_net [[$first findITerm SI] getNet]
  set out_net [[$last findITerm QN] getNet]
  foreach inst [lrange $ordered 1 end] {
    [$inst findITerm SI] disconnect
  }
  set previous [[$first findITerm QN] getNet]
  set index 0
  foreach inst $ordered {
    if {$index > 0} {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_q_${chain}_r$index]
        $output connect $previous
      }
    }
    lappend order_lines "$chain $index [$inst getName]"
    incr index
  }

  # Nets that only joined two flops of the old order
  foreach inst $ordered {
    set net [[$inst findITerm QN] getNet]
    if {[string match scan_q_* [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      [$inst findITerm QN] disconnect
      odb::dbNet_destroy $net
    }
  }
  lappend records [list $chain [llength $ordered] [$first getName] [$last getName] $in_net $out_net]
}

# Check by walking every chain from its port
foreach record $records {
  lassign $record chain length first last in_net out_net
  set net $in_net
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
    set net [[$flop findITerm QN] getNet]
  }
  if {$walked != $length || [$flop getName] ne $last || $net ne $out_net} {
    utl::error FLW 962 "chain $chain walks $walked flops to [$flop getName], reordered as $length to $last"
  }
}

# Records for the checks, beside those of the stitching. Lengths, ends and
# parities are unchanged.
file copy -force $::env(RESULTS_DIR)/scan_chains.json $tree_record
set order_file [open $tree_order w]
puts $order_file [join $order_lines "\n"]
close $order_file
utl::info FLW 963 "scan chains reordered by clock leaf: $hops_before hops between leaves before, $hops_after after"
