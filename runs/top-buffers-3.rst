Top: crossing buffers by setup slack
====================================

Every net between a way channel and loads more than 150 um away got a kept
``buf_8`` beside its driver, 745 at the top after run ``top-buffers-2``.
The buffer exists for the paths through those wires, so we now read the
setup slack at each net's far loads after global placement and before any
repair. A net whose far loads have more than 1.5 ns gets no buffer and is
left to repair. The flow writes each net's slack and choice to
``reports/5_place_crossings.rpt``.

========================= =====
Slack at the far loads    Nets
========================= =====
below 0                   571
0 to 1.5 ns               96
1.5 to 3 ns               43
above 3 ns                35
========================= =====

The slack before repair is low, since the wide nets are not yet buffered,
so the bar keeps the buffer on most nets. It stands above the 0.95 ns that
a net without its crossing buffer lost from placement to the routed layout
in run ``top-buffers-1``. We did not try other bars.

=============================== ============ ============
Figure, top (flow)              Before       This run
=============================== ============ ============
Counted for the bar             6,235        6,160
Crossings                       745          667
Repair                          2,644        2,700
Hold                            409          349
Setup, slow (``check-slack``)   +0.230 ns    +0.200 ns
Hold, fast (``check-slack``)    +0.050 ns    +0.070 ns
=============================== ============ ============

The 78 nets took 56 more repair buffers, so the change itself saves about
20. The hold figure moved with the layout, not with this change. The
checks (``check-route`` 0 and 0, ``check-slack``, ``check-floorplan``,
``utilisation``, ``channels``, ``flat-timing``) pass. Sign-off was not run.
