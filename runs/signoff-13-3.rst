Whole sign-off runs of release 1.3's layouts
============================================

Whole runs of ``signoff run`` on the project's build, one at a time, each
with ``--record`` so that the record holds release 1.3's figures. The
layouts changed between runs as the runs found faults; each section names
the commit whose layout it judged.

The DRC item of the last run before (``signoff-13-2``)
-------------------------------------------------------

That run of the top checked inside the slice, since no slice run had
judged the slice's GDS as then written, and found 9,216 ``metal1_pin``
off-grid markers at e.g. (1414.489, 2788.0) um in slice 0. Read in the
slice's GDS with KLayout's Python module, every off-grid ``Metal1`` pin
shape lies in ``RM_IHPSG13_1P_BLDRV``, a cell of the kit's SRAM (576 shapes
in each slice; 256 in the kit's own SRAM GDS, at x = 0.601 um in the cell,
and more once the SRAM is mirrored). Sign-off takes the kit's SRAM as a
black box at each level, so the markers appear only while the top must
enter a slice that no run has judged. Once the slice's run had passed on
the same GDS, the top's DRC passed (below). GDS files are now written
without timestamps, so that a block written again from an unchanged DEF
stays the file that its run judged (two writes of the slice: same md5).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Run
     - Layout
     - Result
     - Cause and fix
   * - slice, 11.1 min
     - ``ee81a9a``
     - SIGNOFF PASS, 29 passed
     - the layout then changed for the spares
   * - slice
     - ``0aab270``
     - ``antenna`` failed: 19 nets, e.g. ``test_mode`` on Metal5 at ``_20513_/A`` (ratio 271.42, at most 200), ``net2236`` on Metal3 (414.90); run stopped
     - the spare outputs kept free changed the detailed routes; antenna repair on the detailed wires (run ``spare-access-1``)
   * - slice, 10.2 min
     - ``356945e``
     - SIGNOFF PASS, 29 passed
     - --
   * - top
     - ``356945e``
     - ``electrical`` failed: ``capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap51945/X 313.4 fF (at most 300)``; run stopped before DRC
     - the repair rounds stop once the setup and hold margins are met, and the route stage's last detailed route left a ``buf_1`` driving 503 um to one flop; the ECO stage now repairs any cell pin over its limit on the extracted wires (``aaa428c``): 0 pins over after one round
   * - slice, 10.9 min
     - ``607f8a8``
     - SIGNOFF PASS, 29 passed, recorded
     - slice DEF unchanged since ``356945e`` (md5 ``f64522bf``), GDS ``92357b53``
   * - top, 17.6 min
     - ``8522672``
     - SIGNOFF PASS, 30 passed, recorded
     - with the spare coverage fix of run ``ci-trial-16`` (slice unchanged)

The top's last run passed ``levels`` (the slice's run on the same GDS and
RTL), ``drc`` (1,051 s), ``lvs``, ``antenna``, ``electrical`` (19 of 19),
``slack`` (45 of 45) and ``goals`` (7 of 7).

Figures
-------

=============================== ==================== ====================
Figure                          ``fw_slice``         ``fw_top``
=============================== ==================== ====================
Setup, slow, func               +1.112 ns            +0.206 ns
Hold, fast, func                +0.060 ns            +0.065 ns
Power, typical, workload        12.351 mW            119.975 mW assembled
Static drop                     0.643 mV             1.510 mV
Cell area                       468,806 um2          718,043 um2
Synthesized cells               15,086               24,318
Clock latency, skew (own        1.392 ns, 0.164 ns   2.428 ns, 0.198 ns
registers, sign-off's)
Mutants, all and control        27/30, 18/20         28/30, 18/20
Lines, branches                 100%, 100%           100%, 100%
Lookup rate, latency            --                   2.0 cycles, 23 cycles
=============================== ==================== ====================

Against release 1.2's record (``eco1-1``): top power 183.32 to
119.98 mW, slice 21.94 to 12.35 mW; top setup +0.191 to +0.206 ns, slice
+1.143 to +1.112 ns; top cell area 772,352 to 718,043 um2, slice 492,481
to 468,806 um2.

Not run here: ``--release`` (it runs on the build of a clean checkout, run
``release-1-3``).
