Top with the antenna copy of the abstract and sized slice clock leaves
======================================================================

The top was laid out again from synthesis on commit ``9fbc00c`` with two
changes in the working tree. The slice layout was unchanged (DEF
``f33ca61f``).

- The flow read the slice abstract's copy with the gate layers taken off
  (run ``antenna-lef-1``).
- After the tree, each leaf that drives a slice's clock pin alone took the
  earliest of ``buf_4``, ``buf_8`` and ``buf_16``.

Clock tree
----------

Estimated arrivals at the slow corner, from the tree stage's report:

============ ================= ====================
Pin          As built          Sized
============ ================= ====================
u_slice0/clk buf_8, 1.066 ns   buf_16, 1.065 ns
u_slice1/clk buf_4, 1.122 ns   buf_16, 1.082 ns
u_slice2/clk buf_4, 1.131 ns   buf_16, 1.090 ns
u_slice3/clk buf_4, 1.204 ns   buf_8, 1.165 ns
============ ================= ====================

Slice 3's leaf sits two single-load levels below the others, which sizing
cannot mend. The gain for slice 3 was 0.039 ns, against the 0.027 ns by
which its credit had missed the budget.

Route stage
-----------

After the first detailed route, the flow's antenna check read 209 nets,
the sign-off reading of the slice pins. One round of repair left none.
Repair on the global routes inserted 369 hold buffers for 394 ends, where
the release layout's run (``ci-trial-25``) inserted 135 for 126. The
stage ended at setup +0.211 ns and hold +0.052 ns.

ECO stage: the crosstalk passes diverged
-----------------------------------------

=========== ======== ================================ ========
Pass        Victims  Bound setup before, last round   Cells
=========== ======== ================================ ========
1           1,016    -2.271, -1.243 ns                +146
2           246      -1.167, -1.604 ns                +20
3           109      -1.358, -1.406 ns                +16
4           61       -1.326, -1.578 ns                +17
5           68       -1.761, -1.562 ns                +24
=========== ======== ================================ ========

On the same commit, the release layout converged in two passes: 864
victims, -1.729 to +0.004 ns, then 70 victims and +0.061 ns (run
``ci-trial-25``). Here the router left 19 wiring faults after pass 5. The
antenna rounds that follow read 44 nets and left 7. The final layout's
setup was -2.44 ns with normal parasitics, on::

  u_way1/c_key[40] ... u_way1/load_slew43817/X   5.784
  remap42878/X (sg13g2_and2_2)   0.470 pF  slew 1.124   7.461
  _17084_/Y (sg13g2_inv_16)      0.412 pF              9.478
  rebuffer49292/Y (sg13g2_inv_16) 0.305 pF            10.222
  ... u_flow_update.d_write[0]/D                      12.069
  slack (VIOLATED)                                    -2.441

The three nets of that chain were victims on ``signal_double_space``. Each
spans about 480 um, from y = 1,420 to 2,068 um in the band east of the
slices. They were routed 3,062, 2,347 and 2,005 um long. The repair had put
the inverter pair at the far end, so the signal crosses the span three
times. The double-spaced routes found no room in the band and went round
it.

Decision
--------

The layout is not used. Two runs each took one of the changes, to find
which one moved the passes. With the leaves alone (the copy left out), the
ECO stage's DEF after the second pass's victims had the same hash as this
run's (``f4736a4c``), so the leaves moved the passes here, and that run was
stopped. The copy alone is run ``top-antenna-2``.
