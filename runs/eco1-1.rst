ECO 1: release 1.2 in the metal layers of release 1.1
=====================================================

Release 1.2 gives ``SYN_RCVD`` the short timeout at the top and honours a
config frame in the slice only untagged. We made both changes on the
release 1.1 layouts of commit ``53cae6e``, rebuilt byte for byte from main
(``8_final.def`` md5 ``296de52b`` for the slice and ``64174d19`` for the
top, as in run ``release-1-1-final``), with the spares and without a cell
change. The edits are those of ``eco/fw_slice.tcl`` and ``eco/fw_top.tcl``
as written by ``eco/find_edits.py``. Every step ran at 4 threads in the
lead build folder.

Logical edits
-------------

In all 20 copies of the timeout select, synthesis made the long select as a
NAND2 of ``!state[0]`` and ``state[2] xnor state[1]``. The generator finds
that gate in each copy by its truth table over the copy's three state
flops, checks its inputs the same way, and takes the nearest free spare of
the kind needed, at the least sum of squared distances. Release 1.2 needs
``!(state[0] & state[2])`` in place of ``!state[0]``. Where the gate is a
``nand2b`` the inverted input ``A_N`` moves onto a spare ``mux2`` that
passes ``state[2]`` when ``state[0]`` is high and its tied-low input
otherwise. Where the gate is a ``nand2`` its ``!state[0]`` input moves onto
a spare ``nand2`` of ``state[0]`` and ``state[2]``. The generator evaluates
the edited gate again and stops unless it gives the release 1.2 select.

The slack is the worst setup slack at the edited gate's output at the slow
corner in ``func``, on the flow's extraction scaled as sign-off's, before
(release 1.1) and after the ECO. The distance runs from the gate to the
spare.

================= ====================== ======== ==== ================ ========= ======== ========
Copy              Gate                   Cell     Pin  Spare            Distance  Slack    Slack
                                                                        (um)      before   after
================= ====================== ======== ==== ================ ========= ======== ========
Way 0, row        ``u_way0/_1846_``      nand2    B    way0_01_nand2_1  33        1.079    1.201
Way 0, newer      ``u_way0/_1672_``      nand2b   A_N  way0_00_mux2_0   175       1.202    0.804
Way 0, older      ``u_way0/_1761_``      nand2b   A_N  way0_01_mux2_0   8         1.657    1.548
Way 1, row        ``u_way1/remap15579``  nand2    B    way1_01_nand2_0  43        1.646    1.536
Way 1, newer      ``u_way1/_1722_``      nand2b   A_N  way1_00_mux2_0   161       1.591    1.267
Way 1, older      ``u_way1/_1879_``      nand2b   A_N  way1_01_mux2_0   33        1.620    1.447
Way 2, row        ``u_way2/_1643_``      nand2    B    way2_01_nand2_0  65        1.562    1.339
Way 2, newer      ``u_way2/_1900_``      nand2b   A_N  way2_00_mux2_0   111       1.729    1.352
Way 2, older      ``u_way2/_1818_``      nand2b   A_N  way2_01_mux2_0   78        1.740    1.489
Way 3, row        ``u_way3/_1946_``      nand2    B    way3_01_nand2_0  56        1.436    1.269
Way 3, newer      ``u_way3/_1833_``      nand2    A    way3_01_nand2_1  54        1.681    1.459
Way 3, older      ``u_way3/_1935_``      nand2b   A_N  way3_01_mux2_0   63        1.550    1.300
Stash slot 0      ``_20700_``            nand2b   A_N  band_09_mux2_0   73        1.565    1.254
Stash slot 1      ``_20793_``            nand2b   A_N  band_13_mux2_0   86        1.586    1.251
Stash slot 2      ``_20619_``            nand2b   A_N  band_14_mux2_0   116       1.586    1.259
Stash slot 3      ``_20525_``            nand2b   A_N  band_10_mux2_0   69        1.463    1.251
Stash slot 4      ``_20930_``            nand2b   A_N  band_05_mux2_0   190       1.299    0.850
Stash slot 5      ``_20883_``            nand2b   A_N  band_06_mux2_0   189       1.255    0.571
Stash slot 6      ``_21112_``            nand2b   A_N  band_11_mux2_0   165       1.299    0.837
Stash slot 7      ``_21037_``            nand2b   A_N  band_15_mux2_0   180       1.382    0.893
================= ====================== ======== ==== ================ ========= ======== ========

Spare names drop the prefix ``spare_``. The top's spare inputs come off
their group's tie-low net, so each copy changes the pins of four nets (the
``state[0]`` and ``state[2]`` nets, the tie and the spare's new output),
and a ``nand2`` copy of a fifth, the old ``!state[0]`` net. In way 0's
memory row that net was the only load of the inverter ``u_way0/_1845_``,
which now drives nothing. The equivalence checker lets it off as a cell
that only loads a net.

In the slice ``u_parser.config_len_q``'s data input moves from the length
test ``_13736_`` onto ``spare_core_11_mux2_0`` (107 um away), which passes
it when ``net7222``, the data input of ``u_parser.at_q[0]`` (``!tag0``), is
high. Four nets change their pins: the length test, ``net7222``, the tie
and the spare's output.

The netlist stage (``make eco-netlist``) applied the edits to each release
1.1 netlist, and the equivalence checker proved the result equal to the
patched RTL before the layout was touched: replace and paired at the
slice, replace, the copy both ways and the paired job on the polarity copy
at the top, each exit 0 in 1 to 8 s.

Layout
------

``make eco-all`` took 89 s for both levels. The wiring check compared each
ECO DEF with the release's:

========================== ========== ==========
Figure                     Slice      Top
========================== ========== ==========
Cells added, removed,      0          0
moved, resized
Nets whose pins changed    4          80
Nets rerouted              4          80
Other nets rerouted        0          0
Router violations, opens   0, 0       0, 0
Supply wiring changed      no         no
Spares used                1          20
========================== ========== ==========

.. image:: ../doc/images/fw_top_eco1.png
   :width: 360
   :alt: fw_top, the edited nets and used spares framed in the ways and the centre band

``make eco-image`` draws the edited nets and the cells on them, each net
framed, over the macros (``doc/images/fw_top_eco1.png`` and
``fw_slice_eco1.png``). The top's ECO added 5,596 um of wire. The longest new wires are the stash
slots' spare outputs (up to 250 um) and their ``state`` nets (up to
321 um, from 86 um). The slice's new abstract has the same 321 pins and 6
obstruction shapes as release 1.1's.

Spares used and left
--------------------

``make eco-check-spares`` on the ECO'd layouts (ties not counted):

=========== ====== ====== ========================
Region      Used   Left   At least (1% of cells)
=========== ====== ====== ========================
Slice core  1      251    239
way0..way3  3 each 45     27 or 28
queue0..3   0      36     18 or 19
band        8      244    213
=========== ====== ====== ========================

Every used spare is one that the edits name.

Timing
------

Both ECO sign-off runs passed (``signoff run signoff/NAME_eco1.toml
--record``, the slice before the top):

::

    SIGNOFF PASS fw_slice_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fw_top_eco1: 31 passed; not applicable: rebuilt, faults, record
    PASS  frozen       11 of 11 items passed (slice), 9 of 9 (top)
    PASS  goals        10 of 10 items passed (top): cells_added 0, cells_removed 0,
                       cells_moved 0, cells_resized 0, nets_rerouted 80 (at most 80)

The worst paths did not move:

====================== ======================= ======================= ===========================================
Figure                 Release 1.1             Release 1.2             Worst path, release 1.2
                       (``release-1-1-final``) (``eco1-1``)
====================== ======================= ======================= ===========================================
Slice setup, slow      +1.1432 ns              +1.1432 ns              ``u_vec_hi.u_mem/A_DOUT[2]`` to
                                                                       ``u_rule.vector[66]``
Slice hold, fast       +0.0621 ns              +0.0623 ns              ``u_cfg.held_data[0][3]`` to
                                                                       ``u_vec_lo.u_mem/A_DIN[3]``
Top setup, slow        +0.1908 ns              +0.1906 ns              ``u_arbiter.g_key[92]`` to
                                                                       ``u_way0/c_from_newer``
Top hold, fast         +0.0610 ns              +0.0610 ns              ``u_way3/newer_entry[39]`` to
                                                                       ``u_way3_state.u_mem/A_DIN[39]``
Flat setup, slow       +0.190 ns               +0.190 ns               inside the top, as above
Flat hold, fast        +0.061 ns               +0.061 ns               inside the top, as above
Power, workload        21.94 / 183.15 mW       21.97 / 183.32 mW       slice / top, typical corner
====================== ======================= ======================= ===========================================

Flat timing ran on both the flow's and sign-off's parasitics of the ECO'd
layouts (``make eco-flat-timing``), with no failing endpoint and every
slice port within its budget (header inputs at most 3.681 ns, credit at
most 3.198 ns, as in release 1.1). The change request placed the top's
worst path in way 2's age compare, from ``u_way2/state_word_q[1]``.
Sign-off's report of release 1.1 gives the arbiter-to-way-0 path above,
which passes no edited cell, so the paths through the edited cells are
those of the first table. Their worst slack fell from +1.079 ns to
+0.571 ns (stash slot 5, whose spare is 189 um away), and the gate's
output slack rose in way 0's memory row, whose spare ``nand2_2`` drives
the gate more strongly than the inverter did.

The clock check found insertion at most 2.323 ns and skew 0.485 ns at the
slow corner (2.321 and 0.484 ns in release 1.1), since the new wires couple
to some clock nets. The IR split on the two ECO sign-off runs gives an
assembled drop of 1.70 mV on ``VDD`` and 1.57 mV on ``VSS`` (1.69 and
1.57 mV). The model check passed at every corner of both levels, and the
pin plan check with 600 pin shapes, none differing.

Gate-level runs of the extended cases
-------------------------------------

The release 1.2 bench ran on the release 1.1 netlists in sign-off's gate
simulation (``--only gatesim``, on a configuration kept outside the
repository that names the release 1.2 design and the release 1.1 layouts):

- slice, synthesized and final netlist: ``config`` fails at cycle 8,379
  (the header after the one-tag frame), the other runs pass;
- top, synthesized and final netlist: ``tcp`` fails at cycle 4,029,
  ``aging`` at 19,741 and ``stash`` at 37,671, as on the RTL, and
  ``workload`` at 2,533, whose random traffic meets an expired ``SYN_RCVD``
  entry that the release 1.2 model expects. ``config`` passes there, since
  the top's bench runs the slices from the patched RTL.

On the ECO'd layouts all runs pass at gate level in both sign-off runs
below.

Equivalence
-----------

``make eco-equiv-final`` proved each ECO'd layout's netlist equal to the
patched RTL: slice replace and paired, top replace, copy, copy back and
paired on the polarity copy, all exit 0 (5 s or less, 8 s for the top's
paired job). The self-test moved one input of the first used spare to the
other tie. Every job failed to prove the moved copy. At the slice replace
ran out of its budget (exit 2, 261 s) and the paired job found unmatched
registers (exit 2, 13 s), each naming ``spare_core_11_mux2_0`` as a
suspect. At the top the same happened in 430 s and 28 s, naming
``spare_band_05_mux2_0``. The moved copy ends without an answer rather than with a
counterexample, so the self-test accepts exit 2 only with the moved spare
named.

What failed or was not checked
------------------------------

- The first whole sign-off run of the slice failed ``frozen`` on every
  routing layer: the table's ``layers`` names the layers that must not
  change, and it first listed Metal1 to Metal5. It now names the supply
  layers above the signal wiring, and ``frozen`` passes (11 of 11 at the
  slice). The run also needed a ``record`` row, written with ``--record``.
- Sign-off's gate simulation was not run on the ECO'd layouts with the
  release 1.1 bench.
- The aging run over the bucket time wrap (2,097,152 idle cycles) passed on
  the patched RTL and bench in 22 s, run by hand with the patched copy's
  files in place of the frozen ones; ``make signoff`` runs it on release 1.2
  only from the commit after ``6edbe7f``.
- The spare inputs stay on the ``dont_touch`` ties in every unused spare.
  A spare output that another net's wire covers cannot be reached while the
  other nets are held (run ``eco-flow-1``). None of the spares chosen here
  was covered.
