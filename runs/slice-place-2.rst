Slice: placement at K = 28
==========================

After ``K`` went to 28 in the RTL, the slice was rebuilt from synthesis
through placement in the unchanged outline, with the scan chains now
stitched by location. Timing is at the slow corner under ideal clocks, with
5% derates and 230 ps of setup uncertainty.

=================================== =================== ===================
Figure                              ``K`` = 30 (run 1)  ``K`` = 28 (run 2)
=================================== =================== ===================
Cells after synthesis               19,289              18,414
Flops                               5,029               4,829
Setup WNS, TNS                      +1.31 ns, 0 ns      +0.71 ns, 0 ns
Hold WNS (ideal clocks)             -0.63 ns            -0.61 ns
Starting utilisation                64.3%               61.6%
Placed utilisation                  67.1%               64.6%
Global route usage, overflow        18.9%, 0            19.2%, 0
Floorplan check                     fails (utilisation) passes
=================================== =================== ===================

The four chains hold 1,208, 1,208, 1,208 and 1,205 flops. The worst setup
path is now inside the parser, from ``u_parser.port_at_q[1]`` to
``u_parser.key[30]``, 42 cells deep, arriving at 6.42 ns against 7.12 ns::

   0.38    0.38 v u_parser.port_at_q[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...
   0.24    4.96 ^ _17678_/X (sg13g2_a21o_2)
   ...
           6.42   data arrival time
           0.71   slack (MET)

It is the compare of the two (address, port) pairs that orders the key, and
it meets with 0.71 ns to spare. The vector read path of run 1 moved with the
new placement and is no longer the worst.

The early sign-off run on the placed DEF passes lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL).

Hold at the SRAM data inputs (0.90 ns hold time at the slow corner) is not
checked here and waits for the clock tree. The vector macros' data outputs
still break their Liberty capacitance limit of 6.4e-14 pF.
