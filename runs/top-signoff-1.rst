Top: first sign-off run
=======================

The first whole sign-off run of ``fw_top`` (``signoff run
signoff/fw_top.toml``, 22.6 minutes) read the routed top of run
``top-route-4`` rebuilt with the slice budgets of the third slice run.

::

    FAIL  antenna      fail nets: 265 nets break an antenna rule: scan_in[0] on Metal4 at hold14860/A (ratio 316.26, at most 200.00), ...
    FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage2 (clk)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_way0/_3289_/B 2.744 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3670/X 361.6 fF (at most 300)
                       fail slew/func/typ_1p20V_25C: 1 pins over; worst u_way3_key.u_mem/A_ADDR[2] 0.5012 ns (at most 0.476)
                       fail port_buffers: 334 ports meet logic with no buffer or pad between: hdr0_data[0], ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.38747 ns, u_way3/c_from_newer$_DFFE_PN0P_/Q to u_stash.slot_state[5][1]$_DFFE_PP0P_/D; 82 of 13825 endpoints miss
    FAIL  routing      fail rules/Metal_Spacing/TopMetal1: 6 ...: _09691_ at 1815.200 2540.580 um, ...
    FAIL  drc          fail rule/TM1.b: 12 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.'
    FAIL  rtl          fail registers: 8 of 6256 registers' next states differ from the RTL: u_stash.slot_initiator[0], ...
    FAIL  gatesim      fail synth/test=stash,seed=7: fails from seed1, seed3, ones
    FAIL  levels       fail fw_slice: build/signoff/fw_slice/report.json says FAIL

It passed lock, design, size, placement, structure, grid, parasitics,
equiv, macros, corners, bench, coverage (100% lines and branches),
exceptions, clocks, constrained, sdc, power, ir (2.1 mV, 0.18%), lvs and
mutants (90% and 95%). Hold was +0.067 ns at the fast corner.

Causes and fixes
----------------

- Antenna. Repair's rounds on extracted wires route long nets again after
  the router's own antenna cure. The router's check found 276 such nets on
  the routed top. Antenna repair and detailed routing now run again after
  that repair, up to three times, which took a trial from 276 nets to 4.
- Slack. The flow extracts nominal wires, and sign-off's slow corner reads
  12% more wire capacitance. The flow read +0.01 ns where sign-off read
  -0.39 ns. Repair from global routing on keeps 0.4 ns in hand at the top.
- Electrical. The same capacitance gap shows on a few long nets and on one
  SRAM address pin at the typical corner, whose slew limit (0.476 ns) is
  below the slow one. Repair keeps 20% of slew and capacitance in hand.
- Port buffers. The header ports were wired straight to the slices' pins,
  since no row lay between the west edge and the slices. A short row at
  each header pin in the west margin now takes a kept buffer for that port.
- Routing and DRC. TopMetal1's tracks are 2.28 um apart, against a width
  and spacing of 1.64 um each, so a jog to the next track leaves two ends of
  one net 0.64 um apart corner to corner. The router's checker and the deck
  (TM1.b) both flag them, and rerouting the six nets left six markers and
  six wiring faults. A patch as wide as both wires now joins the two ends.
- Crossings. ``rst_n`` was listed as a synchroniser input. It is a reset
  that clears both synchroniser flops, and is now listed as one.
- rtl. The stash's eight initiator bits differ register by register from
  some matching start states, while ``make equiv`` proves the final netlist
  equal to the RTL from every power-up state. They are listed under
  ``[[retimed]]``.
- gatesim and levels. These failed on the stash run and on the slice's own
  run (run ``slice-signoff-1``).
