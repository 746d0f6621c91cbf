Gate-level simulation: power-on reset and the stash run
=======================================================

The sign-off command's gatesim check runs every bench run on the
synthesized and the final netlist, from three random start states and from
all ones. The first sign-off run of ``fw_slice`` failed it, 0 of 22 items.
There were two causes, both in the bench, and the RTL is unchanged.

Power-on reset
--------------

Every run from start seed 2 (and from seed 3 in the first run) stopped at
the first rising edge:

.. code-block:: text

   [4000] %Error: fw_req_rx.sv:121: Assertion failed in fw_tb.dut.u_req_rx0.same_copies: 'assert' failed.

The bench wrote 0 to ``rst_n`` at time 0. From some random starts that gave
the asynchronous resets no edge, so the flops of ``fw_reset_sync`` kept
their random state until the first rising edge. The synchronised reset was
then high and the request queue's flops random, and the assertion, which
is disabled only while that reset is low, saw its two copies of the write
enable differ. Plain RTL with ``+verilator+rand+reset+2`` failed the same
way.

We now start ``rst_n`` high and drop it a quarter period later, before the
first rising edge, so every asynchronous reset sees a falling edge
(a0e0aff). Where the synchroniser's second flop starts at 0, the
synchronised reset still has no edge, and the top's flops are cleared only
by the first rising edge. The bench therefore judges outputs from the
second rising edge on. A build without that second part failed 14 of 40
start seeds of the init run at cycle 0 ("group 0 returns a credit while
rst_n is low"). The reset run and every later reset are unchanged.

Stash run
---------

``+test=stash +seed=7`` failed on both netlists from every start state:

.. code-block:: text

   BENCH FAIL cycle 3724: flow 0a0033d9c0a8e1c2adf02f1006 is at 0x71b, where another flow is
   BENCH FAIL cycle 3934: 5 flows in the table while 12 flows share its four rows

In RTL the same run passed at seed 7 and failed at seeds 8 and 11. The run
puts 12 flows on four rows, four in the table and eight in the stash, waits
400 cycles for the relocation chain to fail after 8 swaps, and then looks
the flows up one at a time, 30 cycles apart, expecting each in a place of
its own. A probe bound into the top in a scratch build (not committed)
showed at seed 8 that the sweep deleted a closed entry in row 340 of way 0
at cycle 3652, between the second and third lookups. The failed chain then
ran 8 more swaps, and later lookups found flows where earlier ones had
been. The closed entries come from the two-deep forwarding replay earlier
in the same run, which resets all its flows in rows apart from the stash
family's.

The design follows the interface note here. A failed chain starts again
once an entry anywhere has been deleted, closed entries are expired, and
the sweep deletes expired entries (section Flow tracking). The ordering
rule only promises that a relocated flow is found before and after the move
and in one place (section Ordering), which no lookup contradicted, and the
one-place assertions held. The bench expected more than that.

After the replay the run now waits 2,048 cycles, a full sweep pass of 512
rows at the slowest rate of one row every 4 cycles, so that no closed entry
is left outside the family's rows (e182a4d). The checks are unchanged.

Results
-------

================================ ====================== ======================
Check                            Before                 After (e182a4d)
================================ ====================== ======================
gatesim, ``fw_slice``            0 of 22                22 of 22
gatesim, ``fw_top``              not run                22 of 22
bench, ``fw_top``                11 runs pass           11 runs pass, 6.2 s
bench, ``fw_slice``              11 runs pass           11 runs pass, 5.6 s
mutants, ``fw_top``              27 of 30, 19 of 20     27 of 30, 19 of 20
mutants, ``fw_slice``            26 of 30, 17 of 20     26 of 30, 17 of 20
coverage, both levels            100% lines, branches   100% lines, branches
================================ ====================== ======================

The "before" mutant and coverage figures are those of runs
``bench-mutants-1`` and ``coverage-1``. The bench times are the sums of the runs' own wall times.
The stash run now takes 33,738 cycles.

Commands, each with ``--out`` in a build folder:

.. code-block:: sh

   signoff run signoff/fw_top.toml --only design,bench
   signoff run signoff/fw_slice.toml --only design,bench
   signoff run signoff/fw_top.toml --only gatesim
   signoff run signoff/fw_slice.toml --only gatesim
   signoff run signoff/fw_top.toml --only mutants -j 4
   signoff run signoff/fw_slice.toml --only mutants -j 4
   signoff run signoff/fw_top.toml --only coverage
   signoff run signoff/fw_slice.toml --only coverage

gatesim passed on two sets of netlists. The first were the layouts written
at 05:05 (top) and 05:06 (slice), whose hashes were not recorded. The
second:

======================== ========== ==============
File                     Written    sha256 (first)
======================== ========== ==============
fw_top ``1_synth.v``     05:21      ``8153cf3c``
fw_top ``8_final.def``   05:24      ``0305ff16``
fw_slice ``1_synth.v``   03:49      ``18896e47``
fw_slice ``8_final.def`` 05:20      ``adbe3d87``
======================== ========== ==============

Seeds tried
-----------

Every entry of the bench's run list was run with ``+seed=1`` to ``+seed=30``
in place of its own seed, and with its own. The start states are
Verilator's: zeros, ones (``+verilator+rand+reset+1``) or random
(``+verilator+rand+reset+2 +verilator+seed+N``).

================================== ========================= ====== ======
Build                              Start states              Runs   Failed
================================== ========================= ====== ======
RTL                                random 1, 2, 3            1,023  0
RTL, the bench check's build       zeros, ones, random 4-6   1,705  0
RTL, init, reset and latency only  zeros, ones, random 1-40  126    0
``fw_top``, synthesized netlist    random 4, 5               682    0
``fw_top``, final netlist          random 4, 5               682    0
``fw_slice``, synthesized netlist  random 4, 5               682    0
``fw_slice``, final netlist        random 4, 5               682    0
================================== ========================= ====== ======

The netlist sweeps used the builds of the first gatesim run. Before the
fixes the RTL build failed stash seeds 8 and 11 from a zero start, and the
init and stash runs from random start 2.

Open points
-----------

- The first rising edge after power-on is not judged, so a verdict or
  credit pulse there would go unseen. Every edge around a later reset is
  still judged.
- The stash checks still need the table to be quiet during the lookups.
  The bench cannot see relocation steps at the block's ports, so a later
  scenario that leaves expired entries before the stash family needs the
  same sweep pass.
- The netlist sweeps covered two random start states. Ones and the other
  random starts on the netlists were run only by the gatesim check itself,
  with each entry's own seed.
