Top congestion: queue read select in the queue box
==================================================

Each receive queue is fenced in its box of the spine, and a fence keeps
out every cell not in its group. The queue's read select has no name of
its own after synthesis, so it was placed in the band and both entries
(2 x 146 bits) of each queue ran down the spine, some through the way
channels (run ``top-route-1``).

The floorplan now puts into each queue's group every unnamed cell whose
inputs all come from that queue's registers, or from cells already found,
and sizes the box for them. The queue cells grew from 113,545 to
135,929 um2, and the band from the floorplan shrank to 632.9 um.

=============================== ============== ==============
Figure                          top-route-1    top-route-2
=============================== ============== ==============
Setup WNS, TNS                  +0.23, 0 ns    -0.19, -1.09 ns
Hold WNS (ideal clocks)         -0.45 ns       -0.41 ns
Cell area                       686,854 um2    682,214 um2
Global route usage              41.1%          37.3%
Global route overflow           41,199         25,739
Metal2 overflow                 13,021         8,430
Metal4 overflow                 13,821         9,004
TopMetal1 overflow              11,797         7,695
Worst gcell                     531%           438% at (1901, 1714) um
Die area above 100%             22.4%          19.8%
=============================== ============== ==============

Setup now fails on six reads of the bucket macro into ``u_police.read_q``
by up to 0.19 ns, behind two max-capacitance buffers:

::

  u_bucket.u_mem/A_DOUT[50]           6.75
  max_cap12699/X (sg13g2_buf_1)       6.88
  max_cap12700/X (sg13g2_buf_8)       7.04
  rebuffer13627/X (sg13g2_buf_16)     7.26
  u_police.read_q[50] D               7.30   slack -0.19

These registers are not fenced at the bucket's pins as the ways' are. The
slack is inside the -0.38 ns that we allow at placement, but
``check-slack`` fails until it is mended or listed.

What remains over the macros at y = 1,800 um: 1,417 nets cross, of which
about 250 are way read words going south and 190 write words going north,
because the ways' stage C registers and compare still stand in the band.
Keeping them in the channels needs their unnamed logic grouped with them,
and channels and band sized for that. The picture of the placed top and
the congestion map in the flow notes are from this run.
