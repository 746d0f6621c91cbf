Top: port rows west of the slices
=================================

Sign-off listed 321 ports without a buffer (run ``top-signoff-3``). They
were the 320 header ports, wired straight to the slices, and ``rst_n``. The 10 um
west margin had no rows, since the slices' 10 um halo covered it. Each step
below was tried on a copy of the top from the floorplan to placement or to
the final stage.

- Slices at x = 30 um, spine 160 um: the centre band needed 8.5 um more
  height than lies between the ways. The band spans the spine and the
  column, so every micron of margin costs it width. At x = 20 um it still
  needed 1.8 um. The slices went to x = 14 um (spine 176 um), and rows were
  laid again from the core's edge to 1 um from the slices, since the halo
  left only slivers there. The band then fits with 2.1 um to spare.
- pdngen removed the new rows as slivers, because only the VSS strap of the
  first TopMetal1 pair landed on them. The straps now stand in pairs 1.8 um
  apart, and the first pair lands on the rows.
- The rows hold one buffer per header pin, in a group that nothing else
  joins. Detailed placement then failed on a 12 um repair buffer that
  joined that group, so new cells no longer join it.
- The credit registers went to the spine, 1.4 mm from the slices' credit
  pins, and placement read -1.31 ns on ``u_slice0/hdr_credit`` to
  ``credit_q[0]``, which drove 0.46 pF. Each slice's credit output now gets
  a buffer in the port rows beside its pin, and the credit registers stand
  in the open row nearest their port, as the reset synchroniser does. A
  flop (16.8 um) does not fit the 10 um rows, so that row is in the spine.
- Buffering an output port's whole net put the scan-out port's buffer,
  at the south pin, between ``u_way0/key_word_q[63]`` and its compare logic
  (-0.93 ns at placement). An output's buffer now drives the port alone.
- A longest wire of 600 um for electrical repair (run ``top-route-7``)
  made the final slack -1.54 ns and was taken out again.

On the RTL of commit ``e4feb6b`` the whole top then ran to its final stage
(run ``top-slack-2``):

=================================== ================ =================
Figure                              top-signoff-3    this layout
=================================== ================ =================
Ports without a buffer (sign-off)   321              0
Setup, slow, sign-off               -0.905 ns        +0.200 ns
Hold, fast, sign-off                +0.063 ns        +0.061 ns
Starting utilisation (own check)    60.4%            60.8%
=================================== ================ =================

The floorplan check counts the port rows and their buffers apart from the
logic's utilisation and the macro keep-outs, since they hold port buffers
alone.
