# Hold paths of chosen end points, net by net, under one set of routed parasitics

set_thread_count $::env(TRACE_THREADS)
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRACE_DB)
set out $::env(TRACE_OUT)

# Parasitics
# The flow's extraction goes to the timer through a SPEF file, which also
# keeps each net's resistance for the comparison.
if {$::env(TRACE_SPEF) eq ""} {
  extract_parasitics -ext_model_file $::env(TRACE_RULES)
  write_spef $out.spef
  read_spef $out.spef
  set source "the flow's extraction ([file tail $::env(TRACE_RULES)]), $out.spef"
} else {
  read_spef $::env(TRACE_SPEF)
  set source $::env(TRACE_SPEF)
}

set ::SIGNOFF_MODE $::env(TRACE_MODE)
set ::clock_tree_built 1
foreach sdc $::env(TRACE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# End points
set ends {}
set list [open $::env(TRACE_ENDS)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} {
    puts stderr "extraction_trace: no pin $line in $::env(TRACE_DB)"
    exit 1
  }
  lappend ends $pin
}
close $list
if {[llength $ends] == 0} {
  puts stderr "extraction_trace: no end point in $::env(TRACE_ENDS)"
  exit 1
}

# Paths with every clock buffer, load and wire
set report [open $out.paths w]
puts $report "# parasitics: $source"
puts $report "# mode $::env(TRACE_MODE)"
close $report
foreach pin $ends {
  report_checks -path_delay min -to $pin -format full_clock_expanded \
    -fields {capacitance slew fanout input_pin net} -digits 3 -no_line_splits >> $out.paths
}

# Nets of those paths, with their routed length, layers and vias
set nets {}
set paths [open $out.paths]
foreach line [split [read $paths] \n] {
  if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
    dict set nets $net 1
  }
}
close $paths
if {[dict size $nets] == 0} {
  puts stderr "extraction_trace: no path reported to the end points"
  exit 1
}
report_wire_length -net [get_nets [dict keys $nets]] -detailed_route -verbose -file $out.wires
puts "extraction_trace: [llength $ends] end points, [dict size $nets] nets written to $out.paths and $out.wires"
