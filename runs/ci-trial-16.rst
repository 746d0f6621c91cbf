CI with the spare outputs kept free
===================================

``.ci/run`` in a fresh clone of commit ``1e4bb2b`` with an empty ``HOME``,
while whole sign-off runs of the same layouts shared the machine. Since
``ci-trial-15`` the route stage keeps the free spare outputs clear and
repairs antennas on the detailed wires (run ``spare-access-1``), ``make
tb-patches`` lists the test that waits for the testbench's renewal, and
``make spare-access`` with its self-test joined CI.

::

    check-floorplan-fw_top               FAIL
    buffer-count-fw_top                  OPEN      (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN      (listed in signoff/pending)
    tb-patches                           OPEN      (listed in signoff/pending)
    signoff-mutants-fw_top               FAIL
    72 passed, 2 failed, 3 open and listed

in 23.9 minutes.

Failures
--------

``check-floorplan-fw_top``::

    FAIL  every register within 225 um of a spare flop (farthest 233 um, u_top_cfg.slice_wr_addr\[6\]$_DFF_PN0_)

The top's placement is timing-driven and reads the slice's timing views,
which the slice's new routes changed, so the top placed that register in
the open area east of the slices at (1430.9, 1451.5) um, 233 um from the
nearest spare flop of the band's grid. Fix in ``flow/spares.tcl``: after
the grid, a register farther than 205 um from every group gets a group of
its own region at the nearest free point of a 10 um grid. The top gained
one group at (1457.3, 1447.7) um and its farthest register is then 181 um
away; the slice adds none and its DEF and GDS came out byte for byte the
same.

``signoff-mutants-fw_top`` ended after 460 s with no report: a
``pkill -f "signoff run signoff/fw_top.toml"`` that stopped a whole
sign-off of the top on the same machine also matched CI's mutant run. This
is a fault of the run's handling, not of the design; the slice's mutant
run passed in the same trial.

Figures from its logs
---------------------

::

    PASS  3 SRAM clock pins, the longest path 37.2 um (at most 100)
    PASS  9 SRAM clock pins, the longest path 20.3 um (at most 100)
    FAIL  buffers outside the clock tree, the spares and the port buffers: 5070 (at most 3848)
    PASS  starting utilisation 61.99% ... / 61.91% ...
    slow   func    25797   1.903   2.373   2.488   0.586     2.613         0  ok
    PASS  fw_top setup/func/slow_1p08V_125C: worst slack 0.210 ns
    PASS  fw_top hold/func/fast_1p32V_m40C: worst slack 0.070 ns

The flat skew fell from 0.668 to 0.586 ns with the new top layout.
