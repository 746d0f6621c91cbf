ECO: logical stage and equivalence against the patched RTL
==========================================================

Release 1.2 is made in the metal layers of the release 1.1 layouts. This
run brings up the logical stage (``make eco-netlist``), the resynthesis of
the patched RTL (``make eco-synth``) and the equivalence of ECO netlists
against the patched RTL (``make eco-equiv``, ``eco-equiv-final`` and
``eco-equiv-selftest``). The level's edit files did not exist yet, so the
run used test edits from ``tests/cases``. All runs used the release 1.1
databases of both levels (commit ``53cae6e``), copied into a private build
folder, and the patches of ``eco/`` at ``442c39e``, at 4 threads.

Logical stage
-------------

The stage reads the level's ``8_final.v``, sources the edit file with
``eco_connect`` defined, and writes ``eco_netlist.v``, an unplaced database
and a report. With an empty edit file the netlist has the same lines as
``8_final.v`` at both levels, in another order of wire declarations. An
edit that leaves a net with two drivers, an unknown instance or an unknown
pin stops the stage. Names are taken in the plain form of the netlist
(``u_way2/_1641_``), which both the netlist's database and the routed one
find.

Resynthesis of the patched copy gave 18,451 cells at the slice (18,462 in
release 1.1) and 33,428 at the top (33,332), in 2 and 5 s.

Spare removal
-------------

The equivalence copy used to lose every ``spare_*`` cell, which would cut
the gates that an ECO wires in. It now removes only spare gates whose
outputs drive nothing, spare flops that feed only scan inputs, and ties
whose loads all go. A first version missed that six spare flops of the
slice feed the next flop through a hold buffer, kept them and their ties,
and gave another copy than before, so the scan path is now followed
through cells with one input and one output. On the release 1.1 final
netlists the checked copies are then byte for byte those of before (294
spares removed at the slice, 686 at the top), and ``make equiv``,
``equiv-selftest`` and ``equiv-paired`` passed again at both levels.

Test edits
----------

- Slice, ``tests/cases/eco_netlist_fw_slice.tcl``: the spare multiplexer
  ``spare_core_04_mux2_0`` passes the data of ``u_parser.config_len_q``
  when the data of ``u_parser.at_q[0]`` (not tagged) is high and its tied
  input otherwise. It implements the slice's item, so it passes against the
  patched RTL.
- Top, ``tests/cases/eco_netlist_fw_top.tcl``: ``spare_way2_00_nand2_0`` with one
  input tied high stands in for the inverter of way 2's state bit 12 at one
  load. It changes no function, so it was checked against the release 1.1
  RTL, in another ECO folder with no patch applied.

Results
-------

=================================== ====== ====== ==========================
Job                                 Exit   Time   Verdict
=================================== ====== ====== ==========================
slice, edit: replace                0      4      equivalent
slice, edit: paired                 0      4      equivalent
slice, moved: replace               2      248    out of budget, suspect
                                                  ``spare_core_04_mux2_0``
slice, moved: paired                2      12     suspect
                                                  ``spare_core_04_mux2_0``
slice, no edit: paired              2      11     suspect
                                                  ``u_parser.config_len_q``
top, no edit: replace               1      29     differs at
                                                  ``u_way2_state`` write
                                                  enable, frame 1144
top, no edit: paired on the         1      22     differs at
polarity copy                                     ``u_way3_state``
top, neutral edit, 1.1 RTL:         0      5, 7   equivalent
replace, paired on the copy
top, neutral edit moved: replace    1      33     not equivalent
top, neutral edit moved: paired     2      32     suspect
on the copy                                       ``spare_way2_00_nand2_0``
=================================== ====== ====== ==========================

The moved copies end mostly as 2. The checker parts the registers behind
the moved spare but finds no run that shows the difference at a port, since
a refused or honoured config frame shows only at a later header. The
self-test therefore passes a job on exit 1, or on exit 2 where the
diagnosis names the moved spare as a suspect. It was seen to fail on the
intact netlist (exit 0) and on the moved one with another cell given as
the suspect.

The top's paired job runs on the polarity copy of the final netlist,
which now swaps scan flops too. On the release 1.1 top it passed in 9 s
and found the port inverter copy (exit 1 in 7 s). With the control rule on
it ends as 2, at a scan reader that the RTL lacks.

``eco-equiv-final`` ran on the slice's release 1.1 database with the test
edit made in it, unrouted: both jobs passed in 4 and 3 s. The routed
database needs the spares' and their nets' don't-touch cleared before an
edit, which the physical ECO has to do.

Open points
-----------

- The real edit files were not checked. The self-test takes
  ``eco/LEVEL.tcl`` once it exists.
- The slice's self-test spends 4 minutes in the replace job, which ends out
  of its budget.
- The top's edit was tried only as a neutral edit against the release 1.1
  RTL.
