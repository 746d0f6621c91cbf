Reset, scan-enable and test-mode trees on double spacing
========================================================

At the top the reset, scan-enable and test-mode nets carried 35.8%,
41.3% and 53.4% of their capacitance as coupling, against 0.3% for the
clock nets above the leaves on their rule (``make coupling-report`` on
layout ``aed53cb2``). A glitch on any of them changes state in ``func``.
This run tried the clock's answer on them: every net of the three trees
that feeds a buffer, an inverter, the reset bypass or a slice pin, 306 of
the trees' 1,905 nets, routed at twice the layers' spacing
(``static_double_space``) from the route stage on, in a copy of the flow
beside run ``top-credit-1`` with the same netlist and placement.

================================= ================= =================
Figure                            Default rule      Static rule
                                  (top-credit-1)    (this run)
================================= ================= =================
Global route overflow, first pass 148 tracks        156 tracks
Setup after the route stage       +0.22 ns          -0.15 ns
Hold after the route stage        +0.08 ns          +0.07 ns
Final setup, normal parasitics    -8.48 ns          -0.35 ns
================================= ================= =================

Both final figures fall on the credit gates of run ``top-credit-1``
(here ``hdr2_credit``, from ``u_slice2`` through a chain of repair
buffers), so only the route stage's figures compare the rule: it cost
0.37 ns of setup before the ECO stage, whose own repair then went from
-0.148 to -0.562 ns in its first round.

The layout it gave misses setup on the credit gates, so it was not used.
The rule was tried again once the credit gates were fixed (run
``static-rule-2``).
