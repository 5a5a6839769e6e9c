# Hold at the fast corner under one set of routed parasitics
#
# Times the routed design at FF in one sign-off mode, with either the
# parasitics that the flow's extraction gives (the extraction rules, as the
# routed hold stage and the final report use them) or those of a SPEF file,
# and writes the worst hold end points with their required time, arrival
# and slack. Run once for each, on the same netlist and libraries, the two
# reports show how far the flow's extraction stands from the other
# parasitics end point by end point (scripts/extraction_compare.py).
#
# EXC_DB     routed database
# EXC_LIBS   fast-corner libraries
# EXC_SDC    constraint files, read with SIGNOFF_MODE set to EXC_MODE
# EXC_RULES  extraction rules, used when EXC_SPEF is empty
# EXC_SPEF   parasitics to read in place of the extraction
# EXC_ENDS   number of end points to report
# EXC_OUT    report

set_thread_count $::env(EXC_THREADS)
foreach lib $::env(EXC_LIBS) {
  read_liberty $lib
}
read_db $::env(EXC_DB)
if {$::env(EXC_SPEF) eq ""} {
  extract_parasitics -for_timing -ext_model_file $::env(EXC_RULES)
  set source "the flow's extraction ([file tail $::env(EXC_RULES)])"
} else {
  read_spef $::env(EXC_SPEF)
  set source $::env(EXC_SPEF)
}
set ::SIGNOFF_MODE $::env(EXC_MODE)
set ::clock_tree_built 1
foreach sdc $::env(EXC_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

with_output_to_variable text [list report_checks -path_delay min -format end \
  -group_path_count $::env(EXC_ENDS) -endpoint_path_count 1 -digits 2]
set report [open $::env(EXC_OUT) w]
puts $report "# parasitics: $source"
puts $report "# mode $::env(EXC_MODE), fast corner, worst $::env(EXC_ENDS) hold end points"
set found 0
foreach line [split $text \n] {
  if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
    puts $report [join [list $pin $required $arrival $slack] \t]
    incr found
  }
}
close $report
if {$found == 0} {
  error "extraction_compare: no hold end point found"
}
puts "extraction_compare: $found end points written to $::env(EXC_OUT)"
