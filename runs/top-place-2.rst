Top: setup repair alone
=======================

Run ``top-place-1`` with ``repair_timing -setup`` added to the placement
stage, and no other change (RTL of 9c0d995, in a build folder of its own).

=============================== =================== ===================
Figure                          run 1               run 2
=============================== =================== ===================
Setup WNS, TNS                  -1.84 ns, -211.8 ns -1.20 ns, -43.6 ns
Hold WNS (ideal clocks)         -0.48 ns            -0.48 ns
Placed utilisation              74.8%               72.8%
=============================== =================== ===================

Repair removed 1,619 buffers, inserted 704 and resized 3,945 cells, and then
stopped, because it took the target to be out of reach. The worst paths were
now SRAM reads::

   6.75    6.75 ^ u_way0_state.u_mem/A_DOUT[36] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.90    7.65 ^ rebuffer2664/X (sg13g2_buf_1)          0.20 pF, 1.23 ns slew
   0.65    8.30 ^ rebuffer2665/X (sg13g2_buf_1)
                  u_way0.state_word_q[36]/D               -1.20 ns

The capture register stood 1,165 um from the macro pin, in the centre band.
The placer spread the read registers of ways 0 and 1 between their channels
and the band, and put police registers (``u_police.p2_product_low``) in way
0's channel, since the band was full. The SRAM's clock-to-output at the slow
corner leaves about 0.35 ns for wire and setup, so the read registers must
stand at the pins. This decided the read strips of run 4 and 5.
