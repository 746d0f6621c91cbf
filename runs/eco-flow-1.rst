Metal-only ECO flow on test edits
=================================

The metal-only ECO (``make eco-layout``, ``eco-views``, ``eco-all``) was
run on the release 1.1 layouts of both levels with two small edit files of
our own, since the release 1.2 edits were not yet written. Neither edit is
meant to work logically. They exercise a spare gate wired onto two live
nets, a new net from its output to a moved load pin, an input moved onto a
tie net, and a load moved from one existing net to another. All runs used 4
threads, on the scripts of commit ``07e3cb2``.

Test edits
----------

``tests/cases/eco_fw_slice.tcl`` uses ``spare_core_05_nand2_0`` and
``tests/cases/eco_fw_top.tcl`` uses ``spare_way2_01_nand2_0``, the top's
edit in way 2's age compare.

=========================== ================= ================= ===============
Figure                      fw_slice          fw_top            Release 1.1
=========================== ================= ================= ===============
Pins moved                  5                 6
Nets with other pins        5                 7
Nets rerouted               5                 7
Cells added, removed,       0, 0, 0, 0        0, 0, 0, 0
moved, resized
Router violations, wiring   0, 0              0, 0              0, 0
faults
Setup, slow corner          +1.14 ns          +0.19 ns          +1.14, +0.19
Hold, fast corner           +0.06 ns          +0.06 ns          +0.06, +0.06
Spares used                 1 of 252 (core)   1 of 48 (way2)
Abstract against 1.1        321 pins and 6    (not a block)
                            obstruction
                            shapes, the same
=========================== ================= ================= ===============

The slack figures are the final reports' worst slack (``check-slack``
passes at both levels). ``make eco-all`` took 85 s. By the logs' times
the slice's layout with its extraction and GDS took about 28 s and its
three views 14 s, the top's layout and GDS about 37 s, and the rest went to
the wiring checks. Each ECO route took 1 to 2 s. The
slice's Liberty views differ from release 1.1's by a few picoseconds in
some arcs.

Holding the other nets
----------------------

``tests/cases/eco_stress_edits.tcl`` writes edit files that wire every
input of the chosen spares to the output of a NAND2 drawn at random across
the block and their outputs to the B input of another, seed 11. Each file
ran once with the other nets held (the flow as committed) and once with
``ECO_HOLD=0``, in its own ECO folder.

============ ========= ======== ========================= ===========================
Level        Spares    Edited   Every net free            Others held
                       nets
============ ========= ======== ========================= ===========================
fw_slice     NAND2,    326      11 other nets rerouted    326 rerouted, 0 violations,
             NOR2                                         0 faults, 29 s
fw_slice     all       721      26 other nets rerouted,   stops with DRT-0073: no way
             gates                three clock nets        into six spare outputs
                                  among them, 24 s
fw_slice     MUX2      84       (not run)                 DRT-0073 on six MUX2 outputs
fw_slice     O21AI     84       (not run)                 DRT-0073 on
                                                          ``spare_core_17_o21ai_0/Y``
fw_top       NAND2,    743      1,951 other nets          743 rerouted, 2,373
             NOR2                 rerouted, route 259 s   violations, 4 faults, 57 s
============ ========= ======== ========================= ===========================

Left free, the router moves untouched wires, clock nets among them, as soon
as the edit is large. In an experiment script outside the flow a dont_touch
mark on every other net changed nothing (19 nets still moved for 721 edited
ones). Held as special nets, no other net moved in any run, and the slice's
326-net edit routed clean.

Where a held wire covers the only Metal2 track over a spare's output pin,
the router finds no way in. At ``spare_core_00_mux2_0/X`` that is
``net243`` on Metal2 at x = 101.76 um, and at ``spare_core_01_mux2_0/X``
the clock net ``clknet_leaf_432_clk``. The script now lists every held wire
over a moved pin in ``reports/eco_crossings.rpt`` before it routes. The
list is wider than the blocked pins: it named seven MUX2 outputs, of which
six failed.

The top's stress edit is far beyond any real ECO: 743 nets across the die,
whose global route left 891 tracks of overflow near (1857.6, 921.6) um.
Free, the router made room by moving 1,951 nets. Held, it ended with 2,373
violations, most of them shorts on TopMetal1 and Metal5.

Release 1.1 unchanged
---------------------

With ``FINAL_LAYOUT`` in the Makefile and the ECO rules in place, both
levels were built again from synthesis in a scratch build root at 4 threads
(``make LEVEL=fw_top final BUILD_ROOT=build/rebuild THREADS=4``, 1.3 min
for the slice and 3.7 min for the top with the slice's views). The
``8_final.def`` and ``8_final.v`` of both levels have the same md5 as the
release 1.1 build: ``296de52b``, ``26ab2b2f`` (slice) and ``64174d19``,
``a2774b19`` (top).

Self-tests
----------

``make check-wiring-change-selftest`` and ``make check-abstract-selftest``
passed (4 cases each): the wiring check fails on a moved cell, a resized
cell, a shifted wire, an edit list that names a net whose pins stayed and a
missing DEF, and the abstract check on a moved pin, a dropped obstruction
layer and a missing file.

Not checked
-----------

- The release 1.2 edits, sign-off's frozen check and the sign-off runs on
  the ECO layouts. The edit files here are not functional.
- Flat timing, the clock check, the model check, the pin plan check and the
  simulations on the ECO layouts. They run as ``make eco-TARGET`` but were
  not run.
- A used spare whose pin lies under a held wire cannot be routed. The flow
  has no way to free a named neighbour, which would then count as a
  rerouted net. The edit plan must choose another spare.
- The picture (``make eco-image``) was drawn for the test edits and not
  kept.
