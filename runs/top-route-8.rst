Top: first release 1.1 layouts
==============================

The first full build of the release 1.1 RTL with spares, the planned reset
tree, crossing buffers and repair on each corner's OpenROAD parasitics
failed twice before the layout that the release uses.

Scan outputs far from their first buffer
----------------------------------------

The route stage's repair went from -0.085 to -0.186 ns in its first round,
and the ECO stage to -0.582 ns:

::

    u_slice0/scan_out[0] (fw_slice)    0.25 pF  1.58 ns slew  3.78 ns
    wire24968/X (sg13g2_buf_1)                                0.44 ns
    max_cap24951 ... (eleven buf_16 in series)
    scan_out[4] (out)                                        -0.58 ns slack

The new slice's pin placement put its scan outputs at the north end of its
east edge. The spine beside them is blocked to cells outside the queue
boxes, so the first buffer stood 1.1 mm away in the band, and each round's
repair added a string of buffers that routing then made slower. Fix: each
slice scan output gets a kept ``buf_4`` just outside the slice's halo
(``block_pin_buffers``).

SRAM tie pins over their slew limit
-----------------------------------

``signoff run --only slack,electrical`` then passed setup (+0.165 ns, the
flow +0.164 ns) but failed slew on 121 to 130 SRAM pins:

::

    fail slew/func/fast_1p32V_m40C: 121 pins over; worst u_way0_state.u_mem/A_BM[31] 1.182 ns (at most 0.38)

The byte-mask and BIST pins are tied, and synthesis reaches them through
buffers from one tie cell. Crossing buffers had been put on those constant
nets and kept, so repair could no longer split the tie at each pin (1,837
ties added in release 1.0, 833 here) and drove the pins from the band.
Fix: nets whose driver traces back through buffers to a tie cell get no
crossing buffer.

==================================== ============ ============ ============
Figure, top                          First        Second       Third
==================================== ============ ============ ============
Route stage repair, slow setup       -0.186 ns    +0.164 ns    +0.084 ns
Sign-off setup, slow                 --           +0.165 ns    +0.085 ns
Sign-off electrical                  --           fail (slew)  pass
==================================== ============ ============ ============

The third layout's setup is lower than the second's because tie splitting
and its buffers changed the placement. Its worst path is now an SRAM read,
``u_way1_state.u_mem/A_DOUT[3]`` to ``u_way1/state_word_q[3]``, which no
wire repair changes.
