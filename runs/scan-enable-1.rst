Scan enable timed as data
=========================

Both modes of the constraints hold ``scan_en`` by case analysis (0 in
``func``, 1 in ``shift``), so no sign-off mode times it as data, though at
each change between shifting and capture it travels to every scan flop's
``SCE`` pin and to every clock gate's test enable. ``make
scan-enable-timing`` (``flow/scan_enable_timing.tcl``) reads the shift mode
flat (both levels, every slice copy from the slice's own netlist and
parasitics), lifts the case analysis on ``scan_en`` alone and times every
path from the port with the shift mode's period (20 ns) and input delays
(8.0 ns latest, 0 earliest, from the mean clock arrival). Setup is judged at
the slow corner and hold at the fast one.

On the final layouts of release 1.3 (design of ``a7f3d79``), with the
flow's parasitics and again with sign-off's (``FLAT_SIGNOFF=build/signoff``),
the same figures::

    PASS  scan_en setup at slow: worst 4.265 ns at u_slice0/u_cfg.u_first_gate.u_gate/SCE, 26399 ends (622 clock gates, 25777 others)
    NOTE  scan_en hold at slow: worst 1.094 ns at u_stash.valid[4]$_DFFE_PN0P_/SCE, ...
    NOTE  scan_en setup at fast: worst 8.718 ns at u_slice0/u_hdr_rx.beats[275]$_DFF_P_/SCE, ...
    PASS  scan_en hold at fast: worst 0.507 ns at u_flow_update.d_rule[4]$_DFF_PN0_/SCE, ...

The 622 gates are the top's 82 and each slice's 23 and 112 boundary gates.
The worst setup path runs through the top's scan-enable tree into slice 0
and on through a chain of 14 small repair buffers and inverters in the
slice, the last two ``buf_1`` at 0.90 and 0.62 ns of slew, to the test
enable of the config store's first gate: 6.24 ns from the port, against
the gate's clock at 1.51 ns into the next cycle.

The self-test lets the port arrive 19.5 ns after the mean clock and must
fail setup at the slow corner::

    FAIL  scan_en setup at slow: worst -7.235 ns at u_slice0/u_cfg.u_first_gate.u_gate/SCE, ...

Not covered: ``scan_en`` at the functional period, and no capture cycle
is timed or simulated with the gates.
