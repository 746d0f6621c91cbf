Clock rule: double spacing above the leaves
===========================================

Release 1.4 routes every clock net that feeds a tree buffer, an SRAM clock
tap or a clock gate at twice each layer's spacing (rule
``clock_double_space``, set in the tree stage). Release 1.3 had the tree
builder's own rule on the upper half of its levels only, 553 of the top's
2,354 clock nets and 22 of the slice's 1,904, and none below them.

First layout
------------

With the rule on all 567 nets above the leaves at the top and the clock
nets free to use every routing layer, the global route gave no clock wire to
TopMetal1, whose double-spaced wires need three of its 3.28 um tracks
between the supply straps. The trunks went round on Metal2 to Metal5 (the
net ``clknet_5_2_0_clk`` took 3.6 mm of guides, against 0.37 mm in release
1.3), and an SRAM tap's clock came up to 0.9 ns later than the tree had
priced it::

    worst slack max -1.41
    worst slack min -1.05
    Endpoint: u_way0_state.u_mem ... -1.053 slack (VIOLATED)
        0.772  clkbuf_6_3__f_clk/X
        0.898  clkbuf_7_8_0_clk/X

Repair then put 1,167 hold buffers in the route stage, and the buffers by
function rose to 6,535 (release 1.3: 5,527). The slices' credit outputs
crossed their 3.4 ns budget in flat timing, by up to 0.38 ns, since a hold
cell of 0.62 ns stood on the top's credit path.

Two trials from the same placement
----------------------------------

================================== ================ ================ =========
Trial                              After global     Final stage      Buffers by
                                   route (ns)       (ns)             function
================================== ================ ================ =========
Rule on every layer, no limit      -1.41 / -1.05    +0.16 / +0.05    6,535
TopMetal1 at single spacing        -0.47 / +0.03    +0.22 / +0.07    5,185
Rule on every layer, clock nets    -0.41 / +0.02    +0.21 / +0.06    5,212
on Metal2 to Metal5
================================== ================ ================ =========

The second trial breaks the rule on TopMetal1 (``make clock-rule`` fails
it). The third keeps the rule on every layer and tells the tree builder and
the router alike that clock nets stay on Metal2 to Metal5, so the tree is
priced on the layers that it gets. It is the flow's setting
(``clock_routing_layers`` at the top; the slice routes on Metal2 to Metal5
in any case), and its layout equals the trial's (DEF ``fc6a79fc``).

=========================== ============= =============
Figure, top                 Release 1.3   Release 1.4
=========================== ============= =============
Clock nets on a rule        553 of 2,354  562 of 2,328
Nets above the leaves ruled --            562 of 562
Mean flop insertion, slow   2.502 ns      2.685 ns
Flop skew, slow (tree)      0.139 ns      0.165 ns
Hold buffers and cells      632           379
Buffers by function         5,527         5,212
=========================== ============= =============

The slice's layout is the same with or without the layer limit (DEF
``d6c89314``): 566 of its 1,981 clock nets are above the leaves, all ruled.
The coupling share before and after and the tracks that the rule costs are
in run ``crosstalk-1``.
