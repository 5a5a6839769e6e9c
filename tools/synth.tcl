# Synthesis of rebec_prs for the ASAP7 layout flow

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
# LVT comes first and sets the units, and the macros' views go last. The
# cells barred from use keep flops, latches and clock gates LVT.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# Design
# The macros stay instances of their library cells, also where a model of
# them is among the sources.
set boxes {}
foreach cell $::env(SYNTH_MACRO_CELLS) {
  lappend boxes -blackbox $cell
}
read_rtl -top $top -language 1800-2017 {*}$boxes {*}$::env(SYNTH_RTL_FILES)

# Registers
# Constant and equal registers stay, so that the layout's flops pair with the
# RTL's one to one for the rtl check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival once the tree is built, so
# the estimate must not charge the tree's latency to port paths. With it, the
# output paths looked out of reach and the whole clock was relaxed.
set_layout_estimate -figures {latency 0}

# The stages guide the equivalence check and leave the netlist as it is.
file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_design_area > $out_dir/area.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
