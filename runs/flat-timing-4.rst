Flat timing with port buffers and the credit registers in the spine
====================================================================

The first flat run of the layout with port rows (flow's per-corner
parasitics) failed seven items:

::

    fw_top setup/func/slow_1p08V_125C: 1 endpoints, worst -0.021 ns at hdr3_credit
    slow func u_slice0 hdr in: OVER       3.666 ns against 3.660
    slow func u_slice3 hdr in: OVER       3.702 ns against 3.660
    slow func u_slice3 hdr out: OVER      3.442 ns against 3.080
    (and the same three in shift mode)

The header inputs now pass a port buffer at the top, so the 0.2 ns that
the slice left for the top's wire and reference flop was short by up to
42 ps. The credit output goes from the slice's west pin to its register in
the spine, round the slice, and the top's part took up to 3.44 ns. The
slice's own part is short (about 1.4 ns from its clock at the slow corner),
so the split of the period moved: the slice now takes the header inputs at
3.8 ns and leaves the top 4.6 ns on ``hdr_credit`` (commit ``6e47fab``).
The block's own budgets, 3.46 ns in and 3.08 ns out at the top's ports, are
unchanged.

After the slice and the top were laid out again:

=================================== ============= =============
Figure                              before        after
=================================== ============= =============
Setup, func, slow                   -0.021 ns     +0.143 ns
Hold, func, fast                    +0.067 ns     +0.067 ns
Header inputs, worst position       3.702 / 3.66  3.667 / 3.80
Credit output, worst position       3.442 / 3.08  within 4.6
Clock insertion, skew (slow)        within        within
=================================== ============= =============

Every slice port group is within its budget in all four positions, in both
modes and at both corners. This run read the flow's parasitics. The run on
sign-off's parasitics follows the sign-off runs.
