Late cells pulled at 100 um, grouped cells freed
================================================

This run took the top's ECO and final stages again on the route stage of
run ``top-reset-1``, at 8 threads, with the flow of ``325ba82``: before each
crosstalk pass routes its victims again, a logic cell on a path that misses
the bound moves to the median of its nets' other pins where that saves more
than 100 um. A grouped cell may leave its group when none of its nets'
other cells is in that group, and no cell moves into another group's
fenced region. A first start of this run stopped at once on a misspelt
method name of the group, and nothing of it was kept.

From ``7_eco.rpt``::

  crosstalk pass 1: 892 victim nets over 30.0 um on signal_double_space
  crosstalk pass 1: 7 of 2851 cells on late paths moved, 1808 um shorter before legalising
  before   setup -1.879 ns (TNS -166.024), hold 0.007 ns, 33680 cells
  round 1  setup -0.814 ns (TNS -14.926), hold 0.011 ns, 33782 cells (+102)
  round 2  setup -0.445 ns (TNS -8.705), hold 0.035 ns, 33793 cells (+11)
  round 3  setup -0.164 ns (TNS -1.763), hold 0.036 ns, 33794 cells (+1)
  ...
  crosstalk pass 5: 36 victim nets over 30.0 um on signal_double_space
  round 2  setup 0.051 ns (TNS 0.000), hold 0.032 ns, 33834 cells (+3)
  leaves: crosstalk bound setup 0.049 ns (TNS 0.000), hold 0.031 ns
  crosstalk bound: 154 cells added

The merge gate ``remap47179`` (``and3_2``, 832 um shorter) left the group of
way 1's state macro and was legalised in the band at y = 1,391 um, so the
repair could go past it. The first round took setup from -1.879 to
-0.814 ns, where the runs before it gained at most 0.43 ns. The bound was
met in the fifth and last pass, with 0.001 ns to spare over the stage's
margin of 0.05 ns before the leaves were sized.

Result
------

Slice DEF ``f00a4ab6``, top DEF ``0696acdc``. A fresh clone's CI build made
the same slice DEF, slice views, top netlist and route stage, byte for byte.

===================================== =================== ===================
Check (own, on this build)            Release 1.4         This run
===================================== =================== ===================
Flow's final stage, setup / hold      +0.27 / +0.06 ns    +0.46 / +0.04 ns
Flat setup, slow / hold, fast         +0.272 / +0.056 ns  +0.463 / +0.035 ns
Crosstalk bound, setup / hold         +0.061 / +0.026 ns  +0.049 / +0.019 ns
Flat insertion / skew, slow           2.621 / 0.642 ns    2.527 / 0.649 ns
Header inputs / credit, latest        3.732 / 3.323 ns    3.714 / 3.324 ns
Buffers by function (bound apart)     5,551 (104)         4,947 (154)
SRAM clock wire, top / slice          20.1 / 37.2 um      22.3 / 41.2 um
===================================== =================== ===================

One budget misses. ``u_slice2``'s request outputs leave the top's capture
0.005 ns short of the slice's minimum output budget at the slow corner
(``make flat-timing``)::

  slow_1p08V_125C  func   u_slice2  east out  145/147   1.390   3.850  -0.005  EARLY    req_valid

The ECO stage sized that slice's clock leaf from ``buf_8`` to ``buf_16``
for 0.008 ns of earlier clock (0.837 to 0.829 ns), which the slice's
outputs lose as early margin. The leaves of all four slices now stand at
0.83 to 0.88 ns, where release 1.4's stood at 0.95 to 1.07 ns, and every
credit output is within its 3.4 ns. A leaf step that keeps the as-built
cell for a gain this small needs another ECO stage run, about an hour, and
was not made. The miss is listed in ``signoff/pending``.

Own checks
----------

The own checks of ``make signoff`` ran on this build in three batches
(the slice's, the top's that need no sign-off files, then the rest after
run ``signoff-16-1``), rather than in one ``make signoff`` from a clean
checkout: 51 passed, 0 failed, and 4 stayed open and listed
(``flat-timing``, ``flat-timing-signoff``, ``buffer-count-fw_top``,
``tb-patches``). ``model-check`` was stopped once when it remade the slice's
views, whose script's date had moved, and passed when run again. Figures
not given above: the static drop in test, worst 1.97 mV (capture, VSS);
the scan enable timed as data, setup +3.910 ns slow and hold +0.370 ns
fast; the assembled static drop 1.17 mV on VDD and 1.49 mV on VSS; the
timing models, 0 figures out of tolerance.
