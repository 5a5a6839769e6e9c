# Scan chains of a placed or routed rebec_prs against the stitching record

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Recorded order
set recorded {}
set order_file [open $::env(CHECK_ORDER)]
foreach line [split [read -nonewline $order_file] \n] {
  if {[scan $line "%d %d %s" chain index name] != 3} {
    puts "FAIL record: unreadable line '$line'"
    exit 1
  }
  dict lappend recorded $chain $name
}
close $order_file

# Scan inputs and scan output ports reached from a net through buffers and
# inverters, each with the count of inverters on the way
proc scan_reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {test_so*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

set failures 0
set walked_total 0
dict for {chain names} $recorded {
  set scan_in [$block findBTerm "test_si\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "FAIL chain $chain: no net on test_si\[$chain\]"
    incr failures
    continue
  }
  set net [$scan_in getNet]
  set walked {}
  set extra 0
  set problem ""
  while {$problem eq ""} {
    set reached [scan_reach $net]
    if {[llength $reached] != 1} {
      set loads [lmap item $reached { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]
      set problem "[llength $reached] scan loads after [llength $walked] flops ([join $loads {, }])"
      break
    }
    lassign [lindex $reached 0] kind target inversions
    incr extra $inversions
    if {$kind eq "port"} {
      if {$target ne "test_so\[$chain\]"} {
        set problem "ends on $target"
      }
      break
    }
    lappend walked [$target getName]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$target getName] has an open QN"
    }
  }
  if {$problem eq "" && $walked ne $names} {
    set first_difference 0
    while {[lindex $walked $first_difference] eq [lindex $names $first_difference]} {
      incr first_difference
    }
    set problem "order differs from the record at position $first_difference\
      ([lindex $walked $first_difference] in the layout, [lindex $names $first_difference] recorded)"
  }
  if {$problem eq "" && $extra % 2 != 0} {
    set problem "an odd count ($extra) of inverters between the flops changes the recorded parity"
  }
  if {$problem eq "" && ([string match {*sync.stage1_q*} [lindex $walked 0]] || [string match {*sync.stage1_q*} [lindex $walked end]])} {
    set problem "a synchroniser first stage at an end"
  }
  if {$problem eq ""} {
    puts "PASS chain $chain: [llength $walked] flops in the recorded order"
  } else {
    puts "FAIL chain $chain: $problem"
    incr failures
  }
  incr walked_total [llength $walked]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$walked_total != $scan_flops || [dict size $recorded] != 17} {
  puts "FAIL chains: $walked_total of $scan_flops scan flops on [dict size $recorded] chains, 17 wanted"
  incr failures
} else {
  puts "PASS chains: all $scan_flops scan flops on 17 chains"
}

if {$failures > 0} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: passed"
