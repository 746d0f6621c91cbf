Abovyan-FW integration
======================

Abovyan-FW enters the gateway's top level as one hardened block, ``fw_top``
(2,414.92 x 2,896.96 um), with its four slices inside it. It has one clock,
``clk`` at 130 MHz, one asynchronous reset, ``rst_n``, and full scan on 20
chains. Ports, protocols and registers are in the interface note. These
notes give what the gateway's floorplan, grid, clock tree and timing need.

Release 1.4
-----------

Release 1.4 respins every layer of release 1.3 for production test and
signal integrity. Its function at the ports is release 1.3's, but for the
first credit after a reset (below), and the outline, the pins, the pin
plan and the port budgets are unchanged: the abstracts of ``fw_top`` (526
pins) and of the slice (321 pins) differ from release 1.3's in no pin and
no obstruction, and the timing models keep every table of release 1.3's
(``make release-arcs``, run ``release-1-4-2``). Sign-off from a clean
checkout of ``6e3fb44`` (run ``release-1-4-2``):

=========================== ================== ============== ===============
Sign-off figure             ``fw_top``         ``fw_slice``   Release 1.3
=========================== ================== ============== ===============
Setup slack, worst          +0.270 ns (slow)   +1.201 ns      +0.206, +1.112
Hold slack, worst           +0.056 ns (fast)   +0.056 ns      +0.065, +0.060
Power, ``+test=workload``   122.49 mW          12.92 mW       119.98, 12.35
Static drop                 1.13 / 2.17 mV     0.91 mV        1.51, 0.64
Clock insertion, skew, flat 2.621 ns, 0.642 ns --             2.545, 0.602
Verdict                     SIGNOFF PASS       SIGNOFF PASS   PASS, PASS
=========================== ================== ============== ===============

For the gateway:

- Test. The tester's sequence, the macros in shift and the power in test
  are in the section Test below. The SRAMs are idle while ``scan_en`` is
  high, and their contents are lost after a scan test: the gateway must
  reset the block, and the initialisation that follows clears the tables.
- Reset. ``hdrG_credit`` is held low from the moment ``rst_n`` falls by a
  gate beside each credit port. The slices now leave reset two edges
  after the initialisation ends, so the first credit comes 517 cycles
  after ``rst_n`` rises (515 in release 1.3).
- Signal integrity. Every clock net above the leaves, and the trunks of
  the reset, scan-enable and test-mode trees, are routed at twice the
  layers' spacing. Flat timing with each net's coupling counted twice on
  late paths and not at all on early ones meets setup by +0.061 ns at the
  slow corner and hold by +0.026 ns at the fast corner, in ``func`` and
  ``capture``. Glitches are not analysed.
- The hand-off parasitics (``fw_top_CORNER.spef``) keep each net's
  coupling capacitance to its neighbours as coupling, not lumped to
  ground, so the gateway's own crosstalk analysis can read them.
- The timing models moved with the respin. The largest table entry of each
  port group, release 1.3 to 1.4 (the Liberty views that ``make
  release-arcs`` compares, run ``release-1-4-2``), in ns:

  ======================= ================== ==================
  Figure                  slow               fast
  ======================= ================== ==================
  Header input setup      0.138 to 0.132     0.068 to 0.054
  Header input hold       1.905 to 2.033     0.941 to 0.994
  Header credit, latest   5.628 to 7.563     2.362 to 3.227
  Verdict, latest         5.043 to 5.194     2.136 to 2.218
  Scan input setup        1.213 to 0.375     0.404 to 0.244
  Scan input hold         2.381 to 2.368     1.075 to 1.074
  Scan output, latest     6.588 to 7.766     3.273 to 4.583
  ``clk`` to the tree     2.926 to 3.032     1.284 to 1.338
  ======================= ================== ==================

  The tables' largest entries stand at their largest loads and slews.
  On the first declaration's layout (run ``release-1-4``), at the
  constraints' 20 fF, the header credits of groups 0 and 3 left latest,
  5.60 and 6.03 ns after ``clk`` at the slow corner, since their gates'
  enables come from registers in the spine; groups 1 and 2 left at 3.95
  and 4.10 ns. These were not measured again on the release layout. The
  models agree with flat timing of the layout at every corner, with no
  figure out of tolerance (model check, run ``release-1-4-2``). The gateway's
  timing must read release 1.4's models.

Release 1.3
-----------

Release 1.3 respins every layer of release 1.2 for power and area. Its
function is release 1.2's, and the outline, the pins, the pin plan and the
port budgets below are unchanged: the pin plan check passes 600 of 600,
and the abstracts of ``fw_top`` (526 pins) and of the slice (321 pins)
differ from release 1.2's in no pin and no obstruction, only in antenna
figures (``make release-arcs``, run ``release-1-3``). Both levels passed
sign-off from a clean checkout (run ``release-1-3``):

=========================== ================== ============== ===============
Sign-off figure             ``fw_top``         ``fw_slice``   Release 1.2
=========================== ================== ============== ===============
Setup slack, worst          +0.206 ns (slow)   +1.112 ns      +0.191, +1.143
Hold slack, worst           +0.065 ns (fast)   +0.060 ns      +0.061, +0.062
Power, ``+test=workload``   119.98 mW          12.35 mW       183.32, 21.97
Static drop, assembled      1.51 mV (``VDD``)  0.64 mV        1.70 mV, 1.21
Clock insertion, skew, flat 2.545 ns, 0.602 ns --             2.323, 0.485
Cell area                   718,043 um2        468,806 um2    772,352,
                                                              492,481
Verdict                     SIGNOFF PASS       SIGNOFF PASS   PASS, PASS
=========================== ================== ============== ===============

For the gateway:

- The assembled power with the workload is 119.98 mW at the typical
  corner, 35% below release 1.2's, so each rail carries about 100 mA at
  1.2 V instead of 153 mA; the grid figures below, measured on release
  1.1, stay as the upper bound.
- Registers inside the block are clocked through clock gates, which are
  open while ``scan_en`` is high, so the chains shift as before. The gates,
  the taps beside the SRAM clock pins and their balance with the rest of
  the tree are inside ``fw_top``. The gateway sees one clock pin as before.
  The block's clock arrives later: at the registers behind the 521 ports
  between 2.100 and 2.309 ns at the slow corner (1.913 to 2.162 ns in
  release 1.1), 1.358 to 1.470 ns typical and 0.931 to 0.991 ns fast (the
  model check of run ``release-1-3``).
- The timing models keep every arc of release 1.2's, but their values
  moved with the respin. The worst figure of each port group in the
  hand-off models, release 1.2 to 1.3 (``build/arcs`` of ``make
  release-arcs``, run ``release-1-3``), in ns:

  ======================= ================== ==================
  Figure                  slow               fast
  ======================= ================== ==================
  Header input setup      0.234 to 0.138     0.123 to 0.068
  Header input hold       1.788 to 1.905     0.876 to 0.941
  Header credit, latest   5.287 to 5.628     2.229 to 2.362
  Verdict, latest         4.663 to 5.043     1.985 to 2.136
  Scan input setup        1.121 to 1.213     0.449 to 0.404
  Scan input hold         2.060 to 2.381     0.931 to 1.075
  Scan output, latest     7.189 to 6.588     3.134 to 3.273
  ``rst_n`` recovery      -1.026 to -1.225   -0.332 to -0.420
  ``clk`` to the tree     2.649 to 2.926     1.170 to 1.284
  ======================= ================== ==================

  Each functional output's clock-to-output moved by +0.09 to +0.55 ns at
  the slow corner (the scan outputs' by -0.75 to +0.51 ns), and the
  header inputs' hold by up to +0.55 ns, mostly with the later clock. The models count from the edge at ``clk`` with the
  block's tree inside, as before, and agree with flat timing of the
  layout within 7.4 ps at every corner (model check, run
  ``release-1-3``). The gateway's timing must read release 1.3's models.
- The hand-off constraints (``fw_top_MODE.sdc``) now also carry the
  slices' input budgets as ``set_max_delay -ignore_clock_latency`` to the
  slices' pins, which the top's layout binds; they time paths inside the
  block only.
- The tables below that name run ``release-1-1`` give release 1.1's
  figures, measured before the respin.

Release 1.2
-----------

Release 1.2 is the release 1.1 block with two changes of behaviour made in
its metal layers (interface note, plan section Release 1.2). Its hand-off
views come from the ECO'd layouts: ``make LEVEL=fw_top eco-handoff`` writes
them into ``build/eco1/fw_top/handoff``, with the same files as below.
Nothing changed at the ports for the gateway:

- The pins are those of release 1.1. The slice's new abstract keeps its 321
  pins and 6 obstruction shapes, and the pin plan check passed on the
  release 1.2 top with 600 pin shapes, none differing (run ``eco1-1``).
- The port budgets and the hand-off constraints are unchanged.
- The timing models keep every arc of release 1.1. No arc of the slice's
  models moved by 1 ps or more. At the top, five tables moved, all by 5.2 ps
  or less: the setup and hold of ``scan_in[2]`` (about 5 ps at slow, 3 ps at
  typ, 1.5 ps at fast), the slow ``max_clock_tree_path`` of ``clk``
  (+1.7 ps) and the fast clock-to-output of ``vrd1_rule[5]`` (+1.2 ps).
  These are the coupling of the new wires to their neighbours (``make
  eco-arcs``, run ``eco1-1``).
- The supply straps, the clock and reset entry, the scan chains and the
  spare cell groups are those of release 1.1. The ECO used 20 of the top's
  spares and one in each slice, and the rest stay for later fixes (run
  ``eco1-1``, section Spares used and left).

Both release 1.2 configurations passed sign-off (run ``eco1-1``, and
``release-1-2`` from a clean checkout):

=========================== ================= ============== ===============
Sign-off figure             ``fw_top``        ``fw_slice``   Run
=========================== ================= ============== ===============
Setup slack, worst          +0.191 ns (slow,  +1.143 ns      ``eco1-1``
                            max RC)
Hold slack, worst           +0.061 ns (fast,  +0.062 ns      ``eco1-1``
                            min RC)
Power, ``+test=workload``   183.32 mW         21.97 mW       ``eco1-1``
Static drop, assembled      1.70 mV (``VDD``) --             ``eco1-1``
Clock insertion, skew       2.323 ns, 0.485   --             ``eco1-1``
(flat, slow)                ns
Verdict                     SIGNOFF PASS      SIGNOFF PASS   ``eco1-1``
=========================== ================= ============== ===============

The other figures of these notes are release 1.1's. The ECO changed no
cell, so the floorplan, grid, clock tree and ports are those figures' own
layouts, and the timing that the ECO could move is in the table above.

The figures below were measured on the release 1.1 layouts, run
``release-1-1``, unless another run is named. That run covers the final
layouts of both levels built from main for release 1.1 and, on a checkout of
commit ``1dbdb68``, their sign-off runs (``signoff run``, the slice before
the top), the hand-off views with the model check, the flat timing with the
clock check, and the scan and reset simulations. A figure that was not
measured again on these layouts is release 1.0's, run ``release-1``
(``make signoff`` from a clean checkout of commit ``a5e5eac``), and its
sentence says so.

Both levels passed sign-off in that run:

=========================== ================= ============== ===============
Sign-off figure             ``fw_top``        ``fw_slice``   Run
=========================== ================= ============== ===============
Setup slack, worst          +0.191 ns (slow,  +1.143 ns      ``release-1-1``
                            max RC)
Hold slack, worst           +0.061 ns (fast,  +0.062 ns      ``release-1-1``
                            min RC)
Power, ``+test=workload``   183.15 mW         21.94 mW       ``release-1-1``
Static drop, worst rail     1.57 mV (``VSS``) 1.21 mV        ``release-1-1``
                                              (``VDD``)
Cell area                   772,352 um2       492,481 um2    ``release-1-1``
Synthesized cells           33,319            18,459         ``release-1-1``
Verdict                     SIGNOFF PASS      SIGNOFF PASS   ``release-1-1``
=========================== ================= ============== ===============

The top's power counts each slice at the 21.94 mW of the slice's own run.
Its cell area and cell count leave out the cells inside the slices.

Views
-----

``make handoff`` writes the views from the final layout into
``build/fw_top/handoff``. Those of run ``release-1-1`` were written by
``make model-check``, which makes them first. They are not kept in the
repository.

====================== ========================================================
File                   Contents
====================== ========================================================
``fw_top.gds``         The final layout, the slices' and cells' layouts merged
``fw_top.lef``         Abstract: every signal pin on its edge and layer,
                       Metal1 to TopMetal1 blocked over the whole block, the
                       TopMetal2 supply straps as the pins ``VDD`` and ``VSS``
``fw_top_CORNER.lib``  Timing model at ``slow`` (1.08 V, 125 C), ``typ``
                       (1.2 V, 25 C) and ``fast`` (1.32 V, -40 C), each
                       written in a session of its own
``fw_top.v``           The final netlist with scan, fill cells left out
``fw_top_CORNER.spef`` Parasitics, slow with 12% more wire capacitance and
                       fast with 12% less than the typical extraction, as
                       sign-off extracts them
``fw_top_MODE.sdc``    The port budgets of ``func`` and ``shift``
====================== ========================================================

The models are written in the ``func`` mode with the clock propagated, so
every arc from ``clk`` carries the block's own tree. They hold setup and hold
of every input that is timed in that mode, a recovery check on ``rst_n``,
and early and late clock-to-output of every output. ``scan_en`` and
``test_mode`` carry no arcs, since both are held low by case analysis in this
mode. The models count no driving cell on the inputs, so the gateway's own
drivers time correctly against them. The models state a minimum period of
7.50 ns at ``slow``, 4.58 ns at ``typ`` and 3.02 ns at ``fast``, each within
the 7.69 ns period (run ``release-1-1``).

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, as
the sign-off command sets it (``at_mean_arrival``). Uncertainty is 230 ps for
setup and 50 ps for hold, with 5% derates on cells and nets, early and late.
The ``func`` period is 7.69 ns and the ``shift`` period 20 ns.

================ ===================================== ===== ================= ================= ================
Interface        Ports                                 Dir   ``func`` (ns)     ``shift`` (ns)    Assumed
                                                             max, min          max, min
================ ===================================== ===== ================= ================= ================
Header           ``hdrG_valid``, ``hdrG_first``,       in    3.46, 0.0         3.46, 0.0         driver
                 ``hdrG_data``, ``hdrG_len``,                                                    ``sg13g2_buf_4``
                 ``hdrG_port``
Header credit    ``hdrG_credit``                       out   3.08, 0.0         3.08, 0.0         load 20 fF
Verdict          ``vrdG_*``                            out   3.08, 0.0         3.08, 0.0         load 20 fF
Scan in          ``scan_in[19:0]``                     in    3.076, 0.0        8.0, 0.0          driver
                                                                                                 ``sg13g2_buf_4``
Scan out         ``scan_out[19:0]``                    out   3.076, 0.0        8.0, 0.0          load 20 fF
Test             ``scan_en``, ``test_mode``            in    3.076, 0.0        8.0, 0.0          driver
                                                                                                 ``sg13g2_buf_4``
Reset            ``rst_n``                             in    7.0 from the      as ``func``       driver
                                                             clock source, no                    ``sg13g2_buf_4``
                                                             hold check
Clock            ``clk``                               in    7.69 period       20 period         driver
                                                                                                 ``sg13g2_buf_4``
================ ===================================== ===== ================= ================= ================

The scan ports get 40% of each mode's period. The header and verdict ports
keep their functional budgets while shifting. ``rst_n`` is asynchronous, so
only its wire to the synchroniser is bounded, and the synchroniser takes its
removal.

Seen from the pins, with ``clk``'s edge at its pin and the tree inside the
block, the layout gives these worst figures on the hand-off parasitics, as
the model check times the layout flat (run ``release-1-1``):

========================= ============ ============ ============
Figure (ns)               slow         typ          fast
========================= ============ ============ ============
Header input setup        -0.395       -0.318       -0.252
Header input hold         1.296        0.856        0.607
Scan input setup          0.545        0.261        0.098
Scan input hold           1.557        0.984        0.662
``rst_n`` recovery        -1.644       -1.042       -0.701
Verdict, latest           3.017        1.880        1.244
Verdict, earliest         2.481        1.558        1.041
Header credit, latest     3.663        2.272        1.493
Header credit, earliest   3.164        1.953        1.289
Scan output, latest       5.851        3.508        2.219
Scan output, earliest     3.001        1.874        1.244
========================= ============ ============ ============

A negative setup means the data may arrive after the edge at the pin. The
holds are long because the registers are clocked about 2 ns after the pin at
the slow corner. The gateway's registers that face the block must therefore
be clocked near the block's mean arrival, not at its pin. ``scan_en`` and
``test_mode`` have no timed figure here, as in the models.

Each header input of ``fw_top`` has a buffer of its own in the port rows west
of the slices, and ``rst_n`` has a buffer too. Each ``hdrG_credit`` is driven
by its slice's header credit register through the top's port buffer beside
the pin, and the top has no credit register of its own. In release 1.0 the
credit ran round the slice to a register of the top in the spine, and its
latest figure at the slow corner was 5.933 ns (run ``release-1``).

Clock
-----

``clk`` enters on Metal3 at the middle of the east edge (y = 1,448.58 um).
A trunk runs west through the centre band to the spine, then north and south
along it, and taps each slice's clock pin at matched latency. The top's SRAM
clock pins hang ahead of its flops. In the clock check of run
``release-1-1`` their mean arrival was 1.864 ns against the flops' 2.243 ns
at the slow corner, and 0.774 ns against 0.926 ns at the fast corner.

====================================== ========== ========== ========== ===================
Clock arrival after the ``clk`` pin    slow       typ        fast       Run
====================================== ========== ========== ========== ===================
Mean over the top's own flops          2.244 ns   1.400 ns   0.926 ns   ``release-1-1``
Skew over the top's own flops,         0.148 ns   --         --         ``release-1-1``
worst corner
Registers behind the 521 ports         1.913 to   1.218 to   0.827 to   ``release-1-1``
                                       2.162 ns   1.354 ns   0.907 ns
Spread at those registers              0.249 ns   0.136 ns   0.080 ns   ``release-1-1``
Model's clock tree, shortest, longest  1.684,     1.062,     0.715,     ``release-1-1``
                                       2.168 ns   1.360 ns   0.915 ns
====================================== ========== ========== ========== ===================

The mean and skew over the top's own flops are sign-off's, and sign-off
gives the skew only as the worst over its corners. The registers behind the
ports are the model check's, each taken midway between its early and late
arrival. The model's clock tree figures are the models'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at zero input slew.
The clock check of both levels found 1.837 to 2.321 ns of insertion and
0.484 ns of skew at the slow corner, and 0.760 to 0.959 ns and 0.199 ns at
the fast corner, over all 25,811 flop and SRAM clock pins (run
``release-1-1``, on the final stage's own extraction rather than on
sign-off's files). The specification's limits are 5.1 ns of insertion and
0.7 ns of skew.

The gateway's tree should reach ``clk`` early by the mean arrival of the
corner, so that its registers facing the block fall on the block's own.
The port budgets above hold only then.

Reset
-----

``rst_n`` enters on Metal3 on the east edge, 10 um below ``clk``
(y = 1,438.50 um). It is synchronised in ``fw_reset_sync``, which asserts at
once and releases two edges after ``rst_n`` rises. In test mode the pin
drives the reset directly.

- ``rst_n`` must stay low for at least 4 cycles of ``clk``.
- ``hdrG_credit`` is low while ``rst_n`` is low. The top gates each
  slice's credit beside its port with a register that the synchronised
  reset clears at once and that follows the initialisation's done flag;
  the slices' own reset comes two clock edges later, at an edge (release
  1.4).
- A config write whose frame gets no verdict before the reset is stored
  whole or not at all. The slices take a write only while their own reset
  is high, and their reset samples the synchroniser ahead of the reset
  tree, so a write that the top's registers take while the clear settles
  is dropped (release 1.5, design review row 77).
- After ``rst_n`` rises, the table and buckets are initialised for 512
  cycles. Then each slice pulses ``hdrG_credit`` twice, and the ingress MAC
  holds two credits. The first pulse comes 517 cycles after ``rst_n`` rises
  (bench run ``reset_edges`` in run ``signoff-15-1``), two cycles later than
  in release 1.3, since the slices now leave reset two edges after the
  initialisation ends.
- The ingress MAC shares ``rst_n`` with the block and clears its credit count
  on reset. A MAC that kept its credits would hold four after the reset.
- The MAC may start the first header in the cycle after the second credit
  pulse, not earlier. It should wait for the pulses rather than count
  cycles. The testbench requires the first credit no sooner than 512 cycles
  after ``rst_n`` rises and at the same distance after every reset
  (``+test=reset_edges``), and both credits within 2,000 cycles
  (``+test=init``). It does not hold the block to 515 cycles.
- The buffer manager shares ``rst_n`` too, and on reset drops every header
  of the group that has no verdict yet. Headers in flight at reset get none.
- While ``rst_n`` is low and until the group's first credit after it, the
  header inputs are ignored and no verdict is sent.

``+test=reset``, ``+test=reset_edges`` and ``+test=init`` passed on the
synthesized and the final netlist in both sign-off runs of ``release-1-1``
(gatesim, 24 of 24 at each level).

Power
-----

The block has no supply pins on its edges. ``VDD`` and ``VSS`` are
horizontal TopMetal2 straps over the whole die, 5 um wide, 38 of each at a
75.6 um pitch, alternating 37.8 um apart. They run from x = 2.88 to
2,412.00 um, a few microns inside the west and east edges, and the gateway
feeds each strap at both ends there. Below them the block joins TopMetal2
to its own grid and to the slices' TopMetal1 straps.

======= ========== ============================== =====================
Rail    Straps     Centres (y)                    Current, workload
======= ========== ============================== =====================
VSS     38         33.78 to 2,830.98 um           153 mA
VDD     38         71.58 to 2,868.78 um           153 mA
======= ========== ============================== =====================

The strap positions are those of the abstract of run ``release-1-1``, the
same as in ``release-1``. The workload (``+test=workload``) draws 183.15 mW
at the typical corner, of which 120.17 mW in the macros, that is the four
slices (each counted at the 21.94 mW of its own run) and the top's SRAMs
(run ``release-1-1``). Each rail so carries about 153 mA at 1.2 V. The
SRAMs' own share is not reported apart, but the four slices taken from the
macros' figure leave about 32.4 mW for them.

The static drop limit is 3% of the supply (36 mV) on each rail. The top
level and the slice each get 1.5% (18 mV), since a slice's drop adds to the
top's. In run ``release-1-1`` the drops were:

======= ========== ========== ================ ================
Rail    Slice      Top        Top at the worst Assembled
                              slice position
======= ========== ========== ================ ================
VDD     1.21 mV    1.48 mV    0.49 mV          1.69 mV (0.14%)
VSS     0.75 mV    1.57 mV    0.46 mV          1.57 mV (0.13%)
======= ========== ========== ================ ================

The assembled drop is the larger of the top's worst and the slice's worst
plus the top's drop at the worst of the four slice positions, against 36 mV
(``make ir-split``). Sign-off feeds the straps along their whole length, so
the gateway's own drop up to the straps is not in these figures and comes
out of the gateway's budget. Fed at both ends only, a strap of 2,409 um at
0.0145 ohm per square (the kit's TopMetal2) is 7.0 ohm end to end, and about
4 mA spread along it drops about 3.4 mV more at its middle. This is an
estimate from those values, not a run.

Routing over the block
----------------------

The abstract blocks Metal1 to TopMetal1 over the whole block, so the gateway
routes over it only on TopMetal2, horizontally between the supply straps
(32.8 um free between neighbours). Signal pins stand on the west, east and
south edges and none on the north edge (324 west, 158 east, 42 south in the
release 1.1 layout, run ``release-1-1``). Their positions are in the pin
plan, which ``make pin-plan-check`` holds the layout to. In run
``release-1-1`` it passed with 600 pin shapes in the layout and in the plan,
none differing.

Configuration comes from group 0 alone. The ``cfg_allow`` strap of each
slice is tied inside the block, high on slice 0 by a ``sg13g2_tiehi`` and low
on slices 1 to 3 by ``sg13g2_tielo``, so the gateway has nothing to connect
for it. The management port must be ingress port 7 of group 0 (``hdr0_port``
equal to 7), as the interface note's section Config frames sets out.

Scan
----

The 20 chains shift at 50 MHz (20 ns) with ``scan_en`` and ``test_mode``
high. In functional mode both must be low. Chains 0 to 3 are the top's own,
and slice ``s`` has chains ``4s+4`` to ``4s+7``, joined straight to the
block's ports. Every chain is non-inverting.

=========================== ================ ============== =====================
Chains                      Level            Flops each     Ports (south edge)
=========================== ================ ============== =====================
0, 1, 2                     top              1,598          x = 1,568.64 to
                                                            1,594.56 um
3                           top              1,596          as above
4s+4, 4s+5, 4s+6            slice ``s``      1,213          x = 1,420.80 to
                                                            1,450.56 um
4s+7                        slice ``s``      1,211          as above
=========================== ================ ============== =====================

The lengths were traced in the final netlists by ``tb/gate/scan_chains.py``,
and the shift simulation of the same netlists passed on all 20 chains
(``make scan-sim`` at both levels, run ``release-1-1``). The chains hold all
25,790 scan flops, the spare flops among them, none left off a chain. A full
load takes 1,598 shifts, 32.0 us at 50 MHz. ``scan_en`` also drives the test
enable of every clock gate, and in release 1.4 holds every SRAM idle (section
Test).

Test
----

Release 1.4 adds an at-speed capture mode. A scan test uses three modes,
each with ``clk`` as its only clock:

=========== =========== ============= =========================================
Mode        ``scan_en`` ``test_mode`` ``clk``
=========== =========== ============= =========================================
``func``    0           0             7.69 ns, the gateway's own operation
``shift``   1           1             20 ns, the chains load and unload
``capture`` 0           1             7.69 ns, one launch and one capture pulse
=========== =========== ============= =========================================

Every port's budget counts from the mean clock arrival at the block's
registers, which the slow corner puts 2.2 to 2.4 ns and the fast corner
about 0.9 ns after the ``clk`` pin. The tester's sequence for one pattern:

1. ``test_mode`` rises with ``clk`` low, at least 20 ns before the first
   shift edge, and stays high for the whole scan test.
2. ``scan_en`` changes only from 0 to 8 ns after the mean clock arrival of
   a rising edge (40% of the shift period). It rises before the first
   shift edge.
3. The chains shift at 20 ns, 1,598 edges for a full load, with ``rst_n``
   high. A low ``rst_n`` clears the top's chains in test mode.
4. ``scan_en`` falls after the last shift edge. The launch pulse comes at
   least 20 ns after that edge, and the capture pulse 7.69 ns after the
   launch pulse.
5. ``scan_en`` rises after the capture edge, and the unload's first edge
   comes at least 20 ns after the capture edge.

In ``capture`` the reset bypasses the synchroniser. A pattern that tests
the reset asserts ``rst_n`` only after the last shift edge and at least
20 ns before the launch pulse, since a clear takes up to 12.1 ns to settle
through the logic at the slow corner (run ``capture-1``). It releases
``rst_n`` from 0.5 to 1.5 ns after the mean clock arrival of the launch or
the capture pulse, where recovery and removal are timed at both corners.

The 21 SRAMs are idle while ``scan_en`` is high: each macro's ``A_MEN`` is
gated by ``scan_en``, and the test port is tied off. In capture the macros
run with the enables, addresses and data that the chains loaded, so they
may read, or write a random word at a random address. A pattern must
treat every macro output as unknown at the capture edge unless the same
pattern wrote the word. The tables' contents are lost after a scan test:
the gateway must reset the block, and the initialisation that follows
writes every way and bucket row again.

Power and drop in test, at the typical corner, from simulation of the final
netlists with random chain data and random macro contents (``make
test-drop`` on the release layouts, run ``release-1-4-2``, against the
workload of that sign-off). Capture is the average of the two at-speed
periods only, so a tester that pulses faster than one capture pair per load
sees less:

========= ============ ============= ============== ============= =============
Case      Slice, each  Top's own     Assembled      VDD drop      VSS drop
========= ============ ============= ============== ============= =============
Workload  12.92 mW     70.81 mW      122.49 mW      1.13 mV       2.17 mV
Shift     26.25 mW     43.67 mW      148.24 mW      1.45 mV       1.41 mV
Capture   29.03 mW     110.77 mW     222.51 mW      1.97 mV       2.81 mV
Reset     5.18 mW      111.37 mW     132.10 mW      1.50 mV       1.83 mV
========= ============ ============= ============== ============= =============

Shift runs at 50 MHz with every clock gate open and the SRAMs idle. The
drop is static and follows average current; the droop during a burst of
capture pulses is not analysed.

ECO resources
-------------

Both levels carry spare cells for a fix in the metal layers alone. Each
group holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``, an ``a21oi_2``,
an ``o21ai_1``, a ``mux2_2``, an ``xor2_1``, a ``buf_4`` and a
``sdfrbpq_1``, with a tie-low cell on every gate input and a tie-high on
the flop's reset. The gates and ties are ``dont_touch``. The spare flop is
clocked by the tree and stands on a scan chain, with its data tied low, so
a register that an ECO adds needs no change to the clock tree or the
chains. Its data pin must be moved off the tie, and its output net, which
feeds only the next flop's scan input, gets the new loads.

================ ====== =========== ======= ==========================================
Region           Groups Spare cells Ties    Names
================ ====== =========== ======= ==========================================
Slice core       21     252         42      ``u_sliceN/spare_core_NN_*``
Way channel      4 each 48 each     8 each  ``spare_wayN_NN_*``
Queue box        3 each 36 each     6 each  ``spare_queueN_NN_*``
Centre band      21     252         42      ``spare_band_NN_*``
================ ====== =========== ======= ==========================================

The final stage lists every spare with its cell and place in
``reports/8_final_spares.rpt``, and the spares of a group share the prefix
``spare_REGION_NN``, so an ECO script finds them by name. In run
``release-1-1`` the lists hold the groups and cells above, each group with
its 12 spares and 2 ties (294 cells in the slice, 686 in the top). The
floorplan check holds every register within 225 um of a spare flop at both
levels. The top's spares are drawn in ``doc/images/fw_top_spares.png``.

Limits
------

=================================== ========================= ============== ===============
Checked                             Corners, modes            Result         Run
=================================== ========================= ============== ===============
Sign-off setup and hold of          slow, typ, fast in        setup +0.191   ``release-1-1``
``fw_top``, slices by their models  ``func`` and ``shift``    ns (slow
                                                              ``func``),
                                                              hold +0.061 ns
                                                              (fast)
Sign-off setup and hold of          its sign-off's corners    setup +1.143   ``release-1-1``
``fw_slice``                        and modes                 ns, hold
                                                              +0.062 ns
Flat timing of both levels,         slow and fast, ``func``   setup +0.190   ``release-1-1``
final stage's parasitics            and ``shift``             ns (slow
                                                              ``func``),
                                                              +2.953 ns
                                                              (slow
                                                              ``shift``),
                                                              hold +0.061
                                                              ns (fast)
Flat timing of both levels,         slow and fast, ``func``   setup +0.190   ``release-1-1``
sign-off's parasitics               and ``shift``             ns (slow
                                                              ``func``),
                                                              +2.953 ns
                                                              (slow
                                                              ``shift``),
                                                              hold +0.061
                                                              ns (fast)
Slice port budgets in the flat      slow and fast, ``func``   met at every   ``release-1-1``
timing, four slice positions        and ``shift``             group
Clock insertion and skew, flat      slow and fast             2.321 ns,      ``release-1-1``
                                                              0.484 ns
Models against flat timing          slow, typ, fast, ``func`` passes, both   ``release-1-1``
                                                              levels
Pin plan against the layout         --                        passes         ``release-1-1``
Static drop, assembled              typical                   1.69 mV        ``release-1-1``
                                                              (``VDD``)
Scan shift simulation               --                        passes, 20     ``release-1-1``
                                                              chains
Reset from unknown state            --                        passes, RTL    ``release-1-1``
(``make reset-x``)                                            and final
                                                              netlists
Bucket time wrap, 2,097,152 idle    --                        passes         ``release-1-1-final``
cycles (``+test=aging``)
=================================== ========================= ============== ===============

Flat timing of both levels on the final stage's parasitics finds no
negative slack (run ``release-1-1``). The worst setup path at the slow
corner in ``func`` runs inside the top, from the arbiter to way 0, and
reaches no port. Every slice port group meets its budget in all four slice
positions. The worst header input is one of ``u_slice1`` at 3.681 ns
against its 3.8 ns budget, and the worst credit output one of ``u_slice0``
at 3.198 ns against its 3.4 ns budget, both at the slow corner. In release
1.1 the slice's credit output budget is 3.4 ns, the block's 3.08 ns plus
0.32 ns for the top's port buffer beside the pin. It was 4.6 ns in release
1.0, when the credit went round the slice to the top's register. The
slice's header input budget stays 3.8 ns, and the block's own budgets at
``fw_top``'s ports are unchanged (3.46 ns in, 3.08 ns out).

Flat timing on the parasitics that sign-off extracted gives the same
figures, since the final stage now extracts as sign-off does.

The model check (``make model-check``) holds each corner's model of the top
and of the slice to flat timing of the layout on the hand-off parasitics,
within 20 ps or 2%, whichever is larger. In run ``release-1-1`` it passes at
every corner on both levels, with no figure out of tolerance. The largest
differences, model less layout, were:

======================== ============ ============ ============ ===============
Largest difference       slow         typ          fast         Run
======================== ============ ============ ============ ===============
Top, setup               -0.8 ps      -0.7 ps      -0.6 ps      ``release-1-1``
Top, hold                +0.9 ps      +0.8 ps      +0.6 ps      ``release-1-1``
Top, late clock to       +7.0 ps      +3.9 ps      +3.0 ps      ``release-1-1``
output
Top, early clock to      -2.6 ps      -1.4 ps      -1.1 ps      ``release-1-1``
output
Slice, setup             0.0 ps       0.0 ps       0.0 ps       ``release-1-1``
Slice, hold              0.0 ps       0.0 ps       0.0 ps       ``release-1-1``
Slice, late clock to     +1.1 ps      +0.8 ps      +0.7 ps      ``release-1-1``
output
Slice, early clock to    -1.7 ps      -0.7 ps      -0.4 ps      ``release-1-1``
output
======================== ============ ============ ============ ===============

The top's largest late clock-to-output difference, 7.0 ps at slow on
``scan_out[1]``, makes the model's arc that much later than the layout,
which is pessimistic for the gateway. The largest early clock-to-output
difference, -2.6 ps at slow on ``scan_out[13]``, makes the model's arc that
much earlier, which is pessimistic for the gateway's hold.

What rests on the SRAMs' models:

- Every SRAM path is timed from the kit's Liberty models of the three macros.
  The 512x64 macro's read (6.42 to 6.66 ns at the slow corner) sets the
  way reads.
- Their hold into the macros (0.40 ns at the fast corner) is met through
  the SRAMs' clock lead and delay cells, as their models give it.
- The SRAMs' share of the power (inside the 120.17 mW of the macros, run
  ``release-1-1``) is their Liberty power, and the drop at them follows from
  it.
- The functional runs simulate the kit's behavioural models of the macros.

Not checked for the gateway:

- The models carry no arcs for ``scan_en`` and ``test_mode``, and none for
  the shift mode. Scan timing at the gateway rests on the ``shift`` budgets.
- ``rst_n`` has a recovery arc only. Its removal is left to the synchroniser.
- The typical corner was timed only by sign-off and by the model check, not
  by the flat timing or the clock check of ``release-1-1``.
- The flat timing and the clock check of ``release-1-1`` ran on the final
  stage's parasitics, not on sign-off's files. Both found 1,464 drivers
  without parasitics (1 in ``release-1``), and neither checks that these
  drive no load.
- The drop with the straps fed at their ends alone was not analysed. The
  3.4 mV above is an estimate.
