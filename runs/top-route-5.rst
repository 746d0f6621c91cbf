Top: TopMetal1 on its real pitch
================================

After the fixes of run ``top-signoff-1``, two top layouts in a row ended
with router violations after repair on extracted wires: 415 with 15 wiring
faults, then 160 with 15 faults, 320 of the markers on TopMetal1. The
platform's tracks put TopMetal1 2.28 um apart, while its width and spacing
are 1.64 um each, so the router joined neighbouring tracks with same-net
jogs 0.64 um apart (TM1.b) and could not clear them once repair had routed
nets again. Patching the six corners of the first layout had worked, but
with 76 corners the patches left 160 violations.

TopMetal1's tracks are now 3.28 um apart. A further round of antenna repair
and detailed routing after repair on extracted wires also went, since it
took the route from 204 to 377 and then 458 violations.

=============================== =============== =============== ===========
Figure                          top-route-4     second try      this run
=============================== =============== =============== ===========
Router violations               6               160             0
Wiring faults                   0               15              0
Setup, slow (flow extraction)   +0.01 ns        +0.15 ns        +0.15 ns
Hold, fast                      +0.09 ns        +0.07 ns        +0.06 ns
=============================== =============== =============== ===========

Both levels ran from synthesis to GDS in 3.7 minutes on eight threads. The
header ports are again wired straight to the slices' pins (see the pending
list).
