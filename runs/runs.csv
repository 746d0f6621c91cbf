run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
slice-synth-k,fw_slice,synth,,,,,,451831,K 30; scan area measured after the swap; 19289 cells
slice-place-1,fw_slice,place,1.31,0.00,-0.63,0,,471537,K 30; ideal clocks; starting utilisation 64.3%
slice-place-k28,fw_slice,place,0.71,0.00,-0.61,,,454099,K 28 by parameter override in a scratch build; starting utilisation 61.6%
slice-place-2,fw_slice,place,0.71,0.00,-0.61,0,,454099,K 28 from the RTL; ideal clocks; starting utilisation 61.6%; 4 chains stitched
top-place-1,fw_top,place,-1.84,-211.81,-0.48,39891,,659333,RTL of 9c0d995; ideal clocks; starting utilisation 65.7%; congestion from a read-only global route
