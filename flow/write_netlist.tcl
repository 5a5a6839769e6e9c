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

utl::info FLW 923 "netlist copy: $removed scan output bits removed, $joined open scan inputs joined to $::env(NETLIST_SCAN_SOURCE)"
