# Setup repair after detailed placement

# Mouth blockages
# They only steer global placement. They are removed here, because a DEF
# cannot carry a soft partial blockage that OpenROAD reads back.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Hold waits for the clock tree, so only setup is repaired here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $::env(REPORTS_DIR)/3_place_paths.rpt
report_tns
report_wns
