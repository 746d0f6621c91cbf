Abovyan-FW integration
======================

Abovyan-FW enters the gateway's top level as one hardened block, ``fw_top``
(2,414.92 x 2,896.96 um), with its four slices inside it. It has one clock,
``clk`` at 130 MHz, one asynchronous reset, ``rst_n``, and full scan on 20
chains. Ports, protocols and registers are in the interface note. These
notes give what the gateway's floorplan, grid, clock tree and timing need.

The figures below were measured on the layout of run ``top-route-6`` with the
slice of run ``slice-signoff-3`` (run ``handoff-1``), unless another run is
named. The final layout will move them, and the section Figures from the
current layout lists those to take again.

Views
-----

``make handoff`` writes the views from the final layout into
``build/fw_top/handoff``. They are not kept in the repository.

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
drivers time correctly against them. The slow model states a minimum period
of 8.60 ns, which is the open setup miss inside the block (see Limits).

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
block, the layout gives these worst figures on sign-off's parasitics
(run ``handoff-1``):

========================= ============ ============ ============
Figure (ns)               slow         typ          fast
========================= ============ ============ ============
Header input setup        -0.287       -0.264       -0.239
Header input hold         1.276        0.862        0.624
Scan input setup          1.057        0.578        0.301
Scan input hold           1.611        1.018        0.684
``rst_n`` recovery        -1.718       -1.089       -0.729
Verdict, latest           3.140        1.963        1.303
Verdict, earliest         2.540        1.597        1.065
Header credit, latest     4.070        2.488        1.594
Header credit, earliest   2.742        1.720        1.141
Scan output, latest       5.992        3.626        2.289
Scan output, earliest     3.028        1.876        1.253
========================= ============ ============ ============

A negative setup means the data may arrive after the edge at the pin. The
holds are long because the registers are clocked about 2 ns after the pin at
the slow corner. The gateway's registers that face the block must therefore
be clocked near the block's mean arrival, not at its pin.

Clock
-----

``clk`` enters on Metal3 at the middle of the east edge (y = 1,448.58 um).
A trunk runs west through the centre band to the spine, then north and south
along it, and taps each slice's clock pin at matched latency. The SRAM clock
pins at the top hang 0.35 ns ahead of the flops.

====================================== ========== ========== ========== ===================
Clock arrival after the ``clk`` pin    slow       typ        fast       Run
====================================== ========== ========== ========== ===================
Mean over the top's own flops          2.092 ns   1.319 ns   0.880 ns   ``top-signoff-3``
Skew over the top's own flops          0.275 ns   --         --         ``top-signoff-3``
Registers on the ports' worst paths    1.869 to   1.195 to   0.799 to   ``handoff-1``
                                       2.123 ns   1.342 ns   0.897 ns
Spread at those registers              0.254 ns   0.147 ns   0.099 ns   ``handoff-1``
Model's clock tree, shortest, longest  1.561,     0.986,     0.662,     ``handoff-1``
                                       2.179 ns   1.383 ns   0.930 ns
====================================== ========== ========== ========== ===================

The arrival at a register is taken midway between its early and late
arrival. The model's clock tree figures are the models' ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs at zero input slew. Flat timing of both
levels found 1.554 to 2.118 ns of insertion and 0.564 ns of skew at the slow
corner, and 0.666 to 0.910 ns and 0.244 ns at the fast corner, over all
25,569 flop and SRAM clock pins (run ``flat-timing-3``, nominal parasitics).
The specification's limits are 5.1 ns of insertion and 0.7 ns of skew.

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
- After it rises, the table and buckets are initialised for 512 cycles.
  Then each slice pulses ``hdrG_credit`` twice, and the ingress MAC holds
  two credits.
- The ingress MAC shares ``rst_n`` with the block and clears its credit count
  on reset. A MAC that kept its credits would hold four after the reset.
- The MAC may start the first header in the cycle after the second credit
  pulse, not earlier. It must wait for the pulses rather than count cycles,
  because no run measures the exact cycle of the first credit. The testbench
  only requires both within 2,000 cycles (``+test=init``).
- The buffer manager shares ``rst_n`` too, and on reset drops every header
  of the group that has no verdict yet. Headers in flight at reset get none.
- While ``rst_n`` is low and until the group's first credit after it, the
  header inputs are ignored and no verdict is sent.

``+test=reset`` and ``+test=init`` passed in the sign-off run
``top-signoff-3`` (gatesim, 22 of 22).

Power
-----

The block has no supply pins on its edges. ``VDD`` and ``VSS`` are
horizontal TopMetal2 straps over the whole die, 5 um wide, 38 of each at a
75.6 um pitch, alternating 37.8 um apart. They run from x = 2.88 to
2,412.00 um, a few microns inside the west and east edges, and the gateway
feeds each strap at both ends there. Below them the block joins TopMetal2 to its own grid and to the
slices' TopMetal1 straps.

======= ========== ============================== =====================
Rail    Straps     Centres (y)                    Current, workload
======= ========== ============================== =====================
VSS     38         33.78 to 2,830.98 um           150 mA
VDD     38         71.58 to 2,868.78 um           150 mA
======= ========== ============================== =====================

The workload (``+test=workload``) draws 179.8 mW at the typical corner, of
which 117.8 mW in the SRAMs (run ``top-signoff-3``, slices included), so
each rail carries 150 mA at 1.2 V.

The static drop limit is 3% of the supply (36 mV) on each rail. The top
level and the slice each get 1.5% (18 mV), since a slice's drop adds to the
top's. Sign-off read 7.7 mV (0.64%) at the top (run ``top-signoff-3``) and
1.13 mV in the slice (run ``slice-signoff-3``). Sign-off feeds the straps
along their whole length, so the gateway's own drop up to the straps is not
in these figures and comes out of the gateway's budget. Fed at both ends
only, a strap of 2,409 um at 0.0145 ohm per square (the kit's TopMetal2) is
7.0 ohm end to end, and about 4 mA spread along it drops about 3.4 mV more
at its middle. This is an estimate from those values, not a run.

Routing over the block
----------------------

The abstract blocks Metal1 to TopMetal1 over the whole block, so the gateway
routes over it only on TopMetal2, horizontally between the supply straps
(32.8 um free between neighbours). Signal pins stand on the west, east and
south edges and none on the north edge. Their positions are in the pin
plan, which ``make pin-plan-check`` holds the layout to.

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
0 to 3                      top              1,558          x = 1,574.40 to
                                                            1,594.56 um
4s+4, 4s+5, 4s+6            slice ``s``      1,208          x = 1,416.96 to
                                                            1,446.72 um
4s+7                        slice ``s``      1,205          as above
=========================== ================ ============== =====================

The lengths were traced in the final netlists by ``tb/gate/scan_chains.py``
(run ``handoff-1``), and agree with the shift simulation of run
``sim-checks-1``. The chains hold all 25,548 scan flops. A full load takes
1,558 shifts, 31.2 us at 50 MHz. ``scan_en`` also drives the test enable of
every clock gate.

Limits
------

=================================== ========================= ============= ===================
Checked                             Corners, modes            Result        Run
=================================== ========================= ============= ===================
Sign-off setup and hold, flat,      slow, typ, fast in        setup -0.905  ``top-signoff-3``
sign-off parasitics                 ``func`` and ``shift``    ns at slow
                                                              ``func``,
                                                              else met
Sign-off hold                       fast, ``func``            +0.063 ns     ``top-signoff-3``
Flat timing of both levels,         slow and fast, ``func``   -0.055 ns at  ``flat-timing-3``
nominal parasitics                  and ``shift``             slow ``func``
Models against flat timing          slow, typ, fast, ``func`` fails (below) ``handoff-1``
Pin plan against the layout         --                        passes        ``handoff-1``
IR drop                             typical                   7.7 mV        ``top-signoff-3``
=================================== ========================= ============= ===================

At sign-off the top's worst setup paths run from ``u_top_cfg``'s timeout and
flow-time registers out to the way channels and back to the bucket SRAM's
address (197 endpoints). These paths are inside the block and reach no
port, so the port figures above are unaffected. They stand in
``signoff/pending``, as do the 321 ports that meet logic with no port buffer
(the 320 header inputs wired straight to the slices' own buffers, and
``rst_n``).

The model check (``make model-check``) holds each corner's model of the top
and of the slice to flat timing of the layout on sign-off's parasitics,
within 20 ps or 2%, whichever is larger. It fails today at every corner:

================ ============ ============ ============ ============
Largest error    slow         typ          fast         Run
================ ============ ============ ============ ============
Top, setup       +62.7 ps     +43.2 ps     +51.2 ps     ``handoff-1``
Top, hold        -69.6 ps     -46.9 ps     -52.3 ps     ``handoff-1``
Top, clock to    -143.3 ps    -64.1 ps     -32.0 ps     ``handoff-1``
output
Slice, setup     +64.8 ps     +50.9 ps     +69.5 ps     ``handoff-1``
Slice, clock to  -170.6 ps    -62.0 ps     -31.1 ps     ``handoff-1``
output
================ ============ ============ ============ ============

In that build the slice's views were written from the flow's own extraction
at nominal wire capacitance for every corner, while sign-off extracts with
another engine and scales the capacitance by corner. The flow now writes
them per corner from its own extraction, and the next run of the check
judges that. With slice views written from the hand-off parasitics, the
top's models came within 6 ps of flat timing at every corner, and the
slice's within 1 ps (run ``handoff-1``).

Until the check passes, the models' clock-to-output arcs are up to 170 ps
short and their input holds up to 70 ps short, which is optimistic for the
gateway. Their input setups are up to 70 ps long.

What rests on the SRAMs' models:

- Every SRAM path is timed from the kit's Liberty models of the three macros.
  The 512x64 macro's read (6.42 to 6.66 ns at the slow corner) sets the
  way reads, which leave about 0.35 ns for the wire and the capture flop.
- Their hold into the macros (0.40 ns at the fast corner) is met through
  the 0.35 ns clock lead and delay cells, as their models give it.
- The SRAMs' share of the power (117.8 mW of 179.8 mW) is their Liberty
  power, and the drop at them follows from it.
- The functional runs simulate the kit's behavioural models of the macros.

Not checked for the gateway:

- The models carry no arcs for ``scan_en`` and ``test_mode``, and none for
  the shift mode. Scan timing at the gateway rests on the ``shift`` budgets.
- ``rst_n`` has a recovery arc only. Its removal is left to the synchroniser.
- The typical corner was timed only by sign-off and by the model check, not
  by the flat timing runs.
- The drop with the straps fed at their ends alone was not analysed. The
  3.4 mV above is an estimate.

Figures from the current layout
-------------------------------

The final layout will change the floorplan and placement, so these figures
come again from its runs: the pin positions (``make pin-plan``), the port
figures, clock arrivals and model errors (``make model-check``), the chain
lengths, the sign-off slacks, power, currents and drops, and the slow
model's minimum period.
