Implementation flow
===================

Both levels are built by the same stage scripts in ``flow/``, driven by the
Makefile. Each stage reads the previous stage's database and writes its own,
so a change restarts at the stage that it touches. Settings are kept by stage
in ``flow/fw_slice.tcl`` and ``flow/fw_top.tcl``, and the make-level settings
(sources, macros, views) in ``flow/fw_slice.mk`` and ``flow/fw_top.mk``. The
tools that run each step are listed in ``tools/README.rst``.

Stages
------

=========== ======================= ============================================
Target      Checkpoint              Work
=========== ======================= ============================================
synth       ``1_synth.v``           Synthesis at the slow corner, every RTL
                                    register kept under its name, scan flops
                                    barred
floorplan   ``2_floorplan.odb``     Outline, tracks, macros with halos, pins,
                                    blockages and cell regions, rows cut round
                                    the macros
scan        ``3_scan.odb``          Every flop swapped for its scan twin, scan
                                    enable on ``scan_en``
pdn         ``4_pdn.odb``           Power grid, ``check_power_grid`` on VDD and
                                    VSS
place       ``5_place.odb``, DEF    Timing-driven global placement, electrical
                                    repair, detailed placement, timing reports
=========== ======================= ============================================

Other targets work on the placed database: ``views`` (the slice's abstract
and one Liberty view per corner), ``congestion`` (a global route that changes
nothing), ``images`` (pictures under ``doc/images``), ``check-floorplan``,
``check-floorplan-selftest`` and ``early`` (the early sign-off run). Every
target takes ``LEVEL=fw_slice`` or ``LEVEL=fw_top``, and the outputs go to
``build/LEVEL``. The top's synthesis reads the slice's placed abstract and
slow Liberty view, with ``fw_slice`` a black box.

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
- Die. The slices are 10 um from the west edge, with 20 um margins and three
  30 um channels, so the die is 130 um taller than four slices. The east
  strip is the 180 um spine, a 512x64 macro with two 10 um halos and a 15 um
  margin, 999.48 um. With a height of 1.2 times the width, a die of at most
  7 mm2 is 2,415 x 2,898 um, and a slice at most 1,405.75 x 692.07 um.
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

Partition budgets
-----------------

A slice has one set of port budgets, which must hold in each of its four
positions.

- West ports. A slice's header pins lie 10 um inside the block's west edge,
  opposite the block's own header pins, in every position. The top adds only
  that wire, so the slice takes the block's budgets as they are: 3.46 ns of
  input delay on ``hdr_*`` inputs and 3.08 ns of output delay on
  ``hdr_credit``.
- East ports. Every east port is registered on both sides of the boundary,
  and the top's registers (``fw_req_rx`` and the slice write registers) lie
  in a box of the spine against each slice's east pins. The crossing is then
  the same in all four positions, and the period is split evenly: 3.85 ns of
  output delay on ``req_*`` and 3.85 ns of input delay on ``req_credit``,
  ``cfg_wr_*``, ``rst_n`` and ``cfg_allow``. With 230 ps of uncertainty each
  side keeps 3.61 ns for a flop, a buffer and a wire of under 200 um.
- Scan ports. ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode`` get
  40% of the mode's period, 8 ns while shifting.
- Clock. Budgets count from the mean clock arrival at the slice's registers,
  and the top taps each slice's clock pin, at the middle of its east edge, at
  matched latency. Skew between positions is then held by the top's tree.

The same entries stand under ``[[timing.port]]`` in the slice's sign-off
configuration.

Top floorplan
-------------

The top's die is 2,414.92 x 2,896.96 um. The four slices stand at x = 10 um
in R0, slice 0 north, 20 um from the north and south edges and 30 um apart.
East of them lie the 180 um spine and the macro column. Way 0 and way 1 stack
down from the north edge and way 3 and way 2 up from the south edge, each as
its key macro (R0) over its state macro (MX) with a 90 um channel between
them, pins facing the channel. The bucket macro (R0) heads the centre band.

Cells may stand only in three kinds of region, and the rest of the strip is
under hard placement blockage:

- the four way channels, 784.48 x 70 um between the halos,
- a fenced box in the spine beside each slice's east pins, 420 um tall and
  as wide as that slice's receive queue needs at 62%,
- a box across the centre band, sized so that it and the channels hold all
  other cells at 62%, flops counted at their scan size.

The floorplan stage computes the boxes from the netlist, so they follow the
RTL. The top's grid has Metal1 rails, upright TopMetal1 straps (2.2 um at a
75.6 um pitch) over its own rows, and flat TopMetal2 straps (5 um at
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
- Every macro inside the core, fixed, and in its orientation; no cell within
  a macro's 10 um halo; every instance placed.
- Every pin on its side, and at the top each header group beside its slice.
- Every flop a scan flop with its enable connected, and the clock gates'
  test enables connected. Each chain is traced from its scan input port,
  through scan data pins and any buffers that repair put on the way, to its
  scan output port, and the chains together must hold every scan flop.
- Signal routing up to the level's top layer, no signal pin above it, and no
  supply wire above the top supply layer, as the limits give them.

``make check-floorplan-selftest`` turns a macro, moves a cell into a halo
and cuts a chain in a copy of the placed database, and passes only if the
check fails on each of them.
