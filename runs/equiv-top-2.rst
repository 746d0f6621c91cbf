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
  reset shows, and the answer 2 may be right. This was not settled.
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
