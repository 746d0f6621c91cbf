Release 1.3: power breakdown beside release 1.2's
=================================================

``make power-breakdown`` on the gated design's sign-off runs of commit
``78708fd`` (run ``signoff-13-2``: slice 12.351 mW, top assembled
119.939 mW), with the same activity and corner as release 1.2's breakdown
(run ``power-1-2``): the typical corner and the ``+test=workload``
annotation. Both totals equal sign-off's ``power_mw``. Figures in mW.

========================================== =========== =========== =========== ===========
Category                                   Slice 1.2   Slice 1.3   Top 1.2     Top 1.3
========================================== =========== =========== =========== ===========
SRAMs                                      3.241       3.241       32.411      32.416
Clock: tree buffers and inverters          5.757       3.178       14.699      10.238
Clock: clock gates                         0.218       0.285       0           0.290
Clock: flops' clock pins                   10.890      3.618       31.705      13.670
Registers (rest of the flops)              0.692       1.208       5.350       6.676
Buffers: repair                            0.551       0.347       3.900       2.009
Buffers: crossings                         0           0           2.062       1.156
Buffers: hold, ports, macro pins           0.163       0.154       0.701       0.689
Other logic                                0.457       0.313       4.581       3.376
Leakage, all cells                         0.007       0.006       0.014       0.013
Four slices, at the slice's own run        --          --          87.899      49.403
Total                                      21.975      12.351      183.324     119.939
========================================== =========== =========== =========== ===========

The clock gates took the flops' clock pins from 75.3 mW to 28.1 mW over
the whole block (four slices and the top) and the clock trees from 37.7 to
23.0 mW, for 1.4 mW of the gates themselves. The registers' own power rose
(8.1 to 11.5 mW over the block), since the gated groups' data now
moves at the gate's edge instead of behind a hold multiplexer. The SRAMs
are unchanged, at 45.4 mW: their selects are active only in cycles with an
operation already, at the ways' read-and-write rate (``A_MEN`` high 50 to
88% of the time in release 1.2's activity), so no recovery was planned
there. The buffers outside the clock tree fell from 9.5 to 5.9 mW.

The registers that still hold most of the time: at the top 178 registers
(2,307 bits) change in fewer than 5% of the cycles and draw 6.882 mW, and
in each slice 263 registers (3,070 bits) draw 2.766 mW. Most of them are
the gated groups themselves, whose remaining power is their share of the
gate's edges.

Not measured here: the breakdown on the layout of ``ee81a9a``, whose top
sign-off was still running at the time of this record.
