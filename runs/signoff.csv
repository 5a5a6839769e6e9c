name,figure,value
rebec_prs,bench_lanes,2
rebec_prs,bench_symbol_cycles,6527
rebec_prs,cell_area_um2,20245.8
rebec_prs,core_area_um2,62607
rebec_prs,die_area_um2,64833.6
rebec_prs,excepted_endpoints,506
rebec_prs,exceptions,11
rebec_prs,hold_slack_ns,0.000786
rebec_prs,lane_symbol_cycles,13054
rebec_prs,max_delays_ns,0.6896
rebec_prs,period_ns,0.6896
rebec_prs,power_mw,186.034
rebec_prs,setup_slack_ns,0.031839
rebec_prs,synth_cells,101636
rebec_prs,timed_endpoints,202613
rebec_prs,wire_length_um,956812
rebec_prs-eco,bench_lanes,2
rebec_prs-eco,bench_symbol_cycles,6527
rebec_prs-eco,cell_area_um2,20292.2
rebec_prs-eco,core_area_um2,62607
rebec_prs-eco,die_area_um2,64833.6
rebec_prs-eco,eco_added_removed_pct,0.00873943
rebec_prs-eco,excepted_endpoints,506
rebec_prs-eco,exceptions,11
rebec_prs-eco,hold_slack_ns,0.000312
rebec_prs-eco,lane_symbol_cycles,13054
rebec_prs-eco,max_delays_ns,0.6896
rebec_prs-eco,period_ns,0.6896
rebec_prs-eco,power_mw,186.595
rebec_prs-eco,setup_slack_ns,0.029255
rebec_prs-eco,synth_cells,101636
rebec_prs-eco,timed_endpoints,202613
rebec_prs-eco,wire_length_um,957163
