Release 1.2: power breakdown, buffer count and SRAM clock wire
==============================================================

Release 1.3 must spend less power and fewer cells than release 1.2. We
measured where release 1.2's power goes, how many buffers its final layouts
hold and how long the routed clock wire to each SRAM is, with three new
make targets, before any change. Release 1.2 is the build of run
``release-1-2`` (final layouts ``eco1/fw_slice`` and ``eco1/fw_top``, DEF
md5 ``e61478dd`` and ``e84ef820``, netlists ``78c4e240`` and ``dbd04263``,
sign-off runs ``fw_slice_eco1`` and ``fw_top_eco1``). The current layouts
are the full-layer layouts of release 1.2's RTL that ``make`` builds on
main (``build/fw_slice`` and ``build/fw_top``, DEF md5 ``75adb2cd`` and
``2d7d0ea9``, netlists ``6df031a2`` and ``03dd23fa``). They have no
sign-off run yet, so their power is not broken down here.

The release 1.2 figures came from commands of this form, with the outputs
in ``build/measure/rel12/LEVEL``::

    make LEVEL=fw_top BUILD_ROOT=RELEASE/build/eco1 SIGNOFF_OUT=RELEASE/build/signoff \
      SIGNOFF_SUFFIX=_eco1 MEASURE_OUT=build/measure/rel12/fw_top power-breakdown

and the same for ``buffer-count`` and ``clock-wire`` at both levels. The
power target took 21 s at the slice and 49 s at the top, and the other two
2 to 4 s.

Power
-----

``make power-breakdown`` reads the sign-off run's per-instance power
(``power/instances.tsv``, typical corner, ``+test=workload`` annotation)
and sorts every cell into a category by its Liberty function and name. The
flops' clock-pin share is not in that table, so ``flow/power_clock_pins.tcl``
measures it in OpenROAD on the run's own DEF, typical parasitics, port
loads, annotation and macro views. It first writes each flop's power as
annotated, which must match sign-off's flops within 0.1% (it matched to
0.00005 mW at the slice and 0.0001 mW at the top). It then stops every
non-clock pin of every flop, its output included, while each keeps its
annotated duty, and writes each flop's power again. What remains is the
power that the clock pin draws with the data still, and the rest of the
flop's power counts as registers.

======================================= ======= ========= ========= ======== ======
Category                                Slice   Slice     Top       Top      Share,
                                        cells   mW        cells     mW       top
======================================= ======= ========= ========= ======== ======
SRAMs                                   3       3.241     9         32.411   17.7%
Clock tree buffers and inverters        1,491   5.757     1,358     14.699   8.0%
Clock gates                             112     0.218     0         0.000    0.0%
Flops' clock pins                       4,850   10.890    6,390     31.705   17.3%
Registers (rest of the flops)           4,850   0.692     6,390     5.350    2.9%
Repair buffers                          4,620   0.551     5,455     3.900    2.1%
Crossing buffers (kept)                 0       0.000     911       2.062    1.1%
Hold buffers                            119     0.011     353       0.038    0.0%
Port buffers                            315     0.134     521       0.332    0.2%
Macro pin buffers and delay cells       144     0.018     613       0.331    0.2%
Reset tree, region feeds, other buffers 1       0.000     1,290     0.003    0.0%
Other logic                             35,418  0.457     66,317    4.581    2.5%
Leakage, every cell                     47,073  0.007     83,217    0.014    0.0%
Slices, 4 at ``fw_slice_eco1``'s power  --      --        4         87.899   47.9%
Total                                           21.975              183.324  100%
======================================= ======= ========= ========= ======== ======

Each row but the leakage one gives internal and switching power, and the
leakage row holds every cell's leakage. Other logic includes 22,919 fill,
decap, tap and antenna cells at the slice and 39,574 at the top, which draw
only leakage. The assembled total matches sign-off's ``power_mw``::

    PASS  assembled 21.975 mW, sign-off's power_mw 21.975 mW (within 0.1%)
    PASS  assembled 183.324 mW, sign-off's power_mw 183.324 mW (within 0.1%)

Across the assembled block the clock network draws 113.9 mW of 183.3 mW
(62%): 46.4 mW at the top and 16.9 mW in each slice. Of that, 75.3 mW are
the flops' clock pins. The SRAMs draw 45.4 mW (25%), the buffers outside
the tree 6.7 mW at the top and 0.7 mW in each slice (5% in all), and the
registers' data, the other logic and leakage the rest.

The registers are grouped by RTL name in ``power/registers.tsv``, with each
group's bits, power, clock-pin share and output changes per cycle (the
output's toggle rate over the clock's). The flops mostly hold:

=================================== ====== ========= ========== ===============
Register (top 5 of each level)      Bits   Total mW  Clock pin  Output changes
                                                     mW         per cycle
=================================== ====== ========= ========== ===============
``u_way0..3/newer_entry`` (each)    128    0.82      0.60       0.15
``u_req_rx0..3/incoming`` (each)    144    0.74      0.69       0.035
``u_req_rx0..3/entry[0..1]`` (each) 144    0.72      0.69       0.018
``u_rule.vector`` (slice)           128    0.717     0.712      0.002
``u_req_tx.req_key`` (slice)        104    0.536     0.495      0.037
``u_parser.key`` (slice)            104    0.535     0.495      0.037
``u_req_tx.key_store[0..4]`` (each) 104    0.50      0.50       0.007
``u_cfg.held_data[0..1]`` (each)    64     0.358     0.358      0.000
=================================== ====== ========= ========== ===============

Registers whose outputs change in fewer than 5% of the cycles hold 3,715
of the top's 6,390 flop bits and 19.8 mW, and 4,408 of the slice's 4,850
bits and 10.5 mW (42.0 mW for the four slices).

Recovery plan
-------------

The bar of release 1.3 is 165.0 mW, 18.3 mW below release 1.2. From the
breakdown:

- Clock gating of the holding registers gives the most. Their clock pins
  draw most of 19.8 mW at the top and of 42.0 mW in the slices, and the
  leaf buffers behind a closed gate stop too. The slice counts four times,
  so its key stores, rule vector, config holding registers and header beats
  come first, then the top's receive queues (``incoming`` and ``entry``)
  and the ways' registers.
- SRAMs are the second largest item (45.4 mW). How much of it is spent in
  cycles without an operation is not split out here, and needs the select
  and write-enable activity of the bench.
- Buffers outside the tree draw 6.7 mW at the top (repair 3.9 mW, crossings
  2.1 mW) and 0.7 mW in each slice. Halving them, which the buffer bar
  asks for, is worth about 4 mW in all.
- Other logic and register data are small (4.6 and 5.4 mW at the top), so
  operand isolation and downsizing come last.

Buffer count
------------

``make buffer-count`` (``flow/buffer_count.py``) reads the final netlist and
the typical Liberty files. A buffer is a cell with one input and one output
whose function is the input, a delay cell is such a buffer whose fastest arc
is at least twice the fastest buffer's (the three ``dlygate4sd`` cells), and
an inverter pair is an inverter whose output drives only another inverter.
A pair counts as one. Cells in the fan-in of any clock pin (flops, clock
gates, SRAMs, the slices), through buffers, inverters and clock gates, are
the clock tree. The other origins follow the names that the flow's scripts
and repair give to the cells they insert.

=================== ========== ========== ========== ==========
Origin              Slice 1.2  Slice now  Top 1.2    Top now
=================== ========== ========== ========== ==========
Repair              2,828      2,806      4,498      4,987
Crossings           0          0          911        900
Hold                119        135        353        518
Macro pins          144        155        613        626
Reset tree          0          0          1,250      1,250
Region feeds        0          0          32         32
Synthesis, other    2          1          39         47
Clock tree          1,491      1,385      1,358      1,366
Spares              21         21         49         49
Ports               315        315        521        521
Counted for the bar 3,093      3,097      7,696      8,360
=================== ========== ========== ========== ==========

The bar is at most half of release 1.2's top figure, 3,848
(``BUFFER_BAR_fw_top``). The slice has no bar and is reported only::

    FAIL  buffers outside the clock tree, the spares and the port buffers: 7696 (at most 3848)
    FAIL  buffers outside the clock tree, the spares and the port buffers: 8360 (at most 3848)

By function the top holds 7,696 such buffers, where the names alone give
4,995 (``rebuffer`` and ``crossing_buffer``). The count includes the
1,250 kept reset tree buffers and the 613 macro pin cells, which the bar
does not leave out.

SRAM clock wire
---------------

``make clock-wire`` (``flow/clock_wire.py``) finds each SRAM's clock pin in
its Liberty view as the pin that clocks the write of the port that is also
read (``A_CLK``, not the BIST clock), and the pin's shapes in the LEF. On
the routed DEF it builds a graph of the net's wire segments and vias, with
nodes where a segment ends, meets another or crosses a pin shape, and takes
the shortest path from the driver's output pin to the SRAM pin. The
straight distance runs between the two pins' centres.

================================ ============== ======== ======== ======= ======== ========
SRAM clock pin                   Driver, 1.2    Path     Net      Sinks   Straight Path now
                                                um       um               um       um
================================ ============== ======== ======== ======= ======== ========
slice ``u_act.u_mem``            clkbuf_6_4     220.9    369.7    8       161.1    282.8
slice ``u_vec_hi.u_mem``         clkbuf_6_51    193.7    324.5    8       144.9    231.7
slice ``u_vec_lo.u_mem``         clkbuf_6_46    221.9    373.5    8       186.4    238.0
top ``u_bucket.u_mem``           clkbuf_9_19    337.8    703.9    7       285.9    336.4
top ``u_way0_key.u_mem``         clkbuf_10_142  350.6    393.9    3       295.6    394.4
top ``u_way0_state.u_mem``       clkbuf_10_141  90.7     443.9    8       83.7     286.9
top ``u_way1_key.u_mem``         clkbuf_10_137  338.8    491.5    6       244.6    241.8
top ``u_way1_state.u_mem``       clkbuf_9_15    452.9    1164.4   7       428.1    446.4
top ``u_way2_key.u_mem``         clkbuf_9_4     287.6    550.7    7       219.9    288.5
top ``u_way2_state.u_mem``       clkbuf_9_8     213.4    723.9    8       152.9    523.2
top ``u_way3_key.u_mem``         clkbuf_9_0     526.7    1039.7   6       391.3    448.0
top ``u_way3_state.u_mem``       clkbuf_9_1     167.2    545.3    8       120.3    162.7
================================ ============== ======== ======== ======= ======== ========

Only ``u_way0_state`` of release 1.2 meets the bar of 100 um, and none of
the current layouts' 12 SRAM clock pins do. Each slice copy is the same
layout, so the three slice pins stand for all 12.

Checks and self-tests
---------------------

``flow/ci.sh`` runs ``buffer-count`` at the top and ``clock-wire`` at both
levels after the layout, with their self-tests, and ``flow/signoff.sh``
runs the same after the sign-off runs, with ``power-breakdown`` at both
levels. The three checks fail on the current layouts, as expected, and
``signoff/pending`` lists them with their figures, so they show as open.

- ``buffer-count-selftest`` (both levels, on the current netlists): the
  level's own figure as the bar passes, a copy with one inverter pair and
  one buffer added fails with that figure plus 2, a copy with one cell
  renamed to ``sg13g2_buf_99`` fails as a cell that the Liberty lacks, and
  a missing netlist fails.
- ``clock-wire-selftest`` (both levels, on the current DEFs): the layout
  passes at 1,000 um, a copy whose first SRAM clock net takes a 1,200 um
  detour on Metal2 fails at 1,274.2 um (slice) and 1,550.8 um (top), a
  copy with that net unrouted fails with no routed path, and a missing DEF
  fails.
- ``power-breakdown`` fails on a missing input file, an unparsed line of
  the power table, flops that differ from the netlist's, a clock-pin run
  that does not reproduce sign-off's flop power within 0.1%, a flop whose
  clock-pin share exceeds its total, categories that do not add up to the
  level's cells, and an assembled total more than 0.1% from ``power_mw``.
- ``power-breakdown-selftest`` (both levels, on release 1.2's sign-off
  runs): a copy of the power table without one flop's line fails as a
  netlist cell without power, a copy with an unreadable line fails, and a
  copy of the report whose ``power_mw`` is 1% higher fails the assembled
  total (22.194 against 21.975 mW at the slice, 185.157 against
  183.324 mW at the top).

Not checked
-----------

- The clock-pin share assumes that a flop whose data does not toggle draws
  only clock power, at its annotated state probabilities. Glitches are out,
  since sign-off's activity comes from a run without cell delays.
- Origins other than the clock tree rest on instance names. A renamed cell
  moves to synthesis and other, which the bar still counts.
- The clock wire is the path along the routed segments' centre lines. Pin
  shapes are taken from the LEF, and a route that reaches a pin only
  through a patch (``RECT``) without a segment or via inside the shape
  would read as unrouted.
- The current layouts changed while we measured (rebuilt at 07:46 and
  07:50). The figures above are those of the md5 given, and the clock-pin
  runs of the current layouts were not made, for lack of a sign-off run.
