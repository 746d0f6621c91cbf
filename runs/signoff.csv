name,figure,value
fw_slice,bench_cycles_per_lookup,2
fw_slice,bench_tracked_fraction,1
fw_slice,bench_verdict_latency_cycles,23
fw_slice,cell_area_um2,471606
fw_slice,core_area_um2,957633
fw_slice,die_area_um2,972199
fw_slice,excepted_endpoints,0
fw_slice,exceptions,2
fw_slice,hold_slack_ns,0.050512
fw_slice,period_ns,7.69
fw_slice,power_mw,12.3725
fw_slice,setup_slack_ns,0.5954
fw_slice,synth_cells,15182
fw_slice,timed_endpoints,30238
fw_slice,wire_length_um,1.30333e+06
fw_slice_eco1,bench_cycles_per_lookup,2
fw_slice_eco1,bench_tracked_fraction,1
fw_slice_eco1,bench_verdict_latency_cycles,23
fw_slice_eco1,cell_area_um2,492481
fw_slice_eco1,core_area_um2,957633
fw_slice_eco1,die_area_um2,972199
fw_slice_eco1,excepted_endpoints,0
fw_slice_eco1,exceptions,2
fw_slice_eco1,hold_slack_ns,0.062237
fw_slice_eco1,period_ns,7.69
fw_slice_eco1,power_mw,21.9747
fw_slice_eco1,setup_slack_ns,1.14319
fw_slice_eco1,synth_cells,18448
fw_slice_eco1,timed_endpoints,20233
fw_slice_eco1,wire_length_um,1.3743e+06
fw_top,bench_cycles_per_lookup,2
fw_top,bench_tracked_fraction,1
fw_top,bench_verdict_latency_cycles,23
fw_top,cell_area_um2,724953
fw_top,core_area_um2,6.95735e+06
fw_top,die_area_um2,6.99593e+06
fw_top,die_aspect,1.19961
fw_top,excepted_endpoints,12690
fw_top,exceptions,4
fw_top,hold_slack_ns,0.03875
fw_top,max_delays_ns,7
fw_top,period_ns,7.69
fw_top,power_mw,120.591
fw_top,setup_slack_ns,0.416822
fw_top,synth_cells,24306
fw_top,timed_endpoints,61145
fw_top,wire_length_um,3.98399e+06
fw_top_eco1,bench_cycles_per_lookup,2
fw_top_eco1,bench_tracked_fraction,1
fw_top_eco1,bench_verdict_latency_cycles,23
fw_top_eco1,cell_area_um2,772352
fw_top_eco1,core_area_um2,6.95735e+06
fw_top_eco1,die_area_um2,6.99593e+06
fw_top_eco1,die_aspect,1.19961
fw_top_eco1,excepted_endpoints,12688
fw_top_eco1,exceptions,4
fw_top_eco1,hold_slack_ns,0.061037
fw_top_eco1,max_delays_ns,7
fw_top_eco1,period_ns,7.69
fw_top_eco1,power_mw,183.324
fw_top_eco1,setup_slack_ns,0.190551
fw_top_eco1,synth_cells,33415
fw_top_eco1,timed_endpoints,41225
fw_top_eco1,wire_length_um,4.07224e+06
