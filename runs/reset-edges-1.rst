Reset edges in the testbench
============================

The interface note, section Resets, says that ``rst_n`` is asynchronous with
a minimum of 4 cycles, that the header inputs are ignored until the group's
first credit, and that the credits follow a 512-cycle initialisation. The
bench tested 4-cycle resets only on a falling clock edge, stopped the junk
on the header pins long before the slices left reset, and never drove a
well-formed header before the credits. ``+test=reset_edges`` adds those
cases as the bench's twelfth run, at both levels.

The run
-------

Every reset except the power-on one falls at a random point of the clock
period, at least 5% of a period away from either edge, and rises exactly 4
periods later, so it spans 4 rising edges. The run has four parts:

- **Power-on.** A reset of 4 edges from the simulator's start state.
- **Traffic.** Four resets in traffic from all groups with credits unspent
  and headers in flight. Each group offers a whole header starting on one
  of the first four edges after ``rst_n`` rises, the first edge included,
  so that each group meets each offset once. The same header is sent again
  once the group has its two credits, and its verdict is checked by the
  model.
- **Random states.** Six resets at a random point of default, bucket and
  register writes, traffic and junk, after a rule set of slice 0 has been
  written whole (rule memories keep their contents over reset). After each,
  the model checks that the first headers see the reset values, and that a
  bare commit brings the old rule set back.
- **Slice release.** Twelve resets. In every group a whole header ends 1 to
  8 edges before the first credit, or the first 1 to 4 beats of a header
  end on the edge before it, with junk on the pins until the credit.

Throughout, a verdict with no header waiting, a credit beyond two, a first
credit less than 512 cycles after ``rst_n`` rises or at another distance
than at the first reset, and a first header that does not start in the
cycle after the second credit all fail the run.

Results
-------

.. code-block:: sh

   signoff run signoff/fw_top.toml --only lock,design,bench --out OUT
   signoff run signoff/fw_slice.toml --only lock,design,bench --out OUT

Each ran with ``--out`` in a scratch folder outside the repository. Both
passed with 12 of 12 runs, on the RTL of e4feb6b (the ways' own copies
of the flow time and timeouts).

============================ ============ ===========================
Figure                       Value        Where
============================ ============ ===========================
reset_edges, cycles          25,045       seed 8
reset_edges, verdicts        2,051        seed 8
first credit after rise      516 cycles   every reset, every group
all 12 runs, simulation      6.1 s        sign-off's rtl_simulation_s
============================ ============ ===========================

Before the new run the 11 runs took 5.6 s. The new run also passed with
seeds 1 to 7 and 9 to 11. From random start states it passed five times
with every variable of the bench build at a random value
(``+verilator+rand+reset+2``, seeds 1 to 5) and three times in the team's
simulator with every flop of ``fw_top`` at a random two-state value (see
the Tools note).

Faults
------

Each fault went into a copy of the RTL outside the repository, and the
bench was built with it and run once with seed 8.

========================================== ==================================================
Fault                                      Result
========================================== ==================================================
Slices released with the synchronised      fails, first credit 4 cycles after ``rst_n`` rose
reset instead of after the initialisation
Header input register and beat counter     fails in the release part, 4 credits for one
without reset                              header started
Slice 3 released one cycle after the       fails, group 3 at 517 cycles, not 516
others
========================================== ==================================================

Not checked
-----------

- Coverage and mutants were not run again with the new run.
- Gate-level runs of the new run were not made. Sign-off's gatesim check
  repeats every run on the netlists from random starts.
- The block has one reset input, so no two resets were applied together.
  The slices' reset is the top's initialisation flag, tested above.
- The slice accepts a beat 0 from the first edge after its own release,
  two edges before the first credit reaches the pins. A MAC that starts a
  header there and carries it on after the credit sends a header without
  a credit, which the interface note leaves undefined, so the run does not
  drive that case.
