Both levels: planned SRAM clock taps
====================================

Each SRAM clock pin used to be hung on the tree net whose driver, within
250 um in the slice and 450 um at the top, arrived closest to its target.
On the layouts of ``3da0ca2`` the routed wire from that driver to the pin
ran 74 to 250 um in the slice and 126 to 420 um at the top, and the flat
clock check found its worst clock slew at a hung pin:

::

    slow   func   40724 pins of the tree, worst slew 0.209 ns at u_way1_state.u_mem/A_CLK

Each SRAM clock pin now gets a tap of its own, an ``sg13g2_buf_4`` placed
in the first rows past the halo beside the pin. The tap is fed from the
nearest tree net within reach (250 um in the slice, 300 um at the top) that
lands the pin no more than 0.15 ns before the flops' mean latency less the
lead (0.1 ns in the slice, 0.35 ns at the top). A first try chose the feed
from an estimate alone, and a pin landed 0.09 ns after its target, because
the wire along a loaded tree net is slower than 0.2 ps a micron. Up to six
feeds that the estimate puts near the target are now tried on the
placement's parasitics, nearest first. A tap that still lands late becomes
an ``sg13g2_buf_8``. The tap's net is a clock net with its feed's routing
rule, and the tap is kept through repair.

::

    u_way0_key.u_mem     clock_tap12282 sg13g2_buf_4  on clknet_7_6_0_clk       driver 1.505 ns, 130 um, tap 0.165 ns, pin 1.702 ns, target 1.736 ns
    u_way1_state.u_mem   clock_tap12285 sg13g2_buf_8  on clknet_7_4_0_clk       driver 1.511 ns, 128 um, tap 0.169 ns, pin 1.759 ns, target 1.736 ns, late
    u_vec_hi.u_mem       clock_tap6575  sg13g2_buf_4  on clknet_5_6_0_clk       driver 0.979 ns,  93 um, tap 0.162 ns, pin 1.151 ns, target 1.272 ns

Both levels were built with ``make LEVEL=fw_slice gds views`` and ``make
LEVEL=fw_top gds`` at 8 threads, once more from the committed scripts with
byte-identical DEFs. The routed wire is the path along the net's routed
segments from the tap's output pin to the SRAM's clock pin, measured in the
final DEF by a script kept outside the repository.

================== =========== =========== ================== =========== ===========
SRAM, top          Before (um) After (um)  SRAM, slice        Before (um) After (um)
================== =========== =========== ================== =========== ===========
``u_bucket``       420         17          ``u_act``          75          32
``u_way0_key``     240         18          ``u_vec_hi``       250         39
``u_way0_state``   126         21          ``u_vec_lo``       184         30
``u_way1_key``     158         20
``u_way1_state``   317         21
``u_way2_key``     315         20
``u_way2_state``   294         17
``u_way3_key``     246         15
``u_way3_state``   154         17
================== =========== =========== ================== =========== ===========

========================================= ====================== ======================
Figure                                    Before (``3da0ca2``)   After
========================================= ====================== ======================
Top SRAM clock, slow (flops' mean)        1.743 to 1.790 (2.125) 1.712 to 1.764 (2.096)
Top SRAM clock, fast (flops' mean)        0.787 to 0.840 (0.961) 0.779 to 0.853 (0.954)
Slice SRAM clock, slow (flops' mean)      1.248 to 1.282 (1.374) 1.153 to 1.185 (1.374)
Slice SRAM clock, fast (flops' mean)      0.546 to 0.572 (0.612) 0.505 to 0.526 (0.612)
Flat insertion max and skew, slow         2.169, 0.559 ns        2.127, 0.483 ns
Flat insertion max and skew, fast         0.907, 0.224 ns        0.910, 0.220 ns
Flat worst clock slew, slow               0.209 ns (SRAM pin)    0.158 ns (slice leaf)
Top setup, slow (flow)                    +0.140 ns              +0.280 ns
Top hold, fast (flow)                     +0.070 ns              +0.080 ns
Slice setup, slow (flow)                  +1.170 ns              +1.210 ns
Slice hold, fast (flow)                   +0.070 ns              +0.060 ns
Flat setup, slow; hold, fast              +0.136, +0.066 ns      +0.277, +0.064 ns
Worst SRAM read at the top, slow          +0.359 ns              +0.461 ns
Worst SRAM input setup at the top, slow   +0.562 ns              +0.277 ns
Taps (top, each slice)                    0, 0                   9 (3 ``buf_8``), 3
Kept delay cells at SRAM inputs           603, 145               563, 129
Cells added by the route stage, top       14                     23
========================================= ====================== ======================

SRAM clock figures are the mean of early and late arrival in ns, from
``reports/6_cts_clock.rpt``. Flat figures come from ``make LEVEL=fw_top
clock-check`` and ``flat-timing`` (before on a rebuild of ``3da0ca2`` from
an archive of it), and both pass. ``check-slack``, ``check-route`` and
``check-floorplan`` pass at both levels. The final electrical reports list
only the SRAM data outputs' capacitance, as before (128 and 575 pins).
``signoff run --only slack,electrical,clocks`` passed at both levels, with
setup +0.2818 ns and hold +0.0758 ns at the top and +1.2137 and +0.0637 ns
in the slice, and 49.2 ps of clock slew at the top.

The new slice changes the top's floorplan through its abstract, so the top's
figures above mix two changes. To separate them, the top alone was rebuilt
from the clock tree stage on the placement of ``3da0ca2`` with the new
scripts. All nine taps landed in the window (1.717 to 1.754 ns, target
1.758 ns), with 15 to 21 um of routed wire. Setup was +0.280 ns, fast hold
+0.080 ns, and the route stage added no cell. The worst SRAM read went from
+0.359 to +0.396 ns and the worst SRAM input setup from +0.562 to
+0.554 ns. In
the committed layout the worst path is now ``u_init.busy`` to
``u_way0_state``'s inputs at +0.280 ns, which had +1.06 ns before. The
SRAM's clock moved only 0.04 ns earlier, so the loss comes from the new
placement, not from the tap.

Open and unchecked:

- In the slice the SRAMs lead the flops' mean by 0.19 to 0.22 ns, not
  0.1 ns. The tree's levels there are about 0.2 ns apart and a tap takes
  about 0.16 ns, so the level that lands late was refused. Slice setup
  gained 0.04 ns and fast hold lost 0.01 ns.
- At the top way 1's two SRAMs land after their target (1.745 and
  1.759 ns against 1.736 ns at the tree stage), 0.33 ns ahead of the
  flops' mean. Their feed net also carries the bucket's tap.
- The slice has 336 more cells after the final stage (24,599), mostly
  ``buf_1`` from setup repair at the tree stage, for 1,030 um2 more area.
  The cause was not traced.
- The full sign-off run, DRC, LVS and antenna checks were not run. The wire
  measure is not part of the flow.
