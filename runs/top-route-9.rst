Top: SRAM clock taps after the deeper tree
==========================================

With the spares and the planned reset tree the top's mean clock latency
at the slow corner rose from about 2.09 to 2.30 ns, and the SRAM clock
pins, which hang on the tree net within ``clock_hang_reach`` whose driver
arrives closest to 0.35 ns before that mean, found only late nets for four
of the nine macros:

::

    u_way1_state.u_mem/A_CLK on clknet_11_4__f_clk: driver at 2.102 ns, target 1.952 ns, 235 um away
    u_way2_state.u_mem/A_CLK on clknet_10_29__f_clk: driver at 2.082 ns, target 1.952 ns, 124 um away
    u_way3_state.u_mem/A_CLK on clknet_10_9__f_clk: driver at 2.162 ns, target 1.952 ns, 69 um away

Way 1's state macro was then clocked at 2.22 ns and its read registers at
2.12 ns, and its read was the worst path at +0.085 ns (run
``top-route-8``, third layout). With a reach of 450 um every macro found a
net 0.04 to 0.06 ns ahead of its target, up to 438 um away.

================================== ============ ============
Figure, top                        Reach 250 um Reach 450 um
================================== ============ ============
Route stage, slow setup before     -0.029 ns    +0.190 ns
Cells added by route and ECO       102          0
Sign-off setup, slow               +0.085 ns    +0.191 ns
Sign-off hold, fast                +0.062 ns    +0.061 ns
Sign-off electrical, clocks        pass, --     pass, pass
================================== ============ ============

Both from the same placed database of the release 1.1 RTL, with
``signoff run --only slack,electrical`` (and ``clocks`` on the second).
The longer taps did not break the clock slew or skew checks.
