# Rebec-PRS scan chain ports, read after rebec_prs.sdc once the chains are stitched (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set prs_mode $::SIGNOFF_MODE
} else {
  set prs_mode flow
}
set scan_in_budget [expr {$prs_mode eq "shift" ? 3000 : 276}]
set scan_out_budget [expr {$prs_mode eq "shift" ? 3000 : 345}]

source /opt/signoff/sdc.tcl

# Chains 0 to 15 (core_clk)
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $core_chains { format {test_si[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {test_so[%d]} $chain }]]
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max $scan_in_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_out_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Chain 16 (fab_clk)
set fabric_arrival [at_mean_arrival fab_clk]
set_input_delay {*}$fabric_arrival -max $scan_in_budget [get_ports {test_si[16]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {test_si[16]}]
set_output_delay {*}$fabric_arrival -max $scan_out_budget [get_ports {test_so[16]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {test_so[16]}]
