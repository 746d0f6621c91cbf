Flow parasitics against sign-off's
==================================

The flow's final setup read 123 ps below sign-off's on the release 1.0 top
(+0.055 against +0.178 ns), and the route stage repaired on the router's
own extraction scaled by 1.12 and 0.88. We timed the same layouts in the
router's timer with each set of parasitics, one corner loaded, clocks
propagated, and the slice's slow view.

================================== ============ ============ =============
Parasitics, slow corner            Release top  Trial top    Release slice
================================== ============ ============ =============
Sign-off's SPEF                    +0.178 ns    +0.152 ns    +1.276 ns
Router's extraction x 1.12         +0.055 ns                 +1.271 ns
Router's extraction x 1.07         +0.159 ns    +0.118 ns    +1.285 ns
Router's extraction x 1.065        +0.170 ns    +0.138 ns
Router's extraction x 1.06         +0.180 ns    +0.157 ns    +1.288 ns
OpenROAD's extraction x 1.12       +0.178 ns    +0.152 ns
================================== ============ ============ =============

The trial top is the release RTL with the first release 1.1 placement
(spares and reset tree), routed with the scale at 1.07. With sign-off's SPEF the router's timer
gave sign-off's own figure within 1 ps, so the gap lies in the
parasitics. Total capacitance differs by 2.7%, but on the trial's worst
path the router's file read the clock nets heavier and the data nets
lighter than sign-off's, and no single scale fits both. Routed again with
1.065, the next trial layout read 87 ps above sign-off in the flow (+0.21
against +0.123 ns), on the other side of the release's error.

Sign-off's files come from OpenROAD's extraction on the kit's rules with
the capacitance scaled by 1.12 and 0.88. That engine, run on the router's
DEF, gave the same totals as sign-off's files to four digits, in 27 s for
the top. The route, ECO and final stages now read each corner from it
(flow/extract.tcl), and the hand-off copies the final stage's files.

Routed again from the same clock tree with these files, the flow's final
setup was
+0.123 ns and sign-off's +0.1226 ns; hold +0.066 and +0.0658 ns
(``signoff run --only slack,electrical``). No scale of the router's
extraction is used any more.
