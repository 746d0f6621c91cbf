Top: paired equivalence on a copy with set flops
================================================

The top's paired job before scan (``make equiv-paired``) had ended without
an answer since run ``rtl-1-1``. It now passes on a copy of the
floorplan's netlist in which every register that resets to 1 stands in a
flop with a set pin. The self-test still fails at the top, because its
usual broken copy ends without an answer.

Cause
-----

81 register bits of the top reset to 1. The kit's only flop with a set pin
is a scan flop, which synthesis may not use, so each of these bits is a
reset flop that holds the complement, and the register record marks it
inverted. The job pairs registers by name at the same polarity, so these
bits and everything they feed could not be paired, and 28 points of the
refill multiply were left undecided as well. The checker pairs a register
with its complement only where every clear comes straight from an input
or from a synchroniser, and every clear of the top passes the test-mode
multiplexer of ``fw_reset_sync``.

What was tried
--------------

All runs used floorplans of both levels at the design of ``96ffb18``, in a
scratch build folder, at 4 threads. The top's floorplan reads the slice's
abstract and timing views, which were copied from the release 1.1 build.
Synthesis for the hints gave the same netlist as the flow's, so the
floorplans match the RTL.

- Cut at the synchroniser, as a black box. ``fw_reset_sync`` was a black
  box in the reference, and its three cells (two flops and the test-mode
  multiplexer) were moved into a module of the same name in a copy of the
  netlist. The synchroniser alone proved equal to its RTL with
  ``test_mode`` free (exit 0, under 1 s). The top with the box was refused
  (exit 3), because a clear that comes from a box pin does not count as
  plain.
- Cut at the synchroniser, as a port. The reference and the copy took
  ``rst_sync_n`` as a top input in place of the synchroniser, first by
  editing the reference and then from a copy of ``fw_top.sv`` without the
  instance. With complements allowed the job passed (exit 0 in 36 s, and
  in 50 s with hints from synthesis of the cut RTL). Every broken copy
  ended as 2: the first NAND2 (42 s, the same with a 1,800 s budget and
  with a step budget), two other NAND2 gates (46 and 43 s) and the first
  NAND2 with the cut hints (56 s). Each listed the 2,276 points of the
  complement registers as differing and found no trace, so a fault
  anywhere turns the pairing of complements back to names, and this job
  could not tell a fault from no answer. It was dropped, and its scripts
  are not in the project.
- Set flops in a copy, which was kept. ``tools/equiv_polarity.py`` reads
  the register record and swaps each flop marked inverted for the scan
  flop with a set pin (``sg13g2_sdfbbp_1``), with the scan select tied low,
  the old clear net on the set pin, an inverter before D, and Q_N on the
  old output net. The set flop holds the complement of the reset flop
  after every clear and every edge, so the copy behaves as the netlist at
  its ports, whichever flops are swapped. Two new jobs prove this in the
  register-free mode, both ways, with every input free. The paired job
  keeps its settings (control rule on, same polarity).

The refill multiply's RTL was read first. It holds two 14 by 8 products of
the elapsed time and the rate, 22 bits each. No job of its own was run,
because its points were decided once the registers paired. The reset
listing of the old job showed that the paired job sets no register at
reset (0 set, 116 unset, 6,225 that a port may show within 32 ticks, in
the reference).

Results
-------

These lines come from the project's scripts in the last run from an empty
``equiv`` folder. The checker's own lines stand in the tools notes, in
section "The top's paired jobs".

::

    set flops in place of inverted reset flops: 81 of 6341 registers
    copy: exit 0 in 0 s
    copy_back: exit 0 in 2 s
    paired_rule: exit 0 in 8 s
    changed to sg13g2_nor2_1: _18458_
    changed to sg13g2_buf_1: _18154_ driving vrd0_seq[0]
    mutant_copy: exit 2 in 35 s
    mutant_copy_back: exit 2 in 36 s
    mutant_paired_rule: exit 2 in 33 s
    mutant_port_copy: exit 1 in 4 s
    mutant_port_paired_rule: exit 1 in 8 s

Times are the checker's alone, in seconds, except for the make targets.
"Before" is the netlist as written. Its figures come from this run, and
those marked (1) from run ``rtl-1-1``.

===================================== ============= =====================
Figure                                Before        Set-flop copy
===================================== ============= =====================
Top paired job                        exit 2, 23 s  exit 0, 8 s
Top points left open                  28            0
Top copy against netlist, both ways   --            exit 0, 0 s and 2 s
Top first NAND2 broken copy           exit 2 (1)    exit 2, 33 s
Top port inverter broken copy         --            exit 1, 8 s
Top ``make equiv-paired``, empty      --            26 s
Top ``make equiv-paired-selftest``    fails (1)     fails, 130 s
Slice paired job                      exit 0, 3 s   exit 0, 4 s
Slice first NAND2 broken copy         exit 1 (1)    exit 1, 6 s
Slice registers swapped               --            0 of 4,829
===================================== ============= =====================

The first NAND2 of the top lies in the next-state logic of
``u_flow_update`` (``d_bucket`` and others). On that copy the paired job
finds 32 points that differ but no run from power-up that shows them, and
the copy jobs end as 2 too. The second broken copy turns the first
inverter at an output port into a buffer. At the top it reads the swapped
flop of ``u_verdict.vrd_seq[0]``, and both jobs find the difference at
``vrd0_seq[0]``.

Failed or not checked
---------------------

- ``make equiv-paired-selftest`` fails at the top, since the first NAND2
  copy ends as 2 in all three jobs. It stays in the self-test. The replace
  job against the RTL on the same copy, before the swap, also ended as 2,
  after 423 s with no trace. The floorplan's netlist with that gate broken
  then ran the testbench in the simulator at gate level, with the slices
  as RTL and the kit's cell and SRAM models, in six runs (the workload,
  stash, flood, bucket, TCP and reply tests). All six ended in BENCH PASS,
  and the workload run gave the same counts as on the intact netlist
  (32,567 verdicts in 66,712 cycles). The other five ran on the broken
  netlist only. The gate may therefore be one whose fault no run from
  reset shows, and the answer 2 may be right. This was not settled here,
  and section First-NAND2 copy below settles it: the fault shows at the
  ports.
- The port inverter copy was drawn for this job, to put a fault behind a
  swapped flop. It shows that the job can answer 1 there. It does not
  show that the job finds a fault deep in the logic.
- The paired job on the top's final netlist was not run. Its flops are
  scan flops, which the script does not swap.
- ``signoff/pending`` still lists ``equiv-paired-fw_top`` and its
  self-test with the reasons of run ``rtl-1-1``. It was not changed here,
  and the first of them now passes.
- ``make ci`` and ``make signoff`` were not run. The tools notes were not
  rendered, since no RST tool is installed.

First-NAND2 copy
----------------

The fault of the first-NAND2 broken copy shows at the top's ports. A
directed run from reset gives a flow hit on the broken netlist where the
intact netlist and the RTL give a new flow, so the answer 2 of the paired,
copy and replace jobs on that copy is a missed fault, not a redundant gate.
The open point above is answered by this, and the self-test stays a miss.

The gate
~~~~~~~~

``_18458_`` is part of the key compare of stash slot 3 (``fw_stash``,
section SEARCH), with ``u_flow_update.c_key`` as the key:

.. code-block:: systemverilog

   holds[s] = valid[s] && slot_key[s] == key;

The cones were walked in the floorplan netlist. The NOR3 that drives
``_01483_`` gives 1 when bits 37 to 76 of ``c_key`` and
``u_stash.slot_key[3]`` are equal, and the NOR4 that drives ``_01497_``
when bits 77 to 80 are. The NAND3 ``_18575_`` that ends the compare reads
exactly ``c_key[103:0]``, ``slot_key[3][103:0]`` and ``valid[3]``. As a
NAND2, ``_01498_`` is low only when both parts are equal. As a NOR2 it is
low when either part is, so slot 3 claims a key that differs from its own
only within bits 37 to 76, or only within bits 77 to 80. Forward, the net
reaches 1,095 register and macro inputs, among them
``u_flow_update.d_flow_hit``, ``d_new_flow``, ``d_in_stash``, ``d_slot``
and ``d_touch``.

Such a key is easy to form. Bits 103 to 72 hold the client address and
bits 39 to 24 the client port, so a change of bit 76, 77 or 80 (address
bits 4, 5 and 8) or bit 37 (port bit 13) gives one, and the client stays
the lower address, so the key is not swapped. Slot 3 takes a flow once the
flow's four rows are full and slots 0 to 2 are live. The stash run gets
there, but its keys come from the hash's null space and differ from each
other in many bits, and the workload run makes no stash insert. A lookup
of such a key is therefore unlikely in the six earlier runs, which all
passed on the broken copy.

Directed run
~~~~~~~~~~~~

Two tests were added to a copy of the testbench in a scratch build folder.
They are not committed, and the bench's run list is unchanged.

- ``nand_probe`` sends eight TCP SYNs on four shared rows, as the stash run
  does, which fill the four ways and stash slots 0 to 3. It then waits 400
  cycles, finds the flow in slot 3 by looking up all eight (flow index
  0x803), and sends a SYN whose key differs from that flow's in one bit. It
  repeats this for bits 77, 80, 37 and 76. Each probe must be a new flow.
- ``nand_quick`` sends the eight SYNs and the probe for bit 77 back to back,
  after one configuration write.

Both ran in the simulator at gate level as the six earlier runs did: the
kit's cell and SRAM models without timing checks, four-state from X, the
slices as RTL, and the floorplan netlist ``2_floorplan.v`` of this run
(sha256 starting ``cfb3325f4fb9ea5b``) in place of ``fw_top.sv``. The broken copy
(``1979c5c7b8e1e328``) differs from it only in ``_18458_``, which is
``sg13g2_nor2_1``, and is the same file as in the six earlier runs. The
bench's model checks every verdict. The RTL and the bench are those of
the floorplan's design, unchanged at this commit.

======================= ===================== ========================= ====================
Build                   ``nand_probe``, seed  ``nand_probe``, seeds     ``nand_quick``,
                        5                     1, 2 and 3                seed 5
======================= ===================== ========================= ====================
RTL                     pass, 48 verdicts     not run                   pass, 10 verdicts
Floorplan netlist       pass, 48 verdicts     pass, 4 of 4 probes new   pass, probe new
Broken copy             fail, 4 of 4 probes   fail, 4 of 4 probes hit   fail at cycle 649
                        hit slot 3            slot 3 in each run
======================= ===================== ========================= ====================

The probe for bit 77 at seed 5, on the floorplan netlist and then on the
broken copy:

.. code-block:: text

   PROBE bit 77 slot3=0a0006d7c0a872da8c71ebb006 probe=0a0006f7c0a872da8c71ebb006 permit=1 reason=2 class=1 rule=0 rule_hit=0 flow_hit=0 new_flow=1 flow_index=0x0bb exceed=0 seq=16
   PROBE bit 77 slot3=0a0006d7c0a872da8c71ebb006 probe=0a0006f7c0a872da8c71ebb006 permit=1 reason=2 class=1 rule=0 rule_hit=0 flow_hit=1 new_flow=0 flow_index=0x803 exceed=0 seq=16

and the bench's first failure on the broken copy:

.. code-block:: text

   BENCH FAIL cycle 1489: group 0 header 20 () kind=0 key=0a0006f7c0a872da8c71ebb006 swapped=0 flags=1000 len=64 port=1
       actual permit=1 reason=2 class=1 rule=0 rule_hit=0 flow_hit=1 new_flow=0 flow_index=0x803 exceed=0 seq=16

The wrong hit reaches ``vrd0_flow_hit``, ``vrd0_new_flow`` and
``vrd0_flow_index`` (and the same ports of group 1 for the odd probes).

Still open
~~~~~~~~~~

- Why the checker found no trace was not established, and no checker job
  was run for this section. The shortest run found here gives the wrong
  verdict at cycle 649, after reset, the credit start-up, a configuration
  write and eight inserts. A cut at the stash and flow update was not
  tried.
- The self-test still fails at the top on this copy, and the draw is
  unchanged. The bench would catch the copy only with a lookup of a key
  that differs from a stash key in one of the two parts alone, which no
  run in its list made. The stash run now sends every key one bit from a
  live flow's and catches this copy (run ``bench-near-miss-1``).
- Only the floorplan netlist was run. The first NAND2 of the final
  netlist, whose copy left the replace job without an answer after 440 s,
  is another gate and was not looked at.
- The two netlists were not compared in lock-step at the ports. The
  intact netlist's pass and the model's check of every verdict stand in
  for that.
