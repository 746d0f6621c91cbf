Slice: floorplan at 62% with the gated RTL
==========================================

The slice's clock gates took out the hold multiplexers of 1,570 enable
flops (run ``gating-fw_slice-1``). The scan stage's cell area fell from
432,957 um2 to 403,911 um2, while the frozen outline still opens
702,853 um2 of rows, so the slice started at 57.5% and ``make
check-floorplan`` failed against 62% +- 2 points. The outline, pins, macro
places and port budgets stay as they are, and ``K`` stays 28.

Fix
---

The floorplan stage now closes the rows that the cells do not need at 62%,
as the top does with the rest of its strip. After the rows are cut it reads
the open area as the rows' area less hard blockages, with the two pin
access strips at half, which is how the floorplan check and the utilisation
measurement read it. The cells' area comes from the netlist with every flop
at its scan size, 403,911 um2, the same figure as the scan stage's report.
The surplus, 51,384 um2, is closed in whole rows from the north-west corner
down, between the core's west edge and the halo of ``u_act``. That gives 39
rows of 348 um under one hard placement blockage, 147.4 um deep:

::

    slice routing channel: 39 rows, 147.4 um deep; 702853 um2 open before it, 651469 um2 needed

We chose the corner from the placement of the gated RTL on the old
floorplan. The header pins lie between 194 and 375 um up the west edge,
``u_act`` has its pins on its south side, and the rule logic and the
request registers stand between the macros to the east. The placer had
already left the top third of that corner empty. The congestion map had no
gcell over capacity before or after, so it did not steer the choice. Both
checks already count a hard blockage as closed, so
``flow/check_floorplan.tcl`` and ``flow/measure_layout.py`` are unchanged.

Results
-------

The "before" column is a build of commit ``964ee45``. Its slice was built
in this worktree, and the slice and the top again from a copy of that
commit in a build folder of its own, which gave the same slice setup. The
"after" column is the floorplan of ``f2bc11b``, through ``make
LEVEL=fw_slice gds views`` and ``make LEVEL=fw_top gds``. The slice was
built twice, before and after an edit of a comment in the script, and both
builds gave the same placed database, final DEF and views (by md5), so the
top read the views of the committed script.

::

    PASS  starting utilisation 62.0% (403911 um2 of cells), target 62% +- 2 points
    starting  build/fw_slice/3_scan.odb    15086     403911          0         651545  61.99%
    final     build/fw_slice/8_final.odb   21240     470817     163592         651545  72.26%
    PASS  fw_slice setup/func/slow_1p08V_125C: worst slack 1.320 ns, u_vec_hi.u_mem -> u_rule.vector[75]$_DFF_P_
    PASS  fw_slice hold/func/fast_1p32V_m40C: worst slack 0.100 ns, hdr_data[32] -> u_hdr_rx.data_q[32]$_DFF_P_
    PASS  no unlisted negative slack, every slice port within its budget

======================================== ========================== ==========================
Figure                                   Before (``964ee45``)       After
======================================== ========================== ==========================
Rows open to cells                       702,853 um2                651,545 um2
Starting utilisation                     57.5%                      62.0%
Placed utilisation                       61.3%                      66.1%
Slice setup, slow (final)                +1.080 ns (``rst_n``)      +1.320 ns (``u_vec_hi``)
Slice hold, fast / slow                  +0.080 / +0.230 ns         +0.100 / +0.280 ns
Placement congestion                     no gcell over capacity     no gcell over capacity
Global route usage, overflow             19.42%, 0                  18.90%, 0
Edges short at the first global route    1                          4
Routed wire                              1,320,420 um               1,275,559 um
Router violations, wiring faults         0, 0                       0, 0
Core spare cells, farthest register      228, 209 um                204, 211 um
Top setup, slow (flow)                   +0.200 ns                  +0.220 ns
Flat setup slow, hold fast (func)        +0.200 / +0.077 ns         +0.217 / +0.071 ns
Header inputs, latest (budget 3.8 ns)    3.692 ns                   3.659 ns
Credit output (budget 3.4 ns)            3.210 ns                   3.202 ns
East inputs, latest (budget 3.85 ns)     2.916 ns                   3.009 ns
Request outputs, latest (3.85 ns)        1.037 ns                   1.112 ns
Flat insertion max, skew (slow)          2.419 ns, 0.487 ns         2.252 ns, 0.691 ns
======================================== ========================== ==========================

The port figures are the worst of the four positions, both modes and both
corners. Every slice port group is within its budget in all four
positions, and the scan ports are within 11 ns in shift mode. ``make
LEVEL=fw_slice check-floorplan check-slack check-route utilisation`` and
``check-floorplan-selftest`` passed, and so did ``make LEVEL=fw_top
flat-timing clock-check``.

The slice's cells now stand closer together, and the routed wire fell by
3.4%. At the tree stage the slice's flop skew is 0.089 ns against 0.144 ns
at the slow corner, with about the same mean insertion (1.503 against
1.482 ns). The worst slice path is again the vector read. Before, it ran
from ``rst_n`` into ``u_hdr_rx.beat[2]``.

Open points
-----------

- The flat skew is 0.691 ns against the 0.7 ns limit, 9 ps inside it. Both
  ends are the top's own. The earliest pin is ``u_way3_state.u_mem/A_CLK``
  at 1.561 ns, and the latest a top flop at 2.252 ns. The top was built
  again on the new slice views, and in its new tree that SRAM's tap took
  a feed 0.233 ns ahead of its target (1.673 against 1.906 ns at the tree
  stage), outside the 0.15 ns window. Before, every top tap landed within
  0.05 ns of its target. The top's flow is not changed here.
- The earlier records give the gated slice +1.170 ns (``gating-fw_slice-1``)
  and +1.210 ns (``sram-taps-1``) of setup on earlier commits. This
  worktree's build of ``964ee45`` gives +1.080 ns, on a path from
  ``rst_n``. We did not rebuild those commits.
- Not run: ``signoff``, IR drop, power, the equivalence jobs on the new
  netlist, the scan and gate-level simulations, and the top's floorplan
  check and utilisation. The new placement picture was looked at but not
  committed.
