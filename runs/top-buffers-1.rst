Top: repair buffers at their cause
==================================

Release 1.3 asks for at most half of release 1.2's buffers at the top,
outside the clock tree, the spares and the port buffers, counted by
function on the final netlist with the typical Liberty (buffers, delay
cells, and inverter pairs in which one inverter drives only the other).
Release 1.2's ECO'd top holds 7,633 such cells, and a build of this
commit's RTL with the flow as it stood holds 8,275 at +0.136 ns of setup.
The count was made with a script outside the repository, and it found no
inverter pairs in any of the layouts below.

Cause
-----

The worst path of the old layout (``u_top_cfg.odd`` to ``u_way1/c_key[10]``,
+0.14 ns) runs through a ``rebuffer`` ``buf_1``, a kept crossing ``buf_8``
and six repair inverters. The buffers come in layers, each stage
buffering what the one before had buffered:

- Timing-driven global placement dropped synthesis's 1,938 buffers and
  kept 4,763 of its own, among them a ``buf_1`` between every SRAM data
  output and its read register (575), which the read registers then
  moved under the pin, and the whole scan enable tree (1,031).
- The crossing pass then found these ``buf_1`` cells as drivers and put
  its ``buf_8`` behind them (416 of 898).
- The reset tree was cut into eight parts from the root down, so its
  leaves drove five to eight flops and it took 1,250 buffers for 6,340
  loads, where 906 suffice at a fanout of 8.

Fix
---

Global placement still weights nets by timing but keeps no cells
(``-keep_resize_below_overflow 0``), synthesis's buffers go before it,
and the reset and the scan enable get trees packed from the loads up.
Electrical and setup repair then buffer each net once, from its placed
driver. The route and ECO stages keep 0.2 ns of setup in hand instead of
0.1 ns, since with 0.1 ns the route stage stopped at +0.115 ns.

========================================== ============ ============ ============
Figure, top (this run's flow figures)      Release 1.2  Before       After
========================================== ============ ============ ============
Buffers and delay cells by function        7,633        8,275        6,731
Reset tree, scan enable tree               1,250, 1,085 1,250, 1,085 912, 927
``rebuffer`` top level, + inside modules  3,456 + 806  4,102 + 888  199 + 840
Crossing ``buf_8``                         911          898          745
Fanout, load_slew, max_cap, max_length     231          265          2,227
Hold buffers, SRAM hold delay cells        348, 597     237, 603     242, 607
Setup, slow (flow, final)                  --           +0.136 ns    +0.223 ns
Hold, fast; recovery, slow                 --           +0.073, --   +0.070, +3.08 ns
Cells, final netlist                       --           43,498       42,642
Design area (route log)                    --           6,011,887    6,007,953 um2
Global route overflow                      --           0            0
========================================== ============ ============ ============

The "before" column is a build of commit ``3da0ca2`` in this worktree,
which gave the same final DEF as main's build. In the "after" layout,
``check-slack``, ``check-route`` (0 violations, 0 wiring faults),
``check-floorplan``, ``utilisation`` (60.66% starting, 71.56% final),
``channels`` and ``flat-timing`` (+0.223 ns setup, +0.066 ns hold) pass.
The electrical report lists only the 575 SRAM data outputs, as before.

What failed or stays open
-------------------------

- The target is missed: 6,731 is 88% of release 1.2's count, not 50%.
  The fanout limit of 8 alone asks for about 3,450 buffers on this
  netlist (912 for the scan enable, 904 for the reset, about 1,630 for
  the other nets of more than eight loads), and the SRAM inputs' hold
  takes about 600 delay cells with the clock tree's present lead, which
  is about 4,050 in all against a target of 3,816. The target cannot be
  met by placement and repair settings alone.
- About 2,500 buffers still stand on nets of eight loads or fewer. Most
  are the router's noise cures (RSZ-9972, nets into or over blocks that
  need sharper edges, and RSZ-0037 long wires), which no limit asks
  for. In a trial they were turned off (``set_signoff_parts -noise_cures
  0``) and placement fell from 5,152 to 4,450 buffers, but that command
  belongs in ``tools/``, and it was not taken further here.
- Without crossing buffers the placement met setup (+0.23 ns), but the
  final layout read -0.72 ns, with a way's ``a22oi_1`` driving 0.15 pF
  to the band. Keeping the crossing buffers' wires from repair left setup
  at +0.109 ns and did not lower the count (6,861). Both were dropped.
- Not run: sign-off, power, the early sign-off run, equivalence and the
  simulations of the new netlist. The slice's settings are unchanged, and
  the slice rebuilt with the new placement script in a folder of its own
  gave the same placed and clock-tree DEF files as before. Its later
  stages use no changed file.
