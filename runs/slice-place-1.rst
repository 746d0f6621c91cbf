Slice: first placement
======================

The slice (``K`` = 30) was taken through synthesis, floorplan, scan swap,
power grid and placement in the 1,405.44 x 691.74 um outline. Clocks are
ideal, and timing is at the slow corner with 5% derates and 230 ps of setup
uncertainty, with parasitics estimated from placement.

=================================== =====================================
Figure                              Value
=================================== =====================================
Setup WNS, TNS                      +1.31 ns, 0 ns
Hold WNS (ideal clocks)             -0.63 ns
Scan flops, clock gates             5,029, 120
Cells after placement               22,608 and 3 macros
Cell area, starting and placed      451,831 um2, 471,537 um2
Utilisation, starting and placed    64.3%, 67.1% of 702,853 um2
Global route                        18.9% of Metal2 to Metal5, no overflow
Run time                            synthesis 1.4 s, layout stages 2.8 s
=================================== =====================================

The worst setup path runs from ``u_vec_hi.u_mem`` (``A_DOUT[2]``, 5.44 ns
after the clock with derate) through a buffer, an inverter and an AOI into
``u_rule.vector[66]``, three cells deep::

   5.44    5.44 ^ u_vec_hi.u_mem/A_DOUT[2] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.14    5.58 ^ rebuffer1931/X (sg13g2_buf_1)
   0.09    5.68 v _15833_/Y (sg13g2_inv_2)
   0.13    5.80 ^ _15834_/Y (sg13g2_a21oi_1)
           1.31   slack (MET)

The worst hold paths end at the vector macros' data inputs, whose hold time
at the slow corner is 0.90 ns, from the config registers 0.33 ns after the
clock. Hold is repaired after the clock tree, which is a later stage.

Failed or unchecked:

- The floorplan check fails on starting utilisation, 64.3% against 62% with
  2 points either way, because ``K`` is 30 (see ``slice-synth-k``).
- 128 vector data outputs break the macro's Liberty capacitance limit, which
  reads 6.4e-14 pF, a unit slip in the kit's view. Repair can't meet it, and
  the pins need a sign-off entry.
- Chains are not stitched, so each scan input reads its own flop.
