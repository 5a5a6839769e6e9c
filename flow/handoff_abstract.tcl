# Abstract LEF and netlist of a routed rebec_prs

read_db $::env(HANDOFF_DB)

# Every layer in use is blocked over the whole block, so the top routes
# nothing across it and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Taps, fillers and decaps carry no logic and have no timing view, so the
# netlist leaves them out. The GDS holds them.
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
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
