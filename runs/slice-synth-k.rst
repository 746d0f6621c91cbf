Slice: first synthesis and the choice of K
==========================================

The slice was synthesized at the slow corner with every RTL register kept,
at the ``K`` of the RTL (30) through the flow, and at ``K`` = 16 to 36 by a
parameter override in scratch builds outside the flow, to measure the area
per step. The area with scan flops counts each flop at its scan twin's size.

======= ======== ========= ================ ======================
``K``   Cells    Flops     Area, no macros  Area with scan flops
======= ======== ========= ================ ======================
16      14,255   3,629     276,200 um2      328,900 um2
20      15,604   4,029     305,200 um2      363,700 um2
24      17,030   4,429     334,600 um2      398,900 um2
28      18,414   4,829     362,800 um2      432,900 um2
30      19,289   5,029     378,700 um2      451,800 um2
32      19,000   5,229     392,400 um2      468,300 um2
36      21,032   5,629     422,000 um2      503,700 um2
======= ======== ========= ================ ======================

Cell counts include the three macros. The flow's run at ``K`` = 30 is the
one in the table; the others come from the scratch builds. A first run at
``K`` = 32 with the whole ``rtl/`` folder read gave 19,878 cells and
608,206 um2 with macros, so the builds differ by about 3% in cells from run
to run.

Every step of ``K`` adds 100 flops and about 8,700 um2 with scan flops. The
plan's estimate was 27,000 cells and 580,000 um2 at ``K`` = 32. The measured
slice is smaller (19,000 to 19,900 cells, 468,300 um2), and no ``K`` within 8
to 36 reaches 27,000 cells, so the first rule of the plan gives 36.

The outline at 62% and aspect 1.2 then gives 7.25 mm2 at ``K`` = 32,
7.11 mm2 at 30 and 6.95 mm2 at 28 (the implementation flow notes, section
Slice outline). The largest
``K`` that fits 7 mm2 is 28.

Decision: the slice outline is fixed at the largest that the die allows,
1,405.44 x 691.74 um, and ``K`` = 28 is the value that meets 62% in it. The
RTL still has 30, so the floorplan check fails on starting utilisation
(64.3%) until ``K`` is lowered.

To confirm it, the slice at ``K`` = 28 (parameter override, scratch build)
was taken through the whole flow into the same outline. Its starting
utilisation is 61.6% (432,976 um2 of cells over 702,853 um2), within the
check's 2 points, and 64.6% after placement, with +0.71 ns of setup slack
under ideal clocks. The floorplan check passes it on utilisation.

Not done: ``K`` = 29 through the flow, and synthesis at several seeds to bound
the run-to-run spread.
