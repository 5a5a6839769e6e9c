name,figure,value
rebec_prs,bench_lanes,2
rebec_prs,bench_symbol_cycles,6527
rebec_prs,cell_area_um2,19916.5
rebec_prs,core_area_um2,62607
rebec_prs,die_area_um2,64833.6
rebec_prs,excepted_endpoints,506
rebec_prs,exceptions,11
rebec_prs,hold_slack_ns,0.006703
rebec_prs,lane_symbol_cycles,13054
rebec_prs,max_delays_ns,0.6896
rebec_prs,period_ns,0.6896
rebec_prs,power_mw,178.255
rebec_prs,setup_slack_ns,0.012421
rebec_prs,synth_cells,98549
rebec_prs,timed_endpoints,192989
rebec_prs,wire_length_um,1.08713e+06
