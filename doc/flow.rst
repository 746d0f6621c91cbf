Implementation flow
===================

Both levels are built by the same stage scripts in ``flow/``, driven by the
Makefile. Each stage reads the previous stage's database and writes its own,
so a change restarts at the stage that it touches. Settings are kept by stage
in ``flow/fw_slice.tcl`` and ``flow/fw_top.tcl``, and the make-level settings
(sources, macros, views) in ``flow/fw_slice.mk`` and ``flow/fw_top.mk``. The
tools that run each step are listed in the Tools note in ``tools/``.

Stages
------

=========== ======================= ============================================
Target      Checkpoint              Work
=========== ======================= ============================================
synth       ``1_synth.v``           Synthesis at the slow corner, every RTL
                                    register kept under its name, scan flops
                                    barred
floorplan   ``2_floorplan.odb``     Outline, tracks, macros with halos, pins
                                    (frozen at release 1.2's, from
                                    ``flow/pins_LEVEL.tcl``), blockages and
                                    cell regions, rows cut round the macros
scan        ``3_scan.odb``          Every flop swapped for its scan twin, scan
                                    enable on ``scan_en``
pdn         ``4_pdn.odb``           Power grid, ``check_power_grid`` on VDD and
                                    VSS, which stops the stage on a supply pin
                                    or shape cut off from its net
place       ``5_place.odb``, DEF    Registers placed at their ports, timing-
                                    driven global placement, chains stitched,
                                    a kept buffer at every port that switches,
                                    electrical repair, two rounds of setup
                                    repair, detailed placement, timing reports
cts         ``6_cts.odb``, DEF      Clock tree with clustered leaves, SRAM clock
                                    pins hung on the register tree, the smallest
                                    kept delay cell that mends an SRAM input's
                                    hold, where setup leaves room for it, the
                                    SDC read again after the tree,
                                    setup, hold and electrical repair, detailed
                                    placement, reports at both corners
route       ``7_route.odb``         Global route, repair on global routes with
                                    margins, antenna repair, detailed route,
                                    repair on extracted wires, router checks
eco         ``7_eco.odb``           From the routed database: setup and hold
                                    read on each corner's own parasitics, and
                                    where either misses its margin, repair on
                                    those parasitics and the changed nets
                                    routed again; then one round of
                                    electrical repair if a cell pin is over
                                    its slew or capacitance limit there
final       ``8_final.odb``, DEF,   The spare outputs' obstructions removed,
            ``.v``, ``.spef``       fill cells, extraction, nominal SPEF and
                                    its slow and fast copies, netlist, timing
                                    reports on them
gds         ``8_final.gds``         The cells', SRAMs' and slice's own layouts
                                    merged over the routed DEF
=========== ======================= ============================================

``make views`` writes the slice's abstract and one Liberty view per corner
from ``8_final.odb`` and its parasitics, each corner in a session of its own,
with the clock propagated, so that the arcs carry the slice's own tree. The
abstract, written from the routed layout, carries each pin's antenna gate
and diffusion areas. The top reads these views from synthesis on, and its
sign-off configuration reads the same views and the slice's GDS
(``-D slice=``).

Other targets: ``congestion`` (a global route of the placement that changes
nothing), ``images`` and ``final-image`` (pictures under ``doc/images``),
``check-floorplan``, ``check-slack`` and ``check-route`` (on the final
layout), ``early`` (the early sign-off run), ``equiv``, the simulation and
measurement checks, and the self-tests of the checks. Every target takes
``LEVEL=fw_slice`` or ``LEVEL=fw_top``, and the outputs go to
``build/LEVEL``, or to ``BUILD_ROOT/LEVEL`` where ``BUILD_ROOT`` is given.

The flop swap runs before the power grid, because the kit's scan
replacement fails once the grid is built. Until the chains are stitched, each
scan input reads its own flop's output. After global placement the scan flops
are dealt into four chains by place: the core is cut into four vertical
bands with an equal share of the flops, and each band is walked in rows of
15.12 um, turning at each row end. Each chain runs from ``scan_in[c]`` to
``scan_out[c]``, whose tie cell the RTL put there is removed. At the top
these are chains 0 to 3. Chains 4 to 19 are the slices' own, which the RTL
joins straight to the top's ports.

Slice outline
-------------

The slice outline follows from the first synthesis. The cell area is taken
after the scan swap, since every flop is placed at its scan size.

- Cells open to placement. In the first synthesis, at ``K`` = 30, the slice
  had 19,289 cells (3 macros and 5,029 flops). Their area is 378,700 um2,
  and 451,800 um2 with scan flops (run ``slice-place-1``).
- Closed area. ``u_vec_hi`` with ``u_act`` west of it take 1,051 x 129 um
  with their inner halos, and ``u_vec_lo`` 794 x 129 um. The two pin access
  strips (15 um deep, at most half full) close another 13,700 um2, so
  251,400 um2 of the core are closed.
- Die. The slices were first placed 10 um from the west edge, with 20 um
  margins and three 30 um channels, so the die is 130 um taller than four
  slices. The east strip was the 180 um spine, a 512x64 macro with two
  10 um halos and a 15 um margin, 999.48 um. The port rows later took 4 um
  of the spine (see Top floorplan). With a height of 1.2 times the width, a
  die of at most 7 mm2 is 2,415 x 2,898 um, and a slice at most
  1,405.75 x 692.07 um.
- Chosen outline. Rounded down to sites (0.48 um) and rows (3.78 um), the
  slice is 1,405.44 x 691.74 um and the die 2,414.92 x 2,896.96 um
  (6.996 mm2, height over width 1.200). The core of the slice is 2.88 um and
  3.78 um inside its edges.
- Capacity. The rows of this outline leave 702,900 um2 open to cells, which
  hold 435,800 um2 at 62%.

At ``K`` = 30 the slice starts at 64.3%, so the outline does not hold it at
62%. Each step of ``K`` adds 100 flops and about 8,700 um2 with scan flops.
The outline at 62% and aspect 1.2 gives these dies:

====== ============== ============================= ===============
``K``  Cells, scan    Die at 62%, aspect 1.2        Fits 7 mm2
====== ============== ============================= ===============
32     468,300 um2    2,459 x 2,950 um, 7.25 mm2    no
30     451,800 um2    2,435 x 2,922 um, 7.11 mm2    no
28     432,900 um2    2,407 x 2,889 um, 6.95 mm2    yes
====== ============== ============================= ===============

So the rule of the plan gives ``K`` = 28, which the RTL now has. Its slice
starts at 61.6% (432,976 um2 of cells, run ``slice-place-2``). The outline
above is the largest that the die allows, and stays as it is when ``K``
changes.

Slice floorplan
---------------

The slice's macros stand along its east edge. ``u_vec_hi`` is flush with
the north-east corner in R0 with ``u_act`` west of it, and ``u_vec_lo`` is
flush with the south-east corner in MX, so their pins face the rule logic
between them. A strip 15 um deep in front of each pin row may be at most
half full of cells, to leave room for the wires into the pins.

The outline was sized for release 1.2's slice. The clock gates of release
1.3 took out the hold multiplexers, and the cells then filled only 57.5% of
the rows (run ``gating-fw_slice-1``). The outline, pins and macros stay, so
the rows that the cells do not need at 62% are closed as a routing channel
under hard placement blockage, as at the top:

- The floorplan stage reads the open area after the rows are cut, as the
  rows' area less blockages with the pin access strips at half, and the
  cells' area from the netlist with every flop at its scan size.
- The surplus is closed in whole rows from the north-west corner down,
  between the core's west edge and the halo of ``u_act`` (348 um wide).
- That corner lies off the data flow. Headers enter in the middle of the
  west edge (pins from 194 to 375 um up), and the rule logic and the
  request registers lie between the macros to the east. ``u_act`` has its
  pins on its south side, and the placer had left the top third of the
  corner empty before it was closed.
- The stage stops with an error if the channel would reach the middle of
  the west edge, where the header pins stand.

With the gated RTL the channel is 39 rows (147.4 um) deep. It leaves
651,545 um2 open to 403,911 um2 of cells, 62.0% (run
``slice-floorplan-13``). The channel follows the RTL, and at release 1.2's
cell area the same rule gives three rows.

Partition budgets
-----------------

A slice has one set of port budgets, which must hold in each of its four
positions. Every budget counts from the mean clock arrival at the slice's own
registers, with an ``sg13g2_buf_4`` driving each input and 20 fF on each
output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Budget
     - Derivation
   * - ``hdr_*`` inputs
     - -0.1 to 3.8 ns
     - The block's 3.46 ns, plus the top's port buffer, its 14 um wire and
       the top's reference flop, which flat timing found up to 0.24 ns later
       (run ``flat-timing-4``)
   * - ``hdr_credit`` output
     - 4.6 ns
     - The top's credit register stands in the spine, and the wire to it
       runs round the slice (3.44 ns in flat timing, run ``flat-timing-4``)
   * - ``req_*`` outputs and ``req_credit``, ``cfg_wr_*``, ``cfg_allow`` inputs
     - 3.85 ns
     - Registered on both sides, in a box of the spine beside the east pins,
       so the period is split evenly
   * - ``rst_n``
     - 4.6 ns
     - The top's reset tree spans the die (3.89 ns to the south slice, run
       ``top-route-6``)
   * - ``scan_*``, ``test_mode``
     - 55% of the period
     - The top keeps 40% for its own scan ports, and its wires cross the die

Flat timing with these budgets (run ``flat-timing-4``) holds every slice
port group within them in all four positions, in both modes and at
both corners. The worst header input arrives at 3.667 ns (slice 0, slow).

The top taps each slice's clock pin, at the middle of its east edge, at
matched latency, so skew between positions is held by the top's tree.

The same entries stand under ``[[timing.port]]`` in the slice's sign-off
configuration.

Top floorplan
-------------

The top's die is 2,414.92 x 2,896.96 um. The four slices stand at x = 14 um
in R0, slice 0 north, 20 um from the north and south edges and 30 um apart.
West of them, rows from the core's edge to 1 um from the slices (10.08 um
wide) hold a kept ``sg13g2_buf_4`` beside every header pin and beside each
slice's credit output, and no other cell. East of the slices lie the 176 um
spine and the macro column. The port rows took their width from the spine,
since the centre band spans the spine and the column and had only 4.7 um of
height to spare (run ``top-place-9``). Way 0 and way 1 stack
down from the north edge and way 3 and way 2 up from the south edge, each as
its key macro (R0) over its state macro (MX) with its channel between them,
pins facing the channel. The bucket macro (R0) heads the centre band.

Cells may stand only in three kinds of region, and the rest of the strip is
under hard placement blockage:

- the four way channels, each holding its own way alone,
- a fenced box in the spine beside each slice's east pins, 420 um tall, from
  the slice's 10 um halo on and as wide as that slice's receive queue needs
  at 62%,
- a box across the centre band, hanging from the bucket macro's halo, sized
  so that it holds all other cells at 62%, flops counted at their scan
  size. Where a queue box reaches into the band, the band grows by the area
  that the fence takes.

Synthesis keeps ``fw_way`` and ``fw_req_rx`` whole, so only their ports
leave them. A way's group is its cells and the top-level logic that only it
feeds, or that only feeds it. Its channel holds two read strips of three
rows each and enough rows for the rest of the group at 62%, plus one row for
the row grid, but never less than 90 um. In run ``top-route-3`` a way's
group held about 45,300 um2 with scan flops, which gave 27 rows and a
channel of 125.8 um and left the band 542.5 um tall.

The read registers of each macro (``u_wayN/key_word_q`` and
``u_wayN/state_word_q``) are fenced in the strip against its pins. At the
slow corner an SRAM's clock-to-output is 6.75 ns with derate (run
``top-place-6``), which leaves about 0.35 ns of the period for the wire and
the register's setup, so these registers must stand at the pins. The rest of
the way is fenced in the rows between the strips. The bucket macro's read
registers (``u_police.read_q``) sit at its pins in the band's top rows.

The reset synchroniser and the four header credit registers are placed in
the open row nearest their port before global placement. The credit
registers (16.8 um wide) do not fit the port rows, so they stand in the
spine level with their ports.

The floorplan stage computes the boxes from the netlist, so they follow the
RTL. The top's grid has Metal1 rails, upright TopMetal1 straps (2.2 um, in
VDD and VSS pairs 1.8 um apart at a 75.6 um pitch, the first pair on the
port rows) over its own rows, and flat TopMetal2 straps (5 um at
75.6 um) over the whole die, which are its supply pins. The slices' TopMetal1
straps are joined to TopMetal2 by a macro grid with connections only, and
each SRAM by Metal5 straps across its Metal4 supply pins. ``check_power_grid``
passes on VDD and VSS at both levels.

Floorplan check
---------------

``flow/check_floorplan.tcl`` holds a placed database to the targets, and
exits 1 on any miss:

- Starting utilisation, the scan stage's cell area over the rows' area less
  blockages, at 62% with 2 points either way. The outline snaps to rows and
  sites and synthesis moves by about a percent between runs, while one step
  of ``K`` moves the slice by 1.2 points, so 2 points still tell a wrong
  outline from noise. The placed utilisation is printed beside it.
- Every macro inside the core, fixed and in its orientation, no cell within
  a macro's 10 um halo, and every instance placed.
- Every pin on its side, and at the top each header group beside its slice.
- Every flop a scan flop with its enable connected, and the clock gates'
  test enables connected. Each chain is traced from its scan input port,
  through scan data pins and any buffers and inverters that repair put on
  the way, to its scan output port, and the chains together must hold every
  scan flop.
- Spare cells in every region where logic stands, at least 1% of the
  region's own cells, every spare gate kept with its inputs tied low, and
  every register within 225 um of a spare flop (the plan, section Spare
  cells).
- Signal routing up to the level's top layer, no signal pin above it, and no
  supply wire above the top supply layer, as the limits give them.

``make check-floorplan-selftest`` turns a macro, moves a cell into a halo
and cuts a chain in a copy of the placed database, and passes only if the
check fails on each of them. It then removes the spares of one region from
another copy, and passes only if the check fails on that region.

Placement timing
----------------

The placement stage repairs slew, capacitance and fanout with
``repair_design``, and then setup with ``repair_timing -setup``, at a margin
of 0 ns at the slice and 0.1 ns at the top. Cells that repair puts in
blocked area can move hundreds of microns when legalised (986 um in run
``top-place-5``), so the stage legalises, estimates the parasitics again and
repairs a second time before the final legalisation.

These steps serve the top's floorplan:

- Before global placement, the scan enable and each net of the reset tree
  get one buffer in each fenced region for the loads in it, kept through
  repair, so that each tree enters a region once.
- After global placement and each repair, every cell that they added joins
  the fenced region that it stands in or lies within 15 um of. A tie cell
  that repair split off first moves to its pin. Without this, a buffer or
  tie cell in a way channel is legalised in the band (run ``top-route-3``).
- After global placement, each register that an SRAM's data output drives,
  and any buffer or inverter before it, moves under that pin. The fenced
  strip alone let the placer leave read registers up to 540 um along it,
  and the reads met at 0.00 ns (run ``top-place-7``). At the top, synthesis
  put a pair of inverters between 505 of the 575 data outputs and their
  registers. The pair stands under the pin with the register and only adds
  delay, so it is taken out once the register is there. Taken out before
  global placement instead, it moved the layout, and the route left 406
  violations (run ``top-buffers-2``).
- Every switching port of the top gets a kept buffer beside its pin. The
  header ports' buffers stand in the port rows west of the slices, which
  hold nothing else. The slice buffers all of its own ports.
- Each slice's scan outputs get a kept buffer just outside the slice's
  halo. Repair left them driving a millimetre of wire to their first
  buffer, because the spine beside the pins is blocked to cells.
- After global placement, the spare groups are laid on each region's grid
  (``flow/spares.tcl``), before the chains are stitched, so that the spare
  flops join the chains. A register then farther than 205 um from every
  group gets a group of its own region at the nearest free point (one at
  the top in release 1.3, run ``ci-trial-16``).
- The route stage repairs antennas on the global routes, and again on the
  detailed wires after the first detailed route while any net breaks the
  rule (one round took 20 slice nets and 241 top nets to 0, run
  ``spare-access-1``).
- At the top, global placement weights nets by timing but adds no cells,
  and synthesis's buffers are taken out before it, but for those that
  drive a port. Electrical and setup repair then buffer each net once,
  from its placed driver. A buffer at a port stays, since taking out the
  one at a tied-low scan output joined the tie net to ``scan_out[0]``,
  whose name it then kept, and sign-off read a slice's ``cfg_allow`` on
  the chain's output (run ``signoff-13-1``). Placement
  that kept its own repairs left 4,763 buffers, a ``buf_1`` on every SRAM
  read among them, and the crossing buffers behind its ``buf_1`` cells
  (run ``top-buffers-1``).
- The synchronised reset gets its planned tree (the plan, section Reset),
  and at the top the scan enable gets one too. Each tree is built from the
  loads up, so that every buffer but a few drives the fanout limit of 8.
  The nets that the planned buffers drive are kept from then on. A small
  net on the way, which gets no tree, is left to repair: kept, the
  inverted scan enable to the slices and the verdict gates reached them at
  4.5 ns of slew (run ``signoff-13-1``). Inverter pairs on the trees
  hand their loads back to the net before them as buffers do, since
  synthesis left the slices' scan enables and the verdict gates' test
  enables behind one, on a small net that repair leaves alone under case
  analysis (3.5 ns of slew, run ``signoff-13-2``). The reset took 912 buffers and the
  scan enable 927, against 1,250 and 1,085 before (run ``top-buffers-1``).
- A net between a way channel and loads more than 150 um outside it gets a
  kept ``buf_8`` beside its driver for those loads. In release 1.0, weak
  gates drove these wires over the macros alone, and two such stages took
  1.5 ns of the worst path. Constant nets are left alone, since a kept
  buffer behind a tie cell stops repair from splitting the tie at each SRAM
  pin. At the top 911 such buffers stand in run ``release-1-1``. A net
  whose far loads have more than 1.5 ns of setup slack before any repair
  gets none and is left to repair. That is 78 of 745 nets (run
  ``top-buffers-3``). The bar stands well above the 0.95 ns that a net
  without its crossing buffer lost between placement and the routed layout
  in run ``top-buffers-1``.

Timing at placement is at the slow corner under ideal clocks, with 5%
derates, 230 ps of setup uncertainty and placement parasitics, with scan
flops and clock gates in place. Hold is not repaired here. With ideal
clocks it shows only the SRAMs' hold time on their data inputs (0.90 ns at
the slow corner), and it is judged and repaired after the clock tree, in a
later stage. Repair still adds a few hold buffers on its own.

``flow/check_slack.py`` reads the placement's setup report and fails on
negative setup or recovery slack that ``signoff/pending`` does not list
under ``LEVEL:slack``. ``make check-slack-selftest`` feeds it a report with
-1.09 ns of slack and no pending row, which must fail, and the same report
with a matching row, which must pass.

==================== ============ ============ ============ ==================
Level                Setup WNS    Starting     Placed       Run
                                  utilisation  utilisation
==================== ============ ============ ============ ==================
fw_slice             +1.21 ns     61.6%        64.7%        ``slice-place-3``
fw_top               +0.17 ns     60.4%        65.4%        ``top-route-3``
==================== ============ ============ ============ ==================

At the top, the worst setup paths are the way reads. The starting
utilisation is below 62% because the way channels are rounded up to whole
rows and the read strips are about half full.

Power grid check
----------------

The pdn stage sources ``flow/check_grid.tcl``, whose ``check_power_grid``
on VDD and VSS ends the stage with PSM-0069 when a supply pin or shape is cut
off. ``make check-grid-selftest`` takes every supply shape over one SRAM off
a copy of the grid and passes only if the check stops on it.

Clock tree
----------

The clock tree stage loads the slow and fast corners in one session, so
that hold is repaired and reported at both. No clock is generated, so the
corners' latencies do not mix. The steps are these:

- The SRAM clock pins are taken off the clock net, since the tree builder
  would give them a tree of their own. At the top, the fenced regions are
  lifted as well, because the builder put the way channels' leaves in the
  band, about 1,070 um from their flops (run ``top-cts-1``).
- The tree is built with leaves of at most six flops within 60 um, under
  the fanout limit of 8, and a skew bound of 0.2 ns. The regions are then
  put back, and each new buffer joins the region that it stands in.
- Each SRAM clock pin gets a tap of its own, an ``sg13g2_buf_4`` in the
  first rows past the halo beside the pin, so that the SRAM's own clock wire
  stays short. The tap is fed from the nearest tree net within 250 um that
  lands the pin no more than 0.15 ns before the flops' mean latency less a
  lead of 0.1 ns, so that the SRAMs are clocked early rather than late.
- The SDC is read again with ``clock_tree_built`` set, so that port delays
  count from the flop nearest the mean arrival.
- Setup repair, hold repair at a margin of 0.1 ns (which the SRAMs' data
  inputs need), then legalisation, and a second round of both with
  electrical repair before the final legalisation.

At the top the SRAM clock pins lead the flops' mean by 0.35 ns instead,
and a tap's feed may be 300 um away. After the tree every SRAM data, mask
and address input missed hold (0.40 ns of hold time at the fast corner).
Left to repair, about 1,200 delay
cells stood beside the drivers, one net for each way, and the top's global
route went from no overflow to 4,100 tracks (run ``top-route-4``). The
0.35 ns lead takes about 0.17 ns off that hold at the fast corner and gives
the SRAM reads as much more time, and a kept ``sg13g2_dlygate4sd3_1`` 15 um
under each input that still misses covers the rest.

The taps are planned from measured arrivals, since an estimate of the wire
along a loaded tree net left a pin 0.09 ns late. Up to six feeds that the
estimate puts near the target are tried on the placement's parasitics,
nearest first, and the first that lands the pin in the window is kept, or
else the one that came closest. A tap that still lands late becomes an
``sg13g2_buf_8``, about 25 ps faster. Each tap's net is a clock net, and the
tap is kept through repair. The tree's levels
are about 0.2 ns apart at the slow corner and a tap takes about 0.16 ns, so
not every lead can be met. In the slice the SRAMs lead by 0.19 to 0.22 ns,
one level early, and at the top way 1's two SRAMs land up to 0.03 ns after
their target, still 0.33 ns ahead of the flops' mean (run
``sram-taps-1``). The routed wire from each tap to its SRAM is 15 to 39 um
at both levels, where hung pins had up to 420 um.

Every clock net that feeds a tree buffer, a tap or a clock gate is routed
on ``clock_double_space``, twice each layer's spacing at its own width; the
nets at register, SRAM and slice clock pins keep the default rule. The
tree builder adds no rule of its own. At the top the clock nets are held to
Metal2 to Metal5 from the tree stage on: double-spaced TopMetal1 wires found
no room between its straps, and the global route took the trunks round on
the lower layers, up to 0.9 ns later than the tree had priced them (run
``clock-rule-1``). ``make clock-rule`` checks the final DEF: at the top 583
of 2,383 clock nets are above the leaves and all are ruled, and the clock
nets above the leaves carry 0.3% of their capacitance as coupling, against
12.9% in release 1.3 (run ``crosstalk-1``).

The slices' clock pins stay on the top's tree. Their views give the
slice's insertion, and the tree builder taps each pin about that much ahead
of the top's flops, so the slices' flops fall near the top's. The builder
sizes each slice's leaf as its clustering gives: in release 1.4 it clocked
``u_slice3`` 0.18 ns after ``u_slice0`` (a ``buf_4`` leaf one level deeper),
which cost slice 3's credit its output budget (run ``top-credit-2``). The
leaves are sized in the ECO stage, on the routed layout after the
crosstalk passes: each leaf that drives a slice's clock pin alone takes the
cell of ``block_clock_leaf_cells`` that clocks the pin earliest at the slow
corner, where that gains at least ``block_clock_leaf_gain`` (0.02 ns) over
its as-built cell, and only what that moves is routed again (``leaf:``
lines of ``7_eco.rpt``). An earlier pin takes the same time off the slice's
early output margin: a gain of 0.008 ns left ``u_slice2``'s ``req_valid``
0.005 ns short (runs ``top-reset-3``, ``top-leaves-2``). Sized in the tree stage, the same leaves moved the passes,
which then diverged (run ``top-antenna-1``). Flat insertion and skew at every flop and SRAM clock pin of both
levels come from ``make clock-check``. Run ``flat-timing-2`` found at most
2.114 ns of insertion and 0.631 ns of skew at the slow corner, against 5.1
and 0.7 ns.

Routing
-------

- Global routing uses the layers up to Metal5 at the slice and TopMetal1 at
  the top, on tracks made on the cells' grid. TopMetal1's tracks are
  3.28 um apart, its width and spacing together. On the LEF's 2.28 um pitch
  the router joined neighbouring tracks with same-net jogs 0.64 um apart
  and left up to 320 violations on it (run ``top-route-5``).
- Estimates take the technology LEF's cut resistance (20 ohm on Via1 to
  Via4), which sign-off's extraction uses, rather than the platform's
  2 ohm. With 2 ohm a net over the macro column read 40% of its resistance,
  and the flow read -0.06 ns where sign-off read -0.905 ns (run
  ``top-rc-1``). Estimates scale wire capacitance by 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off does.
- Routed layouts are timed on each corner's parasitics from OpenROAD's
  extraction on the kit's rules, scaled by 1.12 and 0.88
  (``flow/extract.tcl``), which is how sign-off makes its own. The router's
  extraction put capacitance on fewer nodes, read 123 ps of setup below
  sign-off's on the release 1.0 top, and no single scale of it fitted two
  layouts (run ``rc-scale-1``). On the release 1.1 layouts the flow's final
  setup and hold agree with sign-off's within 2 ps at both levels.
- Repair from global routing keeps 0.4 ns of setup at the top (0.2 ns at
  the slice) and 20% of slew and capacitance in hand. At the top, hold is
  only mended there at ends that miss it. The estimate on global routes
  pads ends that meet hold, and with the tree stage's 0.1 ns it put 571
  buffers on the slices' outputs and the verdict ports, where every end
  met hold by 0.038 ns. Without it the extracted wires met the routed
  margin before any hold cell, at +0.072 ns (run ``top-buffers-5``).
  After detailed
  routing the route stage repairs slew, setup at the slow corner and hold
  at the fast one on those files, in rounds that route only the changed
  nets and go on while a margin misses and setup still gains 5 ps. The ECO
  stage then repairs what remains in the same way. At the top both keep
  0.2 ns of setup in hand, since at 0.1 ns the route stage stopped at
  +0.115 ns (run ``top-buffers-1``). On the release 1.1 top
  the route stage found +0.190 ns and both margins met, so neither stage
  added a cell (run ``top-route-9``). With the SRAMs tapped late it had
  taken the top from -0.029 to +0.084 ns with 102 cells (run
  ``top-route-8``).
- Cells that repair adds join the fenced region that they stand in, or the
  one group of all the cells that they are wired to, so that a hold buffer
  at an SRAM pin is not legalised in the band.
- The top's reset pin stands on the east edge 10 um below the clock, where
  the band's rows reach the edge, and the synchroniser's two flops are fixed
  in the open row nearest it (37.8 um).
- Electrical repair has no longest wire. A limit of 600 um placed repeaters
  over the macros and slices, where legalisation moved them far, and the
  final setup fell to -1.54 ns (run ``top-route-7``). Repeaters stand in the
  way channels, which every bus between the outer ways and the band
  crosses, and in the band. ``make repeater-image`` draws the 40 longest
  nets with them (``doc/images/fw_top_repeaters.png``).
- Before the antenna repair each slice input away from the west edge gets
  a diode 12 um outside the slice (86 for each slice). The router's own
  antenna check counts no gate area on the abstract's pins, and with the
  top's noise repair off ``test_mode`` reached two slices on one long
  Metal4 wire, ratio 683 at sign-off (run ``signoff-13-1``).
- At the top, repair against neighbours' noise is off (``noise_repair``),
  since no limit asks for it and it buffered small nets about 650 times
  more on the gated top.
- The top's paths into the slices' inputs are bound by the slices' port
  budgets less 0.25 ns, from the launching register's clock pin, in every
  layout stage (``slice_input_budgets``, ``flow/slice_budgets.tcl``). The
  slices' timing views alone leave them about 2 ns looser, and with
  placement adding no buffers of its own the config write data missed its
  3.85 ns budget by 0.40 ns in flat timing.
- After its own rounds the top's ECO stage repairs against the crosstalk
  bound that flat timing holds both levels to: it reads each corner's file
  with the coupling counted twice late and not at all early, routes the
  long signal nets (30 um and more) of the paths that miss at twice the
  layers' spacing (``signal_double_space``), repairs in the same rounds,
  and repeats while such nets remain. The cells that it adds are named
  ``xtalk_*`` and counted apart by ``make buffer-count``. Repair alone
  stalled near -0.9 ns on deep paths; with the victims spaced the bound
  went from -2.26 to +0.02 ns with 142 cells (run ``crosstalk-1``).
  Before each pass's victims are routed again, each logic cell on those
  paths moves to the median of the other pins on its nets where that
  saves more than 100 um of wire (``crosstalk_pull_gain``). The tree
  stage's repair had rebuilt the way-1 hit merge, and ``join_groups`` put
  one of its gates into the group of way 1's state macro for standing near
  it, so the path ran 450 um north into the channel and back. Its gates
  were at their largest size, the repair could mend nothing behind that
  worst end, and the bound stalled at -1.0 to -1.6 ns (runs
  ``top-reset-1`` and ``-2``). A grouped cell leaves its group only when
  none of its nets' other cells is in that group, and a cell never moves
  into another fenced region, where legalisation would put it back.
  The stage times the slices by their views, which count the coupling
  inside them once, so in these passes the top's outputs that the slices
  drive (``scan_out`` and the header credits) are held to their output
  delays and 0.35 ns more, the slices' own loss under the bound (a slice
  flop to ``scan_out[4]`` missed by 0.196 ns in run ``crosstalk-2``).
  After the passes come up to three rounds of antenna repair and detailed
  routing, as in the route stage, since the victims' new routes had left
  five Metal4 nets over the antenna ratio (run ``signoff-14-1``). For these
  rounds and every check after them, each slice input counts its gate area
  on every layer (``antenna_block_masters``), as sign-off's check reads
  the slice's abstract. The abstract gives the layer at which the slice's
  own wiring first reaches the gate, and read that way the flow passed a
  Metal4 net into ``u_slice1`` at ratio 882.99 at sign-off (run
  ``antenna-lef-1``). The passes keep the abstract's own reading: with a
  copy of the abstract read from the floorplan on, the router's own antenna
  cures moved their detailed routes, and they took five passes instead of
  two (run ``top-antenna-2``).
- The reset, scan-enable and test-mode trees are routed like the clock's:
  every net that feeds a buffer, an inverter, the reset bypass or a slice
  pin goes on ``static_double_space`` before the global route, and the
  nets at the flops' pins keep the default rule. Their coupling share
  fell from 39 to 52% to 0.1 to 25%, for about 0.02 ns of setup at the
  route stage (run ``static-rule-2``).
- The tree stage mends only the hold ends that miss at the top, since its
  0.1 ns margin padded up to 806 scan data pins that met hold; the SRAMs'
  data inputs keep their own delay cells (run ``top-hold-2``).
- The gates between the slices' credit pins and their ports are kit cells
  (``port_gates``), kept from before global placement and moved beside
  their ports' buffers in the port rows (run ``top-credit-1``).
- The reset and scan-enable trees' buffers and the nets that they drive are
  kept through repair, which had taken nine in ten buffers down to
  ``buf_1``. A net on the way that no planned buffer drives, such as the
  inverted scan enable to the top's SRAM enable gates, is left to repair,
  and placement's electrical repair runs with ``scan_en`` and
  ``test_mode`` free, since repair passes over nets that case analysis
  holds constant.
- After the final extraction the router's violations and wiring faults
  must be zero (``check-route``), and negative slack in the final reports
  must be listed in ``signoff/pending`` (``check-slack``).

Congestion and pictures
-----------------------

``make congestion`` runs a global route on the placed database in the
router, which changes nothing and writes the congested gcells to
``reports/5_place_congestion.rpt`` (about 35 s at the top in run
``top-place-7``). ``make images`` draws the placed layout from the DEF in
OpenROAD, with the supply nets hidden, and ``flow/congestion_map.py`` draws
the congestion map from the router's report: the die, the macros, and each
gcell over capacity, yellow at capacity and red at twice its capacity and
above. The picture session routes nothing, since a global route of its own
took far longer than the router's at the top. In ``doc/images`` the
congestion maps are from runs ``slice-place-3`` and ``top-route-3``, the
placed layouts from the layouts of run ``top-route-5``, and the final
layouts and the repeater picture from run ``release-1``.

The slice routes globally with no overflow (19.3% of the tracks, run
``slice-place-3``). The top now does too, at 23.0% of the tracks (run
``top-route-3``), down from an overflow of 26,888 (run ``top-place-8``). The
router's estimate still puts 2.8% of the die above what detailed routing can
fill, at most 120%, in the band's top rows under the bucket macro.

Over the macros beside the centre band only TopMetal1 runs vertically, so
every net between the band and the north or south units crosses there or in
the spine. Three changes brought the nets across the bucket macro's row from
1,420 to 846 (run ``top-route-3``):

- Synthesis keeps each way and each receive queue whole, and each way's
  registers and own logic are fenced in its channel. Only a queue's head,
  the key, the victim bus and the ways' results now cross.
- The scan enable and the reset enter each fenced region through one buffer
  of their own, where before the leaves of their trees stood in the band.
- Cells that placement and repair add join the region beside them, tie
  cells at the macro pins included.

Fencing the ways on a flat netlist made matters worse (an overflow of
133,830 in a try of run ``top-route-3``), since synthesis had merged the
ways' selects with the band's logic. Widening the channels without fencing
them did too, because the placer filled them with other cells (run
``top-route-1``).

Metal-only ECO
--------------

A functional change after a release is made on the released, filled final
layouts with the spare cells, as a metal-only ECO. Each level's edits are a
file of ``eco_connect INSTANCE PIN NET`` calls (``ECO_EDITS_LEVEL``), each
moving one pin onto a net, which is made if it does not exist. Without a
fix of its own, each level takes a function-neutral test edit, which
``tests/cases/eco_test_edit.tcl`` writes for the released layout: the spare
buffer of one spare group (``core_10`` in the slice, ``band_10`` at the
top) goes in front of the data pin of the nearest register, so the ECO'd
netlist must still equal the RTL.
``flow/eco_layout.tcl`` reads the level's ``8_final.odb``, makes the edits
and refuses clock and scan pins, supply and clock nets, and a net left with
two drivers or loads without one. Only the edited nets lose their wires.
Every other signal net, clock nets included, is made special while the
router runs, so that its wiring counts as fixed metal, and the mark is
cleared before anything is written. Left free, the router moved untouched
wires as soon as an edit was large (run ``eco-flow-1``). The script then
checks the wiring, extracts and times each corner as the final stage does,
and writes the final stage's files and reports to ``build/eco_test/LEVEL``
(``ECO_NAME`` names another folder).

=========================== ===================================================
Target                      Work
=========================== ===================================================
``eco-layout``              The level's ECO layout and GDS, the wiring check
                            against the release and ``check-route``
``eco-views``               The ECO slice's abstract and Liberty views, and
                            the abstract against the release's
``eco-all``                 The slice, its views, then the top on them
``eco-image``               The edited nets and used spares, framed, with the
                            macros (``doc/images/LEVEL_ECO_NAME.png``)
``eco-TARGET``              Any other target on the ECO layouts, such as
                            ``eco-check-slack`` or ``eco-flat-timing``
=========================== ===================================================

These run a make with ``FINAL_LAYOUT=eco`` and the ECO folder as
``BUILD_ROOT``, in which the final layout comes from the ECO rule instead of
the final stage, so every check reads the ECO layouts and the top reads the
ECO slice's views. ``ECO_EDITS_fw_slice`` and ``ECO_EDITS_fw_top`` name
other edit files. ECO runs take 4 threads. The release's own make is
unchanged by the ECO.

- The wiring check (``flow/eco_compare.py``) compares the two DEF files. It
  fails on any cell added, removed, moved or resized, on a change of the
  supply wiring, and unless the nets whose wiring changed are exactly those
  whose pins changed, which must be the nets that the script edited.
- The abstract check (``flow/lef_compare.py``) fails unless the ECO slice's
  abstract keeps the release's outline, pins and obstructions. Antenna
  figures can follow an edited net and are listed only.
- A spare whose pin lies under a held wire can't be reached. The script
  lists such wires in ``reports/eco_crossings.rpt`` before it routes, and
  the router then stops with the pin named. Six of the slice's 21 spare
  MUX2 outputs were covered so in release 1.2 (run ``eco-flow-1``). Since
  release 1.3 the route stage keeps every free spare output clear: a Metal2
  obstruction over the output's own shapes, with the spares held in place,
  from the first global route until the final stage removes them.
  The ECO's detailed route cures antenna violations with metal bridges
  alone, since the router's own cure otherwise puts diodes in fill cells'
  places (three in a stress edit at the top, run ``eco-stress-2``).
  ``make spare-access`` (``flow/spare_access.tcl``) fails unless no other
  net's wire or via lies over such an output on Metal1 or Metal2, and
  counts the inputs and chained flop outputs so covered; its self-test
  draws a wire over one output (run ``spare-access-1``).
- ``reports/eco_spares.rpt`` gives each region's spares used and left, and
  ``check-spares`` (``flow/eco_spares.tcl``) fails unless every region keeps
  at least 1% of its cells as unused spares and the used spares are exactly
  those that the edits name. Its self-test runs it on the release's layout,
  where the named spares are still unused.
- ``eco-equiv-final`` proves each ECO'd netlist equal to the RTL with the
  level's jobs (replace and paired at the slice; replace, the polarity
  copy both ways and paired on it at the top). The checked copy leaves out
  only the spares that nothing uses. ``eco-equiv-selftest`` moves one input
  of the first used spare onto the other tie, which every job must find.
- Release 1.2's edits, found in the release 1.1 netlists, its patches and
  its sign-off configurations stay at commit ``6edbe7f``.

Continuous integration
----------------------

``make ci`` runs ``flow/ci.sh`` from a clean checkout, builds both levels
under ``build/ci`` and runs every step even when an earlier one failed. Each
step's log is in ``build/ci/logs``, and the last line reads ``N passed, M
failed``. The target fails on any failed step.

- The flow at full size: the slice from synthesis to its final layout and
  views, then the top to its final layout.
- At each level: ``check-slack`` and ``check-route`` on the final layout,
  ``check-floorplan``, the floorplan and grid self-tests, and ``early``,
  whose sign-off run fails on an unconstrained endpoint or a constraint that
  matches nothing.
- The scan shift and four-state reset simulations of both final netlists,
  utilisation at both levels, the slice channels, flat timing and the clock
  check, each with its self-test, and the IR split's self-test.
- ``equiv`` and ``equiv-selftest`` on each final netlist.
- At each level, sign-off with ``--only lock,design,bench,coverage``, and the
  mutants (``--only mutants -j 8``), which need only the sources and run
  beside the flow from the start. Their outputs go to ``build/ci/signoff``.
- The ECO stage with the test edit of each level on the layouts just
  routed: the wiring and abstract checks, the ECO layouts' slack and spare
  checks, the equivalence of each ECO'd netlist to the RTL, the slice's
  timing arcs against the release's, and the self-tests of those checks
  but the equivalence self-test, whose jobs run to their budget at the top
  and which ``make signoff`` runs.
