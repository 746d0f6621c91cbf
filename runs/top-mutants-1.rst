The top's two control survivors
===============================

``signoff run signoff/fw_top.toml --only mutants -j 4`` on the release 1.4
RTL with the slices' reset at a clock edge: 28 of 30 and 18 of 20, as in
release 1.3 (run ``release-1-3``), with the same control survivors:

- 101: ``rtl/fw_slice_cfg.sv`` line 134, ``u_slice0.u_cfg.u_second_gate``'s
  enable stuck at 0, so slice 0's second held config write is never
  loaded.
- 94: ``rtl/fw_req_tx.sv`` line 99, ``u_slice2.u_req_tx.write_ptr[4]``
  stuck at 1 in slot 4's header gate enable, so slot 4's header register is
  loaded at every enqueue.

Mutant 101 gets a test, waiting as ``tests/cases/tb_fw_top_mutant_101.patch``
for the testbench's renewal (``make tb-patches`` lists it, and its row is in
``signoff/pending``). The bench's write bursts went to slices 1 to 3 only;
the new step sends 16 bursts of two vector rows and a commit to slice 0,
whose config frames are its own headers, with the other groups' headers
ending beside the first row and the commit after gaps of 0 to 7 cycles.
At some gaps the commit frame's vector reads hold the first row write when
the second arrives, so the second waits in the second entry (6 of 16 bursts
in a traced copy); four probe headers then check that rule 1 moved to its
new interval. On a copy of the sources with the patch applied: bench 15 of
15 at both levels (12 runs, 10.2 s of simulation together), and the top's
draw 28 of 30 and 19 of 20, mutant 101 caught by ``test=config,seed=5``,
no other verdict changed.

Mutant 94 has no test at the top's pins. Slot 4's header is read only when
its own request is sent, and inside ``fw_top`` every request leaves in the
cycle of its rule result, 8 cycles after its enqueue, while the next
enqueue comes no sooner (the request store's proof, ``make
proof-request-store``, run again on this RTL: all four positions pass). The
extra load of slot 4 therefore lands no earlier than the edge that reads
it. Only a bench at the slice's own pins, which can hold its request
credits back, reaches it; the slice is tested through the top's bench
alone, so it stays a survivor, as in run ``bench-mutants-1``.

Not run with the patch: the slice's own mutant draw, coverage and the
gate-level runs.
