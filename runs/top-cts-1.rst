Top: first clock tree
=====================

The ``cts`` stage ran on the placement of run ``top-route-3`` (placed again,
+0.17 ns), with the slice's timing views from run ``slice-cts-1``. The tree
settings are the slice's: leaves of at most six flops within 60 um,
``sg13g2_buf_4`` to ``sg13g2_buf_16``, a skew bound of 0.2 ns, and the nine
SRAM clock pins hung on the register tree 0.1 ns ahead of the flops' mean.

Slice clock pins
----------------

The four slices stay sinks of the tree. Their views give the insertion of
the slice's own tree (``max_clock_tree_path``), and the tree builder taps
each clock pin that much ahead of the top's flops. The flat latency of a
slice, its pin's latency plus the slice's mean flop latency (1.289 ns slow,
0.592 ns fast), then lies on the top's flops. We chose this over a trunk of
our own, because the views carry the insertion in their arcs as well, so
the boundary paths are timed against the slice's real flop clock.

=========== =============== =============== ==================
Pin         Flat, slow      Flat, fast      Top flops' mean
=========== =============== =============== ==================
u_slice0    2.041 ns        0.983 ns        2.131 / 1.025 ns
u_slice1    2.062 ns        0.978 ns
u_slice2    2.074 ns        0.979 ns
u_slice3    2.065 ns        1.012 ns
=========== =============== =============== ==================

Fences
------

On the first try the tree builder put the leaves of the way channels in the
band, about 1,070 um from their flops, since the fenced regions bar every
cell that is not in their group. The nearest clock buffer to
``u_way0_key``'s clock pin was 1,073 um away, and no SRAM of a way could be
hung. The stage now lifts the regions while the tree is built, puts them
back, and adds each new buffer to the region that it stands in. After that
the legalisation moved no cell more than 69 um.

The first try also repaired setup once and then legalised, and buffers that
repair had put in closed area moved up to 2,286 um, down to -9.09 ns. The
stage now repairs in two rounds around a legalisation, as placement does.

Results
-------

=============================== =================== ===================
Figure                          slow corner         fast corner
=============================== =================== ===================
Flops, latency                  2.106 to 2.241 ns   0.993 to 1.080 ns
SRAM clock pins                 1.991 to 2.030 ns   0.968 to 0.996 ns
Skew, flops and macros (flat)   0.250 ns            0.112 ns
Setup WNS on ``clk``            +0.10 ns            not reported
Hold WNS                        +0.18 ns            +0.09 ns
=============================== =================== ===================

=============================== =================== ===================
Figure                          ``top-route-3``     this run
=============================== =================== ===================
Setup WNS on ``clk``            +0.17 ns            +0.10 ns
Reset from ``rst_n``            +1.19 ns            -3.69 ns
Hold WNS                        -0.48 ns (ideal)    +0.09 ns (fast)
Cell area                       691,874 um2         739,308 um2
=============================== =================== ===================

Insertion is at most 2.24 ns and skew at most 0.25 ns, within the 5.1 ns
and 0.7 ns that the architecture allows. Hold repair added 1,173 buffers.
The worst hold at the fast corner, +0.09 ns, is on ``hdr3_data`` into
``u_slice3``, whose nets from the ports are kept as they are.

Unmet and unchecked
-------------------

- The reset paths from ``rst_n`` fail by 3.69 ns (recovery at
  ``u_reset_sync``) and 3.55 ns (the 7 ns bound). Once the tree is built,
  the port's input delay counts from the reference flop, 2.29 ns, which
  ``-ignore_clock_latency`` does not take off. The path itself is a chain
  of about 70 single-load buffers from the south edge (6.3 ns at placement,
  8.2 ns here), and the electrical repair of this stage lengthened it. Both
  the constraint and the chain must be mended, and neither was changed
  here.
- The electrical repair after hold repair took the slew misses at the way
  SRAMs' data inputs from 46 to 4 (worst 0.46 ns against 0.38 ns, at
  ``u_way0_key.u_mem/A_DIN[0]``), which remain.
- The SRAM data outputs' 578 capacitance limits stand, as at placement.
- The flat figures add the slice's mean insertion to its pin. They do not
  add the spread inside the slice (0.152 ns slow), which sign-off's flat
  timing will see.
- Not run: routing, extraction, sign-off, equivalence after the tree, and
  ``check-floorplan`` on the clocked database.
