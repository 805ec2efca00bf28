name,figure,value
rat_slice,bench_rename_latency_max,4
rat_slice,bench_renamed_per_cycle,8
rat_slice,cell_area_um2,2952.68
rat_slice,core_area_um2,6496.38
rat_slice,die_area_um2,6887.36
rat_slice,die_aspect,1.58689
rat_slice,excepted_endpoints,0
rat_slice,exceptions,2
rat_slice,hold_slack_ns,0.010056
rat_slice,period_ns,1.25
rat_slice,power_mw,13.4849
rat_slice,setup_slack_ns,0.007998
rat_slice,synth_cells,21305
rat_slice,timed_endpoints,11383
rat_slice,wire_length_um,263692
rat_slice_b0,bench_rename_latency_max,4
rat_slice_b0,bench_renamed_per_cycle,8
rat_slice_b0,cell_area_um2,2980.74
rat_slice_b0,core_area_um2,6496.38
rat_slice_b0,die_area_um2,6887.36
rat_slice_b0,die_aspect,1.58689
rat_slice_b0,eco_cells,292
rat_slice_b0,excepted_endpoints,0
rat_slice_b0,exceptions,2
rat_slice_b0,hold_slack_ns,0.00997
rat_slice_b0,period_ns,1.25
rat_slice_b0,power_mw,13.6303
rat_slice_b0,setup_slack_ns,0.003793
rat_slice_b0,synth_cells,21956
rat_slice_b0,timed_endpoints,11433
rat_slice_b0,wire_length_um,274304
rat_top,bench_rename_latency_max,4
rat_top,bench_renamed_per_cycle,8
rat_top,cell_area_um2,8077.33
rat_top,core_area_um2,123518
rat_top,die_area_um2,125099
rat_top,excepted_endpoints,9998
rat_top,exceptions,17
rat_top,hold_slack_ns,0.004528
rat_top,max_delays_ns,1.25
rat_top,period_ns,1.25
rat_top,power_mw,139.092
rat_top,setup_slack_ns,0.011941
rat_top,synth_cells,54987
rat_top,timed_endpoints,27805
rat_top,wire_length_um,1.36968e+06
