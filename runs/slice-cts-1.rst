Slice: first clock tree
=======================

The new ``cts`` stage ran on the placement of run ``slice-place-3`` (the
same scripts, placed again at +1.21 ns). The tree takes leaves of at most six
flops within 60 um, buffers of ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and a
skew bound of 0.2 ns. The three SRAM clock pins are taken off the net before
the tree is built and hung after it on the tree net, within 250 um, whose
driver arrives closest to 0.1 ns before the flops' mean. The SDC is then
read again with the tree built, and setup, hold (0.1 ns margin, both
corners loaded) and electrical repair run in two rounds around the
legalisation.

::

  [INFO CTS-0901]  Latency 1236.8 - 1337.6 ps, skew 100.8 ps, largest slew at a register 74.3 ps
  u_act.u_mem/A_CLK on clknet_7_8__f_clk: driver at 1.109 ns, target 1.182 ns, 236 um away
  u_vec_hi.u_mem/A_CLK on clknet_7_29__f_clk: driver at 1.084 ns, target 1.182 ns, 238 um away
  u_vec_lo.u_mem/A_CLK on clknet_7_26__f_clk: driver at 1.094 ns, target 1.182 ns, 185 um away

Latency is the mean of the early and late arrival at each clock pin, from
``reports/6_cts_clock.rpt``.

=============================== =================== ===================
Figure                          slow corner         fast corner
=============================== =================== ===================
Flops, latency                  1.242 to 1.395 ns   0.554 to 0.656 ns
Flops, mean latency             1.289 ns            0.592 ns
SRAM clock pins                 1.156 to 1.183 ns   0.524 to 0.542 ns
Skew, flops and SRAMs           0.239 ns            0.132 ns
Setup WNS, TNS                  +1.26 ns, 0 ns      not reported
Hold WNS                        +0.23 ns            +0.10 ns
=============================== =================== ===================

=============================== =================== ===================
Figure                          ``slice-place-3``   this run
=============================== =================== ===================
Setup WNS                       +1.21 ns            +1.26 ns
Hold WNS                        -0.66 ns (ideal)    +0.10 ns (fast)
Cell area                       454,745 um2         485,447 um2
=============================== =================== ===================

Hold repair added 141 buffers, nearly all on the SRAM data inputs, whose
hold time is 0.90 ns at the slow corner. The worst hold at the fast corner
is the margin itself, on ``cfg_wr_*`` and ``hdr_data`` inputs and the SRAM
data inputs. The electrical report lists only the SRAM data outputs' 128
capacitance limits, as at placement.

The timing views of the clocked slice (``make cts-views``) carry the tree:
``max_clock_tree_path`` on ``clk`` is 1.27 to 1.82 ns at the slow corner
and 0.62 to 0.89 ns at the fast one, against 0 in the views of the placed
slice. The top's tree stage reads these.

Not run: the typical corner's reports, routing, extraction and sign-off.
