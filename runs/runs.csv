run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
slice-synth-k,fw_slice,synth,,,,,,451831,K 30; scan area measured after the swap; 19289 cells
slice-place-1,fw_slice,place,1.31,0.00,-0.63,0,,471537,K 30; ideal clocks; starting utilisation 64.3%
slice-place-k28,fw_slice,place,0.71,0.00,-0.61,,,454099,K 28 by parameter override in a scratch build; starting utilisation 61.6%
slice-place-2,fw_slice,place,0.71,0.00,-0.61,0,,454099,K 28 from the RTL; ideal clocks; starting utilisation 61.6%; 4 chains stitched
top-place-1,fw_top,place,-1.84,-211.81,-0.48,39891,,659333,RTL of 9c0d995; ideal clocks; starting utilisation 65.7%; congestion from a read-only global route
slice-place-3,fw_slice,place,1.21,0.00,-0.66,0,,454745,K 28; port buffers and two rounds of setup repair; ideal clocks; starting utilisation 61.6%
top-place-2,fw_top,place,-1.20,-43.61,-0.48,,,644800,RTL of 9c0d995; setup repair added; read registers far from the SRAM pins
top-place-3,fw_top,place,-3.00,-767.51,-0.41,,,,failed; port buffers at the top legalised away from the slices' pins; working copy of the RTL
top-place-4,fw_top,place,-2.87,-656.47,-0.24,,,,failed; read registers fenced in whole way channels; band at 91.5%
top-place-5,fw_top,place,-0.51,-3.58,-0.46,,,,RTL of 9c0d995; read strips of three rows; one repair round; starting utilisation 64.8%
top-place-6,fw_top,place,0.07,0.00,-0.42,,,642033,RTL of 9c0d995; two repair rounds; band sized with the fenced queue boxes; starting utilisation 62.1%
top-place-7,fw_top,place,0.24,0.00,-0.42,49426,,703748,RTL of 6cdd2e0; read registers under their pins; header nets dont_touch; 0.1 ns setup margin; starting utilisation 62.1%
top-route-1,fw_top,place,0.23,0.00,-0.45,41199,,686854,RTL of d50453c; older write key kept once; one victim bus per side; read-only global route
top-route-1-wide,fw_top,place,-0.22,-1.38,0.00,57103,,687937,failed; way channels 140 um; bucket and stash cells spread into the channels
top-route-2,fw_top,place,-0.19,-1.09,-0.41,25739,,682214,queue read select fenced with its queue; bucket reads fail by 0.19 ns
top-place-8,fw_top,place,0.25,0.00,-0.42,26888,,687008,RTL of 7dfc749; read registers beside their pins in both axes; SRAM read nets and reset tree kept through setup repair
top-route-3-flat,fw_top,place,0.24,0.00,-0.45,133830,,,failed; ways fenced in channels sized for them on the flat netlist; 2362 nets across the bucket row
top-route-3,fw_top,place,0.17,0.00,-0.48,0,,691874,ways and queues kept whole in synthesis; ways fenced in 125.8 um channels; reset and scan enable fed once per region; added cells join their region; starting utilisation 60.4%
slice-cts-1,fw_slice,cts,1.26,0.00,0.10,,,485447,clock tree; SRAM clock pins hung 0.1 ns early; insertion 1.40 ns and skew 0.24 ns slow; hold at the fast corner
top-cts-1,fw_top,cts,-3.69,-10.94,0.09,,,739308,clock tree with fences lifted; slices balanced by their views' insertion; insertion 2.24 ns and skew 0.25 ns slow; rst_n paths fail by 3.69 ns; setup on clk at +0.10 ns
slice-route-1,fw_slice,final,1.28,0.00,0.09,0,0,486566,routed filled and extracted; 113 delay cells under SRAM inputs; 26 antenna jumpers
top-route-4,fw_top,final,0.08,0.00,0.08,0,0,736695,routed filled and extracted; reset pin beside the clock; delay cells under SRAM inputs; SRAM clocks 0.35 ns ahead; no block pin diodes
top-route-5,fw_top,final,0.15,0.00,0.06,0,0,,TopMetal1 tracks 3.28 um; setup margin 0.4 ns from global routing; flow extraction
flat-timing-2,fw_top,flat,0.148,0.00,0.047,,,,flat across both levels; every slice port group within budget in all four positions; skew 0.631 ns
slice-signoff-2,fw_slice,signoff,1.173,0.00,0.079,0,0,486651,SIGNOFF PASS; 28 checks passed; recorded
top-signoff-2,fw_top,signoff,-0.211,-6.06,0.067,0,0,,SIGNOFF FAIL: slack and electrical; 28 passed
top-route-6,fw_top,final,-0.06,,0.06,0,0,,port buffers on verdict scan and reset ports; tie nets kept; slice budgets for early headers and reset
flat-timing-3,fw_top,flat,-0.055,-0.093,0.074,,,,every slice port group within budget in all four positions; skew 0.564 ns
slice-signoff-3,fw_slice,signoff,1.147,0.00,0.075,0,0,485960,SIGNOFF PASS on the final budgets; recorded
top-signoff-3,fw_top,signoff,-0.905,-36.26,0.063,0,0,723926,SIGNOFF OPEN: slack and electrical:port_buffers pending; 28 passed; recorded
ci-trial-5,both,ci,,,,,,,make ci from a fresh clone of 8aaf6d9: 43 passed 0 failed in 9 min 54 s
handoff-1,fw_top,handoff,,,,,,,views of the layout of top-route-6: GDS; abstract; netlist; models and sign-off parasitics at three corners; budgets of both modes; model check FAIL (largest error -143 ps clock-to-output at slow) from the slice views; 6 ps with per-corner slice views
handoff-1,fw_slice,model-check,,,,,,,views of slice-signoff-3 against flat timing on sign-off parasitics: FAIL (largest error -171 ps clock-to-output at slow); under 1 ps with views written from the same parasitics
top-rc-1,fw_top,final,0.06,0.00,0.07,0,0,,flow with the LEF's cut resistance and per-corner capacitance; sign-off --only slack: setup +0.168 hold +0.068 (run top-slack-1)
top-route-7,fw_top,final,-1.54,-659.46,0.08,0,0,,longest wire 600 um for electrical repair; buffers legalised far from their wires; taken out
top-eco-1,fw_top,eco,0.137,0.00,0.061,0,0,,ECO on each corner's SPEF with area worth 10% a period percent; from -0.029 ns; 1740 buffers
top-place-9,fw_top,final,0.114,0.00,0.06,0,0,,port rows west of the slices; credit registers at their ports; RTL e4feb6b
top-slack-2,fw_top,signoff,0.200,0.00,0.061,0,,,sign-off --only slack;electrical on top-place-9: both pending rows cleared
top-repeat-1,fw_top,final,,,,,,,two layouts from one netlist give the same DEF; three syntheses beside two slice layouts give the same netlist
flat-timing-4,both,flat,0.143,0.00,0.067,,,,slice budgets 3.8 ns header in and 4.6 ns credit out; every group within budget in all four positions
reset-edges-1,both,bench,,,,,,,reset_edges added as the twelfth run; 12 of 12 pass at both levels; first credit 516 cycles after rst_n rises
slice-signoff-4,fw_slice,signoff,1.278,0.00,0.065,0,0,489230,SIGNOFF PASS; 30 passed; not recorded (within 2%)
top-signoff-4,fw_top,signoff,0.224,0.00,0.072,0,0,745300,SIGNOFF PASS; 30 passed; recorded
flat-timing-5,both,flat,0.226,0.00,0.065,,,,on sign-off's parasitics; every slice group within budget in all four positions
top-hold-1,fw_top,final,,,,,,,572 delay cells at SRAM inputs; least setup slack behind one 0.556 ns
rtl-copies-1,fw_top,synth,,,,,,,each way counts its own flow time and keeps its own timeouts; 32949 cells and 6345 registers against 32552 and 6232; bench 11 of 11; cycles per lookup 2.000; latency 23; coverage 100% lines and branches; mutants 27/30 and 19/20
aging-wrap-1,fw_top,sim,,,,,,,aging run over the 2097152-cycle bucket time wrap passes in 19.5 s; self-test fails on a sweep without refresh
release-1,both,signoff,0.178,0.00,0.065,0,0,741850,make signoff from a clean checkout of a5e5eac: SIGNOFF PASS at both levels; 21 own steps passed
release-1-release,both,signoff,0.178,0.00,0.065,0,0,741850,signoff run --release at both levels on the release build: SIGNOFF PASS
ci-trial-7,both,ci,,,,,,,make ci from a fresh clone of b75c037: 48 passed 0 failed in 17.6 min
rc-scale-1,fw_top,final,0.178,0.00,0.071,,,,release 1.0 top timed on sign-off's SPEF and on the router's extraction at several scales: x1.12 read 123 ps low and no single scale fitted two layouts; OpenROAD's extraction x1.12 equals sign-off's files and is used from here on
top-route-8,fw_top,final,-0.582,-0.58,0.067,0,0,,first release 1.1 top: scan outputs 1.1 mm from their first buffer (-0.582 ns after the ECO) and then SRAM tie pins over slew (121 to 130 pins) from crossing buffers on constant nets; third layout +0.085 ns at sign-off and electrical passing
rtl-1-1,both,rtl,,,,,,,credit driven from the slice's own register with an asynchronous clear and no top register; unread register bits no longer stored; top 33332 cells and 6341 registers against 33448 and 6345; slice 18462 cells against 18256 with 4829 registers; bench 12 of 12 at both levels; first credit 515 cycles after rst_n rises; coverage 100% lines and branches; mutants top 27/30 and 19/20 with a new free-bucket test; slice 26/30 and 17/20; paired equivalence before scan passes at the slice and ends without an answer at the top
top-route-9,fw_top,final,0.191,0.00,0.061,0,0,,SRAM clock pins hang within 450 um (was 250 um): every SRAM taps ahead of its target; sign-off +0.191 ns setup; route stage and ECO add no cells
ci-trial-8,both,ci,,,,,,,"make ci from fresh clones: 94c38f9 failed 6 steps (pin plan, unannotated spare outputs, spares in equivalence, top paired job); 64e56c7 50 passed 0 failed 2 open and listed in 19.5 min; b0e9582 the same in 15.4 min"
release-1-1,both,signoff,0.191,0.00,0.061,0,0,772352,release 1.1 layouts (design of dd27d2b): signoff run at both levels in a checkout of 1dbdb68: SIGNOFF PASS fw_slice and fw_top; no clean-checkout make signoff of one commit passed at both levels; --release not run; release 1.1 not declared
release-1-1-clean,both,signoff,0.191,0.00,0.061,0,0,772352,make signoff from a clean checkout of 96ffb18 (same layouts as release-1-1): SIGNOFF PASS fw_slice and fw_top; own checks 22 passed 0 failed 1 open and listed (top paired equivalence); aging wrap passes; signoff run --release SIGNOFF PASS at both levels; release 1.1 first declared here and then on release-1-1-final
equiv-top-2,both,equiv,,,,,,,paired job before scan on a copy whose 81 inverted reset flops become set flops: top exit 0 in 8 s (was exit 2 with 28 open points) and the copy proved against the netlist both ways; slice copy unchanged and exit 0; top self-test still fails as the first NAND2 copy ends as 2 while the port inverter copy gives exit 1; a cut at the reset synchroniser passed but every broken copy ended as 2 and it was dropped
ci-trial-9,both,ci,,,,,,,"make ci from a fresh clone of 53cae6e with an empty HOME beside a clean-checkout make signoff: 51 passed, 0 failed, 1 open and listed (the top paired self-test) in 20.0 min; the top paired job passes; 10202ac (near-miss lookups) the same in 17.4 min"
release-1-1-final,both,signoff,0.191,0.00,0.061,0,0,772352,"make signoff from a clean checkout of 53cae6e (same layouts, with the set-flop copy for the top paired job): SIGNOFF PASS fw_slice and fw_top; own checks 23 passed, 0 failed, 0 open; signoff run --release SIGNOFF PASS at both levels with lock and record passing; release 1.1 declared"
bench-near-miss-1,both,rtl,,,,,,,"the stash run looks up all 1,152 keys one bit from its 12 live flows (bits 8 to 103): bench 15/15, gate simulation 24/24, coverage 100%, mutants unchanged at both levels; the first-NAND2 broken copy now fails the stash run at gate level (cycle 7,049) where it passed before"
bench-eco1-1,both,rtl,,,,,,,"release 1.2 bench and model in the patches: tcp, stash, aging and config fail on the release 1.1 RTL (cycles 4029, 37671, 19741, 8421) and all twelve runs pass on the patched RTL; each of the 20 timeout select copies kept as in release 1.1 alone fails tcp, stash or aging; signoff --only lock,design,bench on the release 1.2 design files: bench 15/15 at both levels, 9.1 and 8.8 s"
eco-flow-1,both,eco,0.19,0.00,0.06,0,0,,"metal-only ECO on release 1.1 with test edits (not functional): 5 nets rerouted at the slice and 7 at the top, exactly those with other pins, no cell changed, 0 router violations; stress edits: held nets stay put (slice 326 nets clean), free routing moved 11 to 1951 other nets; release 1.1 rebuilt from synthesis at 4 threads gives the same 8_final.def and .v at both levels"
eco-equiv-1,both,equiv,,,,,,,"ECO netlists against the patched RTL: slice test edit replace and paired exit 0 (4 and 4 s), moved spare found by both jobs (exit 2 naming the spare); release 1.1 netlists fail against the patched RTL at both levels; spare removal gives the release 1.1 checked copies byte for byte"
eco1-1,both,signoff,0.191,0.00,0.061,0,0,772352,"release 1.2 ECO on the release 1.1 layouts: 20 timeout selects (16 mux2 and 4 nand2 spares) and the slice config length register (1 mux2); 80 and 4 nets rerouted, no cell changed; SIGNOFF PASS fw_slice_eco1 (30) and fw_top_eco1 (31) with frozen passing; worst edited gate +0.571 ns; flat +0.190/+0.061 ns; IR 1.70/1.57 mV; the extended runs fail at gate level on the release 1.1 netlists"
ci-trial-10,both,ci,,,,,,,"make ci from a fresh clone of b3a4d6c with an empty HOME beside the release 1.2 sign-off runs: 69 passed, 0 failed, 1 open and listed (the top paired self-test of release 1.1) in 21.5 min, with the release 1.2 ECO, its checks and the release 1.2 bench; 361fb8b the same in 18.2 min"
release-1-2,both,signoff,0.191,0.00,0.061,0,0,772352,"make signoff from a clean checkout of 6edbe7f: release 1.1 rebuilt byte for byte and SIGNOFF PASS fw_slice (30) and fw_top (31); release 1.2 ECO and SIGNOFF PASS fw_slice_eco1 (31) and fw_top_eco1 (32, record passing); own checks 54 passed, 0 failed, 0 open; 91.3 min; signoff run --release SIGNOFF PASS for both release 1.2 configurations; release 1.2 declared"
power-1-2,both,measure,,,,,,,"release 1.2 measured for release 1.3 (sign-off runs fw_slice_eco1 and fw_top_eco1): power 21.975 and 183.324 mW broken down, matching power_mw; clock network 113.9 mW assembled (flop clock pins 75.3), SRAMs 45.4, buffers outside the tree 9.5; buffers by function at the top 7696 outside clock tree, spares and ports (bar 3848), current top 8360; SRAM clock wire 90.7 to 526.7 um on release 1.2, 162.7 to 523.2 um now (bar 100 um); buffer and clock-wire checks fail and are listed; self-tests pass"
top-buffers-1,fw_top,final,0.223,0.00,0.070,0,0,,"buffers by function outside clock tree, spares and port buffers 8,275 to 6,731 (release 1.2: 7,633; target 3,816 missed, fanout limit and SRAM hold alone need about 4,050): placement keeps no cells of its own, synthesis buffers removed, reset and scan enable trees packed (912 and 927); route and ECO keep 0.2 ns; checks, utilisation, channels and flat timing pass"
sram-taps-1,both,final,0.280,0.00,0.060,0,0,,"each SRAM clock pin gets a planned tap (buf_4, buf_8 where late) in the rows past the halo, fed from the nearest tree net that lands it within 0.15 ns before its target; routed SRAM clock wire 15 to 39 um (was 74 to 420 um); top setup +0.280 ns (was +0.140), slice +1.210 ns (was +1.170); flat insertion 2.127 ns and skew 0.483 ns slow; signoff slack, electrical and clocks pass at both levels (top +0.2818/+0.0758 ns); slice SRAMs lead by 0.19 to 0.22 ns, not 0.1"
gating-fw_slice-1,fw_slice,final,1.170,0.00,0.060,0,0,403911,"23 clock gates over 1570 enable flops (135 with the boundaries); bench 15/15, coverage 100/100; equiv-gating against 16b0f9c exit 0; mutants 25/30 and 17/20, 26/30 with tests/cases/tb_fw_slice_mutant_27.patch on a copy; gate enables +1.521 slow setup, +0.329 fast hold; flat +0.188/+0.064 ns, insertion 2.383 ns, skew 0.527 ns; slice power 12.51 mW from 21.97; check-floorplan fails at 57.5% utilisation against 62%; cell area at placement"
slice-floorplan-13,fw_slice,final,1.320,0.00,0.100,0,0,403911,"frozen outline, pins and macros; the rows the gated cells do not need at 62% closed as a routing channel under placement blockage in the north-west corner, 39 rows (147.4 um) sized from the netlist cell area; starting utilisation 62.0% from 57.5% (651545 um2 open), placed 66.1%, final 72.26%; slice setup +1.320 from +1.080 ns, hold +0.100 fast; check-floorplan and its self-test, check-slack, check-route, utilisation pass; top flow setup +0.220 ns; flat +0.217/+0.071 ns, every slice port within budget in all four positions, header inputs at most 3.659 ns; flat skew 0.691 ns against 0.7 (was 0.487), set by the top u_way3_state tap 0.233 ns ahead of target; cell area at the start"
gating-fw_top-1,fw_top,final,0.110,0.00,0.080,1,0,,"82 clock gates at the top with 4768 flops behind them, each also open through reset; bench 15/15, coverage 100/100, mutants 28/30 and 20/20; equiv-base against 16b0f9c exit 0; setup +0.110 ns (flat +0.109, sign-off +0.107) against the 1.3 bar of +0.15, gating setup +0.60 ns, hold fast +0.080 ns; insertion 2.349 ns and skew 0.620 ns flat; top own power 70.42 mW typical (release 1.2: 95.4)"
ci-trial-11,both,ci,,,,,,,"make ci from a fresh clone of 3da0ca2 (release 1.2 rolled in) with an empty HOME: 66 passed, 2 failed (pin plan check and its self-test: 480 of 600 pin shapes moved with the rolled-in RTL) in 27.4 min; the top paired self-test passes (9 s) and leaves signoff/pending; ECO stage with the test edit passes"
ci-trial-12,both,ci,,,,,,,"make ci from a fresh clone of e597af4 (pins frozen at release 1.2's) with an empty HOME: 66 passed, 0 failed, 0 open and listed in 19.4 min"
gating-fw_slice-2,fw_slice,signoff,0.925,0.00,0.107,0,0,470311,"gated stores as packed arrays, since sign-off's rtl read found them as multi-clock memories ($mem_v2); mutants 27/30 and 18/20; whole sign-off of 2178157: 29 passed, record failed (release 1.2 figures); power 12.306 mW (was 21.937), IR 0.737 mV"
top-buffers-2,fw_top,final,0.233,0.00,0.052,,0,,"buffers by function 7,177 to 6,235: the SRAM read nets' inverter pairs taken out after global placement (505), hold on global routes at 0.05 ns (hold 751 to 409); taken out before global placement the pairs moved the layout and the route left 406 violations; floor of the fanout limit and the SRAM hold about 3,965 against a bar of 3,848; checks and flat timing pass"
top-buffers-3,fw_top,final,0.201,0.00,0.070,,0,,"crossing nets whose far loads have more than 1.5 ns of setup slack before repair get no buf_8 (78 of 745): 6,235 to 6,160; checks and flat timing pass"
top-buffers-4,fw_top,final,0.213,0.00,0.082,,0,,"hold margin 0 on global routes still padded ends that met hold (197 buffers): 6,160 to 6,127; not kept"
top-buffers-5,fw_top,final,0.204,0.00,0.072,,0,766742,"hold on global routes mended at missed ends only: 6,127 to 5,940 (hold 125), bar 3,848 missed; global route 122 tracks of overflow on 93 edges as before these runs, detailed route 0 violations; checks and flat timing pass"
top-buffers-6,fw_top,cts,,,,,,,"repair planning every net anew, every buffer size open to repair, packed trees on all nets above the fanout limit: at most 60 fewer buffers at the tree stage; dropped"
signoff-13-1,both,signoff,0.244,0.00,0.063,0,0,,"whole sign-off of the gated slice (2178157: 29 passed, record failed) and top (f2f5f79: 23 passed; structure, equiv, rtl from a joined tie and port net, electrical from a kept small scan enable net, antenna at a slice input, stale power row, levels and record); assembled power 120.189 mW; fixes in 2cc2997"
ci-trial-13,both,ci,,,,,,,"make ci from a fresh clone of 8d45689 (gated design) with an empty HOME: 67 passed, 4 failed (request store proof and its self-test: gates and kit mux unknown to the proof; slice spares 203 against 212; top paired self-test exit 2 on the first-NAND2 copy), 1 open (buffer bar) in 26.7 min; fixed in 2cc2997"
ci-trial-14,both,ci,,,,,,,"make ci from a fresh clone of 78708fd with an empty HOME: 70 passed, 0 failed, 2 open and listed (buffer bar 5,316 against 3,848; top paired self-test) in 30.6 min; SRAM clock wire 24.5 and 37.2 um; utilisation 61.91% and 61.99%; flat skew 0.649 ns"
ci-trial-15,both,ci,0.205,,0.062,,,,"make ci from a fresh clone of b4fae59 with an empty HOME: 70 passed, 0 failed, 2 open and listed in 28.0 min; buffers 5,516; SRAM clock wire 20.2 and 37.2 um; flat skew 0.668 ns"
signoff-13-2,both,signoff,0.238,0.00,0.065,0,0,,"whole sign-off of 78708fd: slice 29 passed (record failed), top 28 passed; electrical failed on the slices' scan enables behind an inverter pair (3.5 ns slew), levels and record; goals met (119.94 mW, +0.238 ns); fix in ee81a9a"
power-13-1,both,measure,,,,,,,"power breakdown of the gated design (signoff-13-2) beside release 1.2's: slice 21.975 to 12.351 mW, assembled 183.324 to 119.939 mW; flops' clock pins 75.3 to 28.1 mW over the block, clock trees 37.7 to 23.0 mW, SRAMs unchanged at 45.4 mW"
spare-access-1,both,route,0.21,,0.07,0,0,,"free spare outputs kept reachable by Metal2 obstructions from global route to the final stage (spares FIRM meanwhile): slice 71 of 209 to 209 of 209, top 150 of 473 to 473 of 473 (release 1.2: 65 of 230, 146 of 519); stress ECOs on the slice with every other net held routed clean (108 MUX2 nets, 629 nets over every gate kind); the changed detailed routes broke the antenna rule on 19 slice nets at sign-off, mended by antenna repair on the detailed wires (0 at both levels); slice +1.13/+0.06, top +0.21/+0.07 ns; buffers 5,070"
ci-trial-16,both,ci,0.210,,0.070,,,,"make ci from a fresh clone of 1e4bb2b with an empty HOME: 72 passed, 2 failed (check-floorplan-fw_top: a register 233 um from the nearest spare flop, fixed by a coverage pass in flow/spares.tcl; the top's mutant run stopped by a pkill aimed at a sign-off run), 3 open and listed, 23.9 min; buffers 5,070; flat skew 0.586 ns"
signoff-13-3,both,signoff,0.206,0.00,0.065,0,0,718043,"whole sign-offs with --record: slice PASS on ee81a9a, antenna failed on 0aab270 (19 nets; repair on detailed wires), PASS on 356945e and 607f8a8; top electrical failed on 356945e (max_cap51945/X 313.4 fF; ECO-stage electrical round), PASS on 8522672 with 30 passed; slice 12.351 mW +1.112/+0.060 ns, top 119.975 mW +0.206/+0.065 ns; DRC item of signoff-13-2 traced to the kit SRAM's off-grid pins inside an unjudged slice"
ci-trial-17,both,ci,,,,,,,"make ci from a fresh clone of b0901ad (design of a7f3d79) with an empty HOME: 74 passed, 0 failed, 3 open and listed (buffer bar 5,527; top paired self-test; tb-patches) in 23.5 min; SRAM clock wire 37.2 and 23.1 um; flat insertion 2.545 ns, skew 0.602 ns; free spare outputs 209/209 and 484/484"
scan-enable-1,fw_top,flat,4.265,,0.507,,,,"scan_en timed as data, flat, shift period and budgets, case analysis lifted on scan_en alone: 26,399 ends (622 clock gates); setup +4.265 ns slow at slice 0's first config gate (14 small repair cells in the slice's scan-enable chain), hold +0.507 ns fast; self-test with the port at 19.5 ns fails at -7.235 ns"
release-1-3,both,release,0.206,0.00,0.065,0,0,718043,"release 1.3 = design of a7f3d79: clean-checkout make signoff 47.2 min, SIGNOFF PASS fw_slice (30) and fw_top (31), own checks 39 passed, 0 failed, 2 open and listed (buffer bar 5,527; tb-patches); signoff run --release PASS at both levels; 119.98 mW assembled, slice 12.35 mW; flat +0.204/+0.060 ns; skew 0.602 ns; SRAM clock wire 23.1/37.2 um; arcs 0 added/removed, pins unchanged"
eco-stress-2,fw_top,eco,,,,0,0,,"216-edit MUX2 stress ECO on release 1.3's top with 34,756 nets held: routed clean, but the router's antenna cure added 3 diodes (not metal-only); with the ECO's detailed route curing antennas by metal bridges alone: 0 cells added, 251 nets rerouted, 0 violations"
ci-trial-18,both,ci,,,,,,,"make ci from a fresh clone of adc1743 with an empty HOME: 76 passed, 0 failed, 3 open and listed in 20.3 min; scan-enable-timing and its self-test pass"
ci-trial-19,both,ci,,,,,,,"make ci from a fresh clone of 44488bb with an empty HOME: 76 passed, 0 failed, 3 open and listed in 20.5 min; final DEFs equal release 1.3's (f64522bf, 5ccdd10c)"
tb-renewal-1,fw_slice,bench,,,,,,,"release 1.3 sources with the renewed testbench: bench 15 of 15, mutants 28 of 30 (was 27) and 18 of 20; the parser tcp_q stuck-at-1 mutant is caught by +test=reset seed 3"
capture-1,fw_top,signoff,,,,,,,"capture mode on release 1.3 layouts: rst_n window 1.0-3.0 ns after the pin fails removal at the synchroniser by 1.262 ns, 2.5-4.5 ns fails a gate enable by 0.246 ns; 0.5-1.5 ns after the mean clock arrival passes 69 of 69; with clear arcs on, an assertion inside the cycle misses by 4.388 ns"
clock-rule-1,fw_top,route,-1.41,,-1.05,120,,,"clock nets above the leaves double-spaced: unlimited layers gave no TopMetal1 clock wire and detours (GR -1.41/-1.05 ns, 6,535 buffers); clock nets held to Metal2-Metal5 from the tree on: GR -0.41/+0.02, final +0.21/+0.06 ns, 5,212 buffers"
crosstalk-1,fw_top,eco,0.018,,0.026,,,,"crosstalk bound (coupling x2 late, x0 early) met in func and capture at both corners once the ECO stage spaces the long victims and repairs pass by pass: release 1.3 -1.865/-0.040 ns, 1.4 clock rule only -2.469 ns; 142 cells added (126 buffers); clock nets above the leaves 12.9% -> 0.3% coupling share"
ci-trial-20,both,ci,,,,,,,"make ci from a fresh clone of ecde082 with an empty HOME: 102 passed, 0 failed, 2 open and listed (buffer-count, reset-phase) in 3,042 s under a concurrent layout; the top paired equivalence self-test passes"
crosstalk-2,fw_top,eco,-0.196,,0.026,,,,"five crosstalk passes at 0.05 ns margin: ECO reading +0.056 ns, flat bound -0.196 ns at 2 ends (slice0 flops to scan_out[4], [5]; the slice scan output nets are outside the top ECO view); 215 cells added, 174 buffers apart; 5,335 buffers by function"
signoff-14-1,both,signoff,0.568,,0.080,,1,,"release 1.4 layouts f33ca61f / aed53cb2 in three modes: fw_slice SIGNOFF PASS (29); fw_top 27 passed, routing, antenna (5 nets, Metal4) and drc (1 Metal2 min area) fail on nets rerouted by the crosstalk passes; setup +0.568 ns, power 123.3 mW, IR 1.16/1.47 mV"
ci-trial-21,both,ci,,,,,,,"make ci from a fresh clone of 6a6efd8: 99 passed, 2 failed (router drc count on the top and the ECO top, now listed as router:fw_top:drc), 3 open and listed, 5,113 s; layouts equal the project build"
reset-phase-2,fw_slice,sim,,,,,,,"slices' reset at a clock edge from two flops on init_done, slice-facing top registers without reset, credit pins gated: slow and fast 220 resets each, 0 timing-check messages, 0 off reset value, bench passes; the block's rst_n fell in every eighth of the cycle"
top-credit-1,fw_top,eco,-8.48,,0.06,,0,,"credit gates written as logic remapped into the spine (x=1,436 um): crosstalk passes buffered the slice's credit output round by round, -1.82 to -9.01 ns over five passes; layout not used"
static-rule-1,fw_top,route,-0.15,,0.07,156,0,,"306 reset/scan-enable/test-mode trunk nets on double spacing beside top-credit-1: route stage -0.15 ns against +0.22 ns; final -0.35 ns on a credit gate; layout not used"
top-hold-2,fw_top,signoff,0.27,,0.05,,0,,"credit gates beside their ports: layout C 6,049 buffers by function (tree stage padded 806 scan data pins with 681 buffers); tree stage mends only missed hold: layout D 5,551; route-stage margin 0.03 ns (layout E) left the crosstalk bound -0.41 ns after five passes, stopped"
static-rule-2,fw_top,signoff,0.27,,0.05,,0,,"static trunks on double spacing with the credit gates fixed (layout D, DEF e5a712bd): route +0.20 ns, final +0.27/+0.05 ns, crosstalk bound +0.061/+0.026 ns in two passes; coupling share reset 39.3->24.9%, scan enable 39.9->23.9%, test mode 51.6->0.1%"
top-credit-2,fw_top,flat,,,,,,,"credit gate beside the port costs 0.165 ns: u_slice3 credit needs 3.427 ns of its 3.4 ns budget (slice 3 clocked 0.18 ns after slice 0); larger cells gain nothing; a credit register does not fit the 10 um port rows (DPL-0036)"
top-mutants-1,fw_top,mutants,,,,,,,"top draw 28/30, 18/20 as release 1.3; test for control mutant 101 waits as tests/cases/tb_fw_top_mutant_101.patch (19/20 with it); mutant 94 unreachable at the top's pins"
signoff-15-1,both,signoff,0.270,,0.055,,0,742189,"release layouts f33ca61f / e5a712bd in three modes: fw_slice SIGNOFF PASS (30); fw_top 29 passed, antenna (1 net, Metal4, ratio 882.99) and record (stale figures) failed; 122.43 mW"
release-1-4,both,release,0.270,0.00,0.055,0,0,742189,"release 1.4: clean-checkout make signoff of 85eae09 in 5,239 s: fw_slice SIGNOFF PASS (30), fw_top FAIL (antenna, record), own checks 50 passed, 1 failed (flat-timing-signoff), 3 open; --release: fw_slice PASS, fw_top FAIL (antenna, listed); arcs 0 added/removed, abstract pins unchanged"
ci-trial-22,both,ci,,,,,,,"make ci from a fresh clone of f368405 (layout C, before the tree-stage hold change): 102 passed, 1 failed (flat-timing, slice 3 credit budget), 1 open, 1,877 s with the steps beside the flow"
ci-trial-23,both,ci,,,,,,,"make ci from a fresh clone of b925f11 under a concurrent clean-checkout build and sign-off: layouts equal the release's; 100 passed, 1 failed (reset-phase: seeds over their 300 s time-out), 3 open; 2,804 s"
ci-trial-24,both,ci,,,,,,,"make ci from a fresh clone of ec71575 (release 1.4 design, empty HOME): layouts equal the release's (f33ca61f, e5a712bd); 101 passed, 0 failed, 3 open and listed (buffer-count-fw_top, flat-timing, tb-patches) in 2,548 s beside the release runs"
ci-trial-25,both,ci,,,,,,,"make ci from a fresh clone of 9fbc00c with empty HOME on an otherwise idle machine: layouts equal the release's (f33ca61f, e5a712bd); 101 passed, 0 failed, 3 open and listed in about 1,990 s; the landing run of the same commit had failed the top's flow at 546 s and reset-phase-selftest at 2 s, with 22 GB free on the build disk when read at the next session's start"
ci-trial-26,both,ci,,,,,,,"make ci from a fresh clone of 6e3fb44 with empty HOME, beside the clean-checkout make signoff of run release-1-4-2: layouts f33ca61f and 9938e67a, equal to the release build's; 102 passed, 0 failed, 2 open and listed (buffer-count-fw_top, tb-patches) in 2,294 s"
antenna-lef-1,fw_top,check,,,,,,,"the release 1.4 top's antenna: sign-off reads 1 net (net38003, Metal4 882.99 at u_slice1/cfg_wr_data[42]); the flow's check reads 0 with the slice abstract and 1 with the gate layers taken off; the abstract gives the gate area at the layer where the slice's own wiring reaches the gate"
top-antenna-1,fw_top,eco,-2.441,,0.04,,,,"abstract copy without gate layers from the floorplan on and slice clock leaves sized in the tree stage: the ECO's crosstalk passes diverged (bound -1.56 ns after 5 passes, 19 wiring faults, 7 antenna nets); double-spaced victims routed 3 km for 530 um spans; not used"
top-antenna-2,fw_top,eco,0.18,0.00,0.05,,0,,"abstract copy without gate layers alone: route stage as the release's; the ECO passes took 5 rounds of victims (864, 16, 66, 39, 33) to +0.051 ns under the bound, 131 cells; no antenna net in the flow's check; not used"
top-antenna-3,fw_top,eco,0.270,0.00,0.055,,0,742189,"release route stage; ECO antenna rounds count the slice input gates on every layer after the passes: passes as the release's, 1 net cured by one round (21 jumpers on 20 nets); sign-off antenna passes; DEF d2390a49; slice 3 credit still 3.427 ns"
top-leaves-1,fw_top,eco,0.270,0.00,0.056,,0,742304,"as top-antenna-3 with the slice clock leaves sized in the ECO stage after the passes (u_slice3 1.114 to 1.073 ns): bound +0.061 ns, slice 3 credit 3.308 ns, flat timing within every budget; top SIGNOFF PASS (31); DEF 9938e67a"
release-1-4-2,both,release,0.270,0.00,0.056,0,0,742304,"release 1.4 on 6e3fb44: clean-checkout make signoff in 4,531 s: fw_slice SIGNOFF PASS (30), fw_top SIGNOFF PASS (31), own checks 53 passed, 0 failed, 2 open (buffer-count-fw_top, tb-patches); --release: fw_slice PASS (30), fw_top PASS (31); layouts f33ca61f / 9938e67a; arcs 0 added/removed, abstracts 0 differences, model check 0 out of tolerance"
ci-trial-27,both,ci,,,,,,,"make ci from a fresh clone of e4001b1 (release 1.4 declared on 6e3fb44, documents after it), empty HOME, machine otherwise idle: layouts f33ca61f and 9938e67a; 102 passed, 0 failed, 2 open and listed (buffer-count-fw_top, tb-patches) in 2,018 s"
reset-write-1,both,sim,,,,,,,"make reset-write on the release 1.4 layouts (f33ca61f / 9938e67a) rebuilt from 8a18b83: 25 of 320 trials slow and 7 of 320 fast stored part of a write or a write to another slice, all from falls in the first exposed cycle; fails at both corners"
top-reset-1,both,eco,,,,,,,"both levels laid out again with the reset mend (a90e11c): slice final +0.61 / +0.06 ns; top route +0.222 / +0.051 ns, 33,680 cells; ECO crosstalk passes stalled between -1.08 and -1.65 ns behind the way-1 hit merge that doubled back; stopped"
top-reset-2,fw_top,eco,,,,,,,"ECO stage again with logic cells on late paths pulled to their pins' median at 20 um: pass 1 -1.363 to -0.973 ns, pass 2 began at -2.399 ns; legalisation put most moved cells back and the merge gate stayed in way 1's state group; a copy with repair told to go past its worst end gave the same first pass; stopped"
top-reset-3,fw_top,eco,0.463,0.00,0.035,,0,,"ECO stage with pulls at 100 um and grouped cells freed (325ba82): crosstalk bound +0.049 / +0.031 ns in the stage, met in pass 5; flat +0.463 / +0.035 ns; bound +0.049 / +0.019 ns; buffers by function 4,947 (+154 for the bound); u_slice2 request outputs 0.005 ns short of their early budget (listed); slice DEF f00a4ab6, top DEF 0696acdc"
signoff-16-1,both,signoff,0.417,0.00,0.039,0,0,724953,"whole sign-off with --record on the reset mend's layouts (f00a4ab6 / 0696acdc): SIGNOFF PASS fw_slice (29) and fw_top (30), record left out while recording; top 120.59 mW, drop 1.49 mV; slice +0.595 / +0.051 ns, 12.37 mW"
reset-write-2,both,sim,,,,,,,"make reset-write on the reset mend's layouts with the bench of d31b65e: 0 of 320 trials slow (178 whole, 142 not applied) and 0 of 320 fast (169 / 151); the same figures again with the verdict of 5a3c2d2"
ci-trial-28,both,ci,,,,,,,"make ci from a fresh clone of d31b65e with empty HOME, beside whole sign-off runs and own checks on the same machine: layouts f00a4ab6 and 0696acdc, equal to the project build's; 102 passed, 1 failed, 3 open and listed in 5,799 s; the top's flow took 3,793 s; proof-request-store-selftest failed when its copy's proof ran out of the 900 s limit, where the proof itself had taken 888 s under the same load"
top-leaves-2,fw_top,eco,0.465,0.00,0.037,,0,,"build of 933dbf7 from an empty folder: slice DEF f00a4ab6 again, top flow 3,554 s; every slice clock leaf kept its cell (least gain 0.02 ns); crosstalk bound +0.051 / +0.032 ns in the stage; flat +0.465 / +0.037 ns, u_slice2 req_valid early margin +0.013 ns slow, +0.006 ns fast; top DEF f62a2ad1"
release-1-5,both,signoff,0.418,0.00,0.037,0,0,724890,"make signoff on the build of 933dbf7 (f00a4ab6 / f62a2ad1): SIGNOFF PASS fw_slice (30) and fw_top (31); own checks 49 passed, 1 failed (reset-phase, 20 time-outs at 300 s under load; passed when run again with 900 s), 2 open and listed; signoff run --release SIGNOFF PASS at both levels"
ci-trial-29,both,ci,,,,,,,"make ci from a fresh clone of 933dbf7 with empty HOME, beside make signoff and the release runs: layouts f00a4ab6 and f62a2ad1, equal to the project build's; 103 passed, 1 failed, 2 open and listed in 8,918 s; the top's flow took 5,344 s; capture-sim-fw_top failed when its reference simulation ran out of its 900 s under that load"
ci-trial-30,both,ci,,,,,,,"make ci from a fresh clone of 3fb1b91 (release 1.5's design commit 933dbf7 and pictures) with empty HOME, beside only a reset-phase run for its first half hour: layouts f00a4ab6 and f62a2ad1; 104 passed, 0 failed, 2 open and listed (buffer-count-fw_top, tb-patches) in 7,618 s; the top's flow took 5,191 s, the request store's proof 1,275 s and its self-test 1,053 s"
