name,figure,value
llucmajor_fec,bench_encode_cycles,6064
llucmajor_fec,bench_lanes,60
llucmajor_fec,bench_output_cycles,290015
llucmajor_fec,bench_output_symbols,145008
llucmajor_fec,cell_area_um2,12813.7
llucmajor_fec,core_area_um2,42146.1
llucmajor_fec,die_area_um2,43413.4
llucmajor_fec,encode_lane_cycles,363840
llucmajor_fec,excepted_endpoints,568
llucmajor_fec,exceptions,14
llucmajor_fec,hold_slack_ns,0.004831
llucmajor_fec,max_delays_ns,0.9
llucmajor_fec,output_cycles_per_symbol,1.99999
llucmajor_fec,period_ns,0.952
llucmajor_fec,power_mw,193.652
llucmajor_fec,setup_slack_ns,0.033027
llucmajor_fec,synth_cells,85781
llucmajor_fec,timed_endpoints,65296
llucmajor_fec,wire_length_um,756538
llucmajor_fec_eco,bench_encode_cycles,6064
llucmajor_fec_eco,bench_lanes,60
llucmajor_fec_eco,bench_output_cycles,290015
llucmajor_fec_eco,bench_output_symbols,145008
llucmajor_fec_eco,cell_area_um2,12813.7
llucmajor_fec_eco,core_area_um2,42146.1
llucmajor_fec_eco,die_area_um2,43413.4
llucmajor_fec_eco,eco_cells_changed,0
llucmajor_fec_eco,encode_lane_cycles,363840
llucmajor_fec_eco,excepted_endpoints,568
llucmajor_fec_eco,exceptions,14
llucmajor_fec_eco,hold_slack_ns,0.004831
llucmajor_fec_eco,max_delays_ns,0.9
llucmajor_fec_eco,output_cycles_per_symbol,1.99999
llucmajor_fec_eco,period_ns,0.909
llucmajor_fec_eco,power_mw,197.308
llucmajor_fec_eco,setup_slack_ns,0.009062
llucmajor_fec_eco,synth_cells,85781
llucmajor_fec_eco,timed_endpoints,65296
llucmajor_fec_eco,wire_length_um,756538
