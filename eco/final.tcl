# Fill, router check, timing and the final views of the ECO

source [file join [file dirname [info script]] load.tcl]

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

file delete -force $eco_dir/4_final_drc.rpt
detailed_route -check_only -output_drc $eco_dir/4_final_drc.rpt
if {![file exists $eco_dir/4_final_drc.rpt]} {
  utl::error ECO 21 "the router wrote no report 4_final_drc.rpt"
}
set handle [open $eco_dir/4_final_drc.rpt]
puts "ECO 4_final: [regexp -all -line {^\s*violation type:} [read $handle]] router violations"
close $handle

extract_and_time 4_final
save_step 4_final
write_def $eco_dir/6_final.def
write_sdc $eco_dir/6_final.sdc
