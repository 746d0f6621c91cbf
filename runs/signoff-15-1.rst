Whole sign-off of the release 1.4 layouts
=========================================

``signoff run`` of each level, the slice first, on the project build of
commit ``eeeb707``'s flow (slice DEF ``f33ca61f``, top DEF ``e5a712bd``),
in three modes.

=================== ====================== ======================
Figure              ``fw_slice``           ``fw_top``
=================== ====================== ======================
Verdict             SIGNOFF PASS, 30       SIGNOFF FAIL, 29 passed
Failed              --                     antenna, record
Setup, slow         +1.201 ns              +0.270 ns (``func`` and
                                           ``capture``), +3.503 ns
                                           (``shift``)
Hold, fast          +0.056 ns              +0.055 ns
Power, workload     12.92 mW               122.43 mW
Static drop         0.91 mV                2.17 mV
Router, DRC, LVS    0, 0, pass             0, 0, pass
Mutants             28/30, 18/20           28/30, 18/20
=================== ====================== ======================

The antenna check failed one net::

  fail nets: 1 nets break an antenna rule: net38003 on Metal4 at
  u_slice1/cfg_wr_data[42] (ratio 882.99, at most 200.00)

``net38003`` runs from ``load_slew38007`` in the spine to the
``cfg_wr_data[42]`` pins of ``u_slice0`` and ``u_slice1``, and carries
``block_diode_49`` and ``block_diode_135``. Sign-off reads a Metal4
partial ratio of 843.71 at ``u_slice1``'s pin. The flow's router, on the
same final database, reports no violation (``check_antennas``: 0 nets), so
the antenna rounds after the crosstalk passes never ran on it. Its
verbose report for the net gives ``u_slice1/cfg_wr_data[42]`` a Metal5
entry alone (partial ratio 116.72), where sign-off's gives Metal3 (39.28)
and Metal4 (843.71) too, so the router joins that pin's Metal4 piece to a
diode or to the slice's own partial metal where sign-off does not. Which
of the two was not worked out; the violation is listed in
``signoff/pending``.

The record check failed because ``runs/signoff.csv`` still held the figures
of layout ``aed53cb2`` (setup +0.568 ns, 24,328 cells); it was brought to
this run's figures (commit ``330d0e9``).

The project's own checks on the same layouts:

================================== =====================================
Check                              Result
================================== =====================================
Flat timing, flow's parasitics     setup +0.272 ns, hold +0.055 ns; slice
                                   3's credit 3.427 ns against its 3.4 ns
                                   budget (listed)
Crosstalk bound                    setup +0.061 ns slow, hold +0.026 ns
                                   fast, ``func`` and ``capture``
Flat insertion, skew, slow         2.610 ns, 0.635 ns
Coupling share, top                clock above the leaves 0.2%, leaves
                                   18.5%, reset 24.9%, scan enable 23.9%,
                                   test mode 0.1%
Buffers by function, top           5,551, and 104 for the bound apart
Router check, top                  0 violations, 0 wiring faults
================================== =====================================

The bench's ``reset_edges`` run reports the first credit 517 cycles after
``rst_n`` rises in every group and after every reset.
