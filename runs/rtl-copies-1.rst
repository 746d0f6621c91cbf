Ways: own copies of the flow time and timeouts
==============================================

Sign-off run ``top-signoff-3`` missed setup at the slow corner on paths
from the top registers in the centre band out to the way channels and back:

::

    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.90497 ns (at least 0), u_top_cfg.timeout_short[7]$_DFFE_PP0P_/Q to u_bucket.u_mem/A_ADDR[5]; 197 of 13825 endpoints miss, by 36.26 ns in all

The age compare of stage C in each way read ``flow_time``,
``timeout_long`` and ``timeout_short`` straight from ``u_top_cfg``. Its
result went back to the band for the hit decision and the bucket index, so
one cycle held two crossings between the band and the way channels.

Change
------

Commit ``e4feb6b`` gives each way its own 10-bit flow time and both
timeouts, and the compare reads only these. ``u_top_cfg`` now judges the
tick a cycle early, so ``flow_step`` is a flop that drives both its own flow
time and the ways' counters. A ``TIMEOUT`` write reaches the ways as
``timeout_write`` at the same edge as the band's registers, with the data
taken from each way's own stage C key. The stash and the flow update still
read the band's registers. Assertions in ``fw_top`` require each way's
copies to equal the band's registers in every cycle after reset, and
``step_on_tick`` in ``fw_top_cfg`` requires ``flow_step`` to equal the old
condition (tick count at least ``TICK``). Stages, latency, forwarding and
ports are unchanged, and the plan's section Flow time and timeouts gives the
reasons for this choice.

Results
-------

Before is an export of ``b4b37f6``, after the same export with the three
RTL files of ``e4feb6b``. The bench, coverage and mutants ran as
``signoff run signoff/fw_top.toml --only design,bench,coverage,mutants -j 4``
in each export. Lock passed from the working tree. Synthesis ran as
``make LEVEL=fw_top synth`` with the slice's views of its last build.

=================================== ==================== ====================
Figure                              Before               After
=================================== ==================== ====================
Bench runs passed                   11 of 11             11 of 11
``cycles_per_lookup`` (workload)    2.000                2.000
``verdict_latency_cycles``          23                   23
Line coverage                       100% (1,009 lines)   100% (1,024 lines)
Branch coverage                     100% (403 points)    100% (414 points)
Mutants, control mutants            27/30, 19/20         27/30, 19/20
Cells at synthesis                  32,552               32,949
Registers at synthesis              6,232                6,345
Cells per ``fw_way``                2,227 to 2,258       2,317 to 2,319
Synthesis estimate, worst slack     +0.01 ns             +0.003 ns
=================================== ==================== ====================

The same checks on an export of ``245b3f9``, whose bench adds the
``reset_edges`` run, passed all 12 runs with the same figures, coverage
(1,024 lines, 414 branch points) and mutant scores.

The mutant draw is the same before and after, and so are the survivors
(5, 8 and 28 over all modules, 101 in control logic). No drawn mutant lies
in the new logic. The added registers are exactly the copies and
``flow_step`` (4 x 28 + 1 = 113). The Makefile of ``d3e4bbb``, which
synthesizes the slice as a black box without its timing views, gives 33,125
cells before and 33,448 after. The worst path of the synthesis estimate now
starts at ``u_way2/flow_time[1]`` and ends at ``u_police.d_mode[0]``, the
same compare and bucket index that the captured state word feeds, but the
estimate does not see the distance between a way channel and the band.

Checks on the copies
--------------------

- With the short timeout's reset value changed to 21 in every way, the
  ``init`` run stopped on ``way0_timeouts`` at 58,000 ns, so the bench
  evaluates the new assertions.
- A k-induction proof (sby, yices, depth 6) on a harness of ``fw_top_cfg``,
  one ``fw_way`` and a stand-in for the flow update's stage C registers
  shows that the copies and ``flow_step`` hold their assertions from any
  input sequence after reset. It fails at step 4 with the short timeout
  taken from bit 15 of the key, and with ``flow_step`` judged on the old
  ``TICK``. The harness is not part of the repository.
- Faults put into copies of the RTL outside the repository, with the bench
  built without assertions, as a mutant would run:

  ======================================== ======================================
  Fault                                    Runs that fail
  ======================================== ======================================
  A way ignores ``flow_step``              workload, tcp, flood, aging, stash
  A way ignores ``timeout_write``          workload, tcp, aging
  Short timeout reset to 21 in every way   none
  ``flow_step`` judged on the old ``TICK`` none
  ======================================== ======================================

  The last two change an expiry or a tick by one tick or one cycle, which
  the reference model accepts, since it follows the tick phase only within
  such a margin. With assertions, as the bench runs in sign-off, the first
  stops the ``init`` run on ``way0_timeouts`` (above) and the second stops
  the workload, tcp, flood, aging and stash runs on ``step_on_tick``. A
  mutant of this kind, which runs without assertions, would survive.

Not run
-------

- Placement, routing and sign-off timing. Run ``top-signoff-4`` laid out
  and signed off this RTL, and its record gives +0.224 ns of setup at the
  slow corner. That run was not made here, and its layout also changed in
  other ways, so it does not isolate the effect of this change.
- Equivalence of the synthesized netlist. ``tools/equiv.mk`` takes its
  netlist from a layout checkpoint, and synthesis writes none.
- Gate-level simulation and the slice level.

The four-state reset check (``make reset-x``) passed on the RTL and on the
synthesized netlist, with the slice's last final netlist. Its self-test
breaks the top's initialisation flag by the name of its scan flop, which a
netlist before the scan swap does not have, so it ended with an error there
and says nothing about this change.
