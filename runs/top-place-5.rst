Top: read strips, one repair round
==================================

The read registers of each macro are fenced in a strip of three rows
(11.34 um) against its pins, and the queue boxes start past the slices'
10 um halo, where run 1 lost 14% of their rows (RTL of 9c0d995).

=============================== =================== ===================
Figure                          run 2               run 5
=============================== =================== ===================
Setup WNS, TNS                  -1.20 ns, -43.6 ns  -0.51 ns, -3.6 ns
Hold WNS (ideal clocks)         -0.48 ns            -0.46 ns
Free area for the placer        778,400 um2         700,800 um2
Starting utilisation            65.7%               64.8%
=============================== =================== ===================

The SRAM reads now meet (+0.06 ns at ``u_way0.key_word_q[0]``). Repair ended
at +0.26 ns by its own reckoning, but the legalisation after it moved cells
up to 986 um, and three kinds of path failed after it:

- The reset's recovery into ``u_req_rx0.entry``, 21 buffers deep, -0.51 ns.
- ``u_slice0/scan_out[0]`` to ``scan_out[4]`` at the south edge, through
  three ``sg13g2_buf_4`` of 0.2 pF each, -0.37 ns.
- ``u_way2.c_from_newer`` into ``u_police.d_mode``, 26 cells, -0.06 ns.

Decision: a second round of repair after the first legalisation. The
floorplan check still failed on starting utilisation (64.8%), because the
band was sized without the queue boxes that reach into it.
