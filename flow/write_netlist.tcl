# Placed netlist as Verilog, whole and as a copy for the equivalence check

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
write_verilog $::env(NETLIST_OUT)

# Scan outputs
# The RTL ties them low and the chains are not stitched yet, so they are
# taken off both sides of the comparison.
set removed 0
foreach bterm [$block getBTerms] {
  set port [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {$port in $::env(NETLIST_REMOVED_PORTS)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 921 "none of the ports $::env(NETLIST_REMOVED_PORTS) found"
}

# Open scan inputs
# Until the chains are stitched every SI pin is open, and an open pin that is
# compared cannot be judged. We join them all to one scan input port, which
# stays a free input, so the proof holds for any value there while test_se is
# held low.
set scan_source [$block findBTerm $::env(NETLIST_SCAN_SOURCE)]
if {$scan_source eq "NULL"} {
  utl::error FLW 922 "no port $::env(NETLIST_SCAN_SOURCE) for the open scan inputs"
}
set scan_net [$scan_source getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block $::env(NETLIST_SCAN_SOURCE)]
  $scan_source connect $scan_net
}
set joined 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $scan_net
    incr joined
  }
}

# Copies of clock gates
# The tree stage copies clock gates out to their registers, and a register
# behind a copy has no partner in the reference for the check. A copy is
# named after its gate (gatecopy_N_ by the flow, clone_N_ by the tree
# builder) and must share the gate's clock and test enable, traced back
# through buffers. Its enable may come from logic that repair rebuilt apart
# from the gate's, which the sign-off check of the whole netlist proves. In
# the copy for this check the copy's registers go back onto the gate and the
# copy is taken out.
proc net_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return "[$net getName] $inverted"
}

proc gate_key {name} {
  while {[regexp {^(?:clone|gatecopy)_[0-9]+_(.*)$} $name -> rest]} {
    set name $rest
  }
  return [string map {. _ [ _ ] _ $ _ \\ {}} $name]
}

set gates [dict create]
set copies {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(clone|gatecopy)_[0-9]+_} [$inst getName]]} {
    lappend copies $inst
  } else {
    dict set gates [gate_key [$inst getName]] $inst
  }
}

# A copy of a gate that sits behind another gate takes its clock from a copy
# of that gate, and matches only once that copy is folded, so the copies are
# folded in passes until none is left.
set folded 0
set rebuilt 0
while {[llength $copies] > 0} {
  set waiting {}
  foreach copy $copies {
    set key [gate_key [$copy getName]]
    if {![dict exists $gates $key]} {
      utl::error FLW 924 "clock gate copy [$copy getName] has no gate of its name"
    }
    set gate [dict get $gates $key]
    set matched 1
    foreach pin {CLK SE} {
      if {[net_root [$copy findITerm $pin]] ne [net_root [$gate findITerm $pin]]} {
        set matched 0
        set differs $pin
      }
    }
    if {!$matched} {
      lappend waiting [list $copy $gate $differs]
      continue
    }
    if {[net_root [$copy findITerm ENA]] ne [net_root [$gate findITerm ENA]]} {
      incr rebuilt
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    set copy_net [[$copy findITerm GCLK] getNet]
    if {$copy_net ne "NULL"} {
      foreach iterm [$copy_net getITerms] {
        if {[$iterm getInst] ne $copy} {
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
    }
    odb::dbInst_destroy $copy
    if {$copy_net ne "NULL"} {
      odb::dbNet_destroy $copy_net
    }
    incr folded
  }
  if {[llength $waiting] == [llength $copies]} {
    lassign [lindex $waiting 0] copy gate differs
    utl::error FLW 925 "clock gate copy [$copy getName] differs from [$gate getName] at $differs"
  }
  set copies {}
  foreach entry $waiting {
    lappend copies [lindex $entry 0]
  }
}

# Taps, fillers and decaps carry no logic and have no timing views.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_COPY)

utl::info FLW 923 "netlist copy: $removed scan output bits removed, $joined open scan inputs joined to $::env(NETLIST_SCAN_SOURCE), $folded copies of clock gates folded into their gates ($rebuilt with their enables rebuilt apart)"
