Top: delay cells at the SRAM inputs
===================================

The worst path of run ``top-signoff-3`` ended behind a 0.67 ns delay cell
(``sg13g2_dlygate4sd3_1``) on ``u_bucket``'s address, which the tree stage
had put under every SRAM input that missed hold. The stage now chooses the
shortest of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` that meets the
0.1 ns hold margin at the fast corner, and puts none on a pin with less than
1 ns of setup slack at the slow corner, which hold repair then pads on its
short paths alone. At the tree stage five bucket address bits were left to
hold repair (setup slack 0.73 to 0.89 ns).

Final layout of run ``top-signoff-4`` (``reports/8_final_macro_hold.rpt``):

================================= =======
Delay cells at SRAM inputs        572
- ``A_DIN``                       478
- ``A_ADDR``                      39
- ``A_BM``                        11
- ``A_WEN``                       2
- ahead of another hold cell      42
``sd1_1`` / ``sd2_1`` / ``sd3_1`` 140 / 68 / 364
================================= =======

The data inputs take the long cells, with 4.8 to 6.6 ns of setup slack. On
``u_bucket``'s address five bits carry an ``sd1_1`` or ``sd2_1`` of 0.26
to 0.40 ns, with 0.66 to 0.93 ns of setup slack left. The least setup slack
at any pin behind a delay cell is 0.556 ns, so none of them is on a path
that limits the top. The SRAM clocks still lead by 0.35 ns. No smaller lead
was tried for the bucket macro, since its address no longer binds.
