Bench: lookups one bit away from live flows
===========================================

The first-NAND2 broken copy of the top's paired equivalence self-test
breaks the key compare of stash slot 3, so that the slot claims a key that
differs from its own in only one part of the compare. Six gate-level runs
of the bench passed on it, because no run looked up a key close to a live
flow's (run ``equiv-top-2``, section First-NAND2 copy). The bench had no
test of a compare that ignores part of its bits.

Change
------

The stash run (``+test=stash``) now waits for the chain to settle after its
first fill, with four flows in the ways and eight in the stash, and then
looks up every key one bit away from each of the 12 live flows, over the
addresses and ports (bits 8 to 103, 1,152 keys). The lookups are TCP ACKs,
which insert nothing, so the rounds that follow see the same table. The
model checks each verdict, and the run fails if any of these keys is taken
as a hit. The RTL, the run list and the mutant draw are unchanged.

Results
-------

The RTL runs come from ``signoff run --only design,bench,coverage,mutants,gatesim``
at both levels, on the release 1.1 build of run ``release-1-1-final`` with
this bench. The gate-level runs of the broken copy use the floorplan
netlists of run ``equiv-top-2`` in the simulator, with the slices as RTL.

::

    near misses: 1152 keys one bit from a live flow, 0 taken as hits
    1792 verdicts checked in 36468 cycles: 391 hits, 234 inserts, 2 untracked, 581 state drops, 0 exceed
    BENCH PASS

=================================== ================= =================
Figure                              Before            After
=================================== ================= =================
Stash run, cycles                   33,736            36,468
Stash run, verdicts checked         640               1,792
Broken copy, stash run (gate level) passes            fails at cycle 7,049
Intact floorplan netlist            passes            passes
Bench, both levels                  15 of 15          15 of 15
Gate simulation, both levels        24 of 24          24 of 24
Coverage, top (lines, branches)     1,031 and 417     the same, 100%
Mutants, top (all, control)         27/30, 19/20      27/30, 19/20
Mutants, slice (all, control)       26/30, 17/20      26/30, 17/20
=================================== ================= =================

On the broken copy the first failures are probes one bit from the flow in
slot 3, taken as hits:

::

    BENCH FAIL cycle 7049: group 2 header 852 () kind=0 key=0a00c798c0a8e0639149d9f506 swapped=0 flags=0100 len=64 port=1

Not checked
-----------

The probes cover bits 8 to 103. The protocol byte (bits 7 to 0) is fixed
by the TCP header and is not probed. Keys one bit away from entries in
the four ways are probed only for the four flows that sit there after the
first fill. The equivalence self-test still fails on this copy, because
the checker gives no answer there. The bench change does not alter that.
