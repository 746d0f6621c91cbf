name,figure,value
fw_slice,bench_cycles_per_lookup,2
fw_slice,bench_tracked_fraction,1
fw_slice,bench_verdict_latency_cycles,23
fw_slice,cell_area_um2,486651
fw_slice,core_area_um2,957633
fw_slice,die_area_um2,972199
fw_slice,excepted_endpoints,0
fw_slice,exceptions,2
fw_slice,hold_slack_ns,0.078767
fw_slice,period_ns,7.69
fw_slice,power_mw,21.4165
fw_slice,setup_slack_ns,1.17257
fw_slice,synth_cells,18411
fw_slice,timed_endpoints,20190
fw_slice,wire_length_um,1.40469e+06
