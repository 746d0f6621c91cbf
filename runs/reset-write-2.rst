Resets during slice writes on the release 1.5 layouts
=====================================================

This run took ``make reset-write`` on the layouts of the reset mend (slice
DEF ``f00a4ab6``, top DEF ``0696acdc``, run ``top-reset-3``), with the bench
of ``d31b65e``. Each corner ran eight seeds of 40 trials, as in run
``reset-write-1``: 156 falls in the cycle before E1 and 164 in the cycle
after, at both corners.

============ ====== ====== ============= ===========
Corner       Trials Faults Applied whole Not applied
============ ====== ====== ============= ===========
slow         320    0      178           142
fast         320    0      169           151
============ ====== ====== ============= ===========

Every boundary, vector row and action row of the four slices held its value
from before the trial or, at the written location, the whole write. The
simulator reported 9,969 timing-check rows at the slow corner and 4,095 at
the fast one, the flops that sample the settling decode among them, and
made no output unknown for them.

A first run with the bench of ``3335e87`` failed two trials at the slow
corner, whose writes were stored whole: that bench sampled the write's
valid at the slice's pins 0.77 ns after E1, and the valid arrives there
about 2.6 ns after the top's edge. The bench now watches for the valid's
rise up to half a cycle after E2 (``d31b65e``). Run ``reset-write-1`` was
made with the earlier bench, whose state comparison is the same.

The self-test (a boundary bit held inverted after a trial's reset, and a
log cut before its result line) failed on both inputs, as it must.

The make rule's verdict over both corners kept one shell variable for
every corner, and the fast corner's verdict set it again, so the own
checks' first ``make reset-write`` on this build passed with those two
slow seeds failed. Each corner now keeps its own status, and the self-test
judges a failing slow corner ahead of a passing fast copy (``5a3c2d2``).
The figures above come from a run of ``d31b65e``'s bench with both corners
judged one by one.
