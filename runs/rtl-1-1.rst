Release 1.1 RTL: credit at the west edge, unread register bits
==============================================================

Two RTL changes after the freeze. Their reasons stand in the plan, section
RTL freeze.

Cause
-----

Each slice's ``hdr_credit`` went to a register ``credit_q`` in ``fw_top``,
which stood in the spine. The credit ran from the slice's west pin round
the slice to it and back to the port row, up to 3.44 ns of wire (run
``flat-timing-4``), which is why the slice's credit output has 4.6 ns of
output delay.

Synthesis removed 30 register bits of the top that nothing read, and the
top's paired equivalence job ended without an answer because the
reference's copies of them had no partner. The slice held 32 bits of
``u_hdr_rx.beats[1]`` that nothing read in the same way.

Fix
---

- ``f35ff89``. ``credit_q`` is gone, and each ``hdrG_credit`` is the
  slice's ``hdr_credit``. In ``fw_hdr_rx`` the credit register has an
  asynchronous clear from ``rst_n | test_mode`` beside its synchronous
  reset, so the credit drops as soon as ``fw_init``'s done flag falls, and
  in test mode it waits for the clock. The interface note states that the
  credit is low while ``rst_n`` is low, and the slice's port table says how
  ``rst_n`` and ``test_mode`` are used.
- ``cdc6092``. The top carries 14 action bits in its request queues,
  ``g_action`` and ``c_action`` (``fw_pkg::ACTION_BITS``). The slice's
  ``req_action`` keeps its 16 bits, so the slice's pins, views and pin plan
  stay as they are, and the top leaves bits 15:14 unconnected. The policer
  keeps bucket bits 61:0 in ``read_q`` and ``p1_config`` and the free bit
  in ``read_free`` and ``p1_config_free``. ``u_hdr_rx`` keeps bytes 12 to
  15 of beat 1 in ``beat1_tail``.
- ``f5c00a9``. The request store harness and the reset self-test follow
  the new ports and the second clear.

A first coding of the policer change kept bits 63 and 61:0 in one 63-bit
register. Its netlist held the same registers, but the largest way came
out at 48,593 um2, every way channel took one more row, and the top's
floorplan stopped: "the centre band needs 14.2 um more than lies between
the ways". The committed coding gives the ways 47,851 to 48,347 um2 and a
band 545.0 um tall, which fits. By the floorplan's channel rule a channel
takes one more row once a way passes about 48,560 um2 (estimate, with the
read registers at 48.99 um2 each), so the largest way has about 200 um2
of margin. The release's largest way had about 170 um2.

Results
-------

Synthesis is ``make synth`` at each level, from its summary line. Before
is ``1442167``, the last commit before these changes. The bench, coverage
and mutants ran as ``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants -j 4`` in exports of ``1442167`` and
``e502f91``, and with the bucket test below in an export of ``e502f91``
with the new testbench.

======================================= ================== ================== ==================
Figure                                  Before             Credit (f35ff89)   Both (cdc6092)
======================================= ================== ================== ==================
``fw_slice`` cells at synthesis         18,256             18,462             18,462
``fw_slice`` registers                  4,829              4,829              4,829
``fw_slice`` cell area                  576,597 um2        578,332 um2        578,332 um2
``fw_top`` cells at synthesis           33,448             33,353             33,332
``fw_top`` registers                    6,345              6,341              6,341
``fw_top`` cell area                    1,909,457 um2      1,908,475 um2      1,908,803 um2
``fw_top`` register bits, reference     6,375              --                 6,341
======================================= ================== ================== ==================

The slice's register count stays, because synthesis had already dropped
the 32 unread bits of beat 1. The 206 more cells come with the credit
change alone, and the netlist of both changes is the same as that of the
credit change. The top loses the four bits of ``credit_q``. Synthesis now
drops no register bit of the RTL for being unread, except 40 bits of the
ways (``older_row``, ``older_write``) that only assertions read and that
the reference drops too.

================================ ================== ================== ==================
Figure                           Before             After (e502f91)    With bucket test
================================ ================== ================== ==================
Bench runs, both levels          12 of 12           12 of 12           12 of 12
First credit after rst_n rises   516 cycles         515 cycles         515 cycles
``cycles_per_lookup``            2.000              2.000              2.000
``verdict_latency_cycles``       23                 23                 23
``fw_top`` lines, branches       100% (1,024),      100% (1,031),      100% (1,031),
                                 100% (414)         100% (417)         100% (417)
``fw_slice`` lines, branches     100% (279),        100% (287),        not run
                                 100% (116)         100% (121)
``fw_top`` mutants, control      27/30, 19/20       26/30, 19/20       27/30, 19/20
``fw_slice`` mutants, control    26/30, 17/20       26/30, 17/20       not run
================================ ================== ================== ==================

The first credit now reaches the pins one cycle earlier, since no top
register follows it. The bench requires it no sooner than 512 cycles
after ``rst_n`` rises and at the same distance after every reset, and
never stated 516.

Mutants
~~~~~~~

The draw follows each expression's own text, and the policer's new
registers moved it at the top. Mutant 12 became the P1 load of
``p1_config_free`` stuck off, which survived, because no run wrote a
bucket as free. The bucket run now writes bucket 24 as free with no
tokens, burst or rate, sends 80 headers of 1,500 bytes on it, which must
conform, then writes it as policed with none, after which four headers
must exceed. A copy of the RTL without that load fails the bucket run
(seed 2) at its first header on the free bucket, and the mutant run with
the new test catches mutant 12 in that run. The survivors left are those
of the earlier mutant records: 5, 8 and 28 over all modules and 101 in
control logic at the top, and at the slice the store path of the request
queue (4, 11, 95, 102, and 110, which was 109 before the draw moved), the
clock gate's inverted clock (5) and ``req_swapped`` (27).

The reset_edges run now drops ``rst_n`` inside a credit pulse in two of
its traffic rounds, as the interface note's rule that the credit is low
while ``rst_n`` is low asks. A copy of ``fw_hdr_rx`` whose credit register
has only its synchronous clear failed the bench:

::

    fail run/test=reset,seed=3: BENCH FAIL cycle 5517: group 2 returns a credit while rst_n is low
    fail run/test=reset_edges,seed=8: BENCH FAIL cycle 4305: group 1 returns a credit while rst_n is low

Before the change to reset_edges, only the reset run caught it, where a
reset happened to fall inside a pulse.

Layout and equivalence
----------------------

``make final LEVEL=fw_slice`` ran the new RTL to the final layout in a
scratch build folder, with the flow scripts of the working tree, which
held uncommitted spare cells. The flow's final timing read +1.16 ns setup
and +0.10 ns hold. The recovery path from ``rst_n`` to the credit
register's clear, through one OR gate, has +1.73 ns of slack at the slow
corner with the port's 4.6 ns of input delay.

On that layout, reset-x, scan-sim and their self-tests passed, and so did
the replace job (exit 0 in 4 s) and ``make equiv-selftest``. The paired
job on the final netlist ended as 2, because the spare flops
(``spare_core_*_sdfrbpq_*``) have no partner in the RTL.

On the floorplans of both levels ``make equiv-paired`` passed at the slice
(exit 0 in 4 s, its broken copy exit 1 in 6 s) and ended as 2 at the top.
All 6,341 register bits now pair, and 81 bits that reset to 1, held as
complements, and the refill multiply stop it (tools notes, section
Equivalence).

Not run
-------

- The top's layout, sign-off at either level, flat timing, the clock check
  and gate-level simulation. The slice's credit output budget was not
  revised here.
- ``make ci`` and ``make signoff`` with the new steps.
- Coverage and mutants of the slice with the new bucket test, which adds
  no slice logic.
