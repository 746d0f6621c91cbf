name,figure,value
fw_slice,bench_cycles_per_lookup,2
fw_slice,bench_tracked_fraction,1
fw_slice,bench_verdict_latency_cycles,23
fw_slice,cell_area_um2,485960
fw_slice,core_area_um2,957633
fw_slice,die_area_um2,972199
fw_slice,excepted_endpoints,0
fw_slice,exceptions,2
fw_slice,hold_slack_ns,0.06527
fw_slice,period_ns,7.69
fw_slice,power_mw,21.3545
fw_slice,setup_slack_ns,1.27772
fw_slice,synth_cells,18253
fw_slice,timed_endpoints,20190
fw_slice,wire_length_um,1.42056e+06
fw_top,bench_cycles_per_lookup,2
fw_top,bench_tracked_fraction,1
fw_top,bench_verdict_latency_cycles,23
fw_top,cell_area_um2,745299
fw_top,core_area_um2,6.95735e+06
fw_top,die_area_um2,6.99593e+06
fw_top,die_aspect,1.19961
fw_top,excepted_endpoints,12696
fw_top,exceptions,4
fw_top,hold_slack_ns,0.070845
fw_top,max_delays_ns,7
fw_top,period_ns,7.69
fw_top,power_mw,180.802
fw_top,setup_slack_ns,0.178251
fw_top,synth_cells,33435
fw_top,timed_endpoints,41151
fw_top,wire_length_um,3.95398e+06
