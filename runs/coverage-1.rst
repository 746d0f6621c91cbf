Coverage at both levels
=======================

We measured line and branch coverage with the sign-off command, before and
after new scenarios in the bench, at both levels:

.. code-block:: sh

   signoff run signoff/fw_top.toml --only coverage --out build/coverage/top
   signoff run signoff/fw_slice.toml --only coverage --out build/coverage/slice

Both levels were already above the 90% bar. What was left were a queue
path that fw_top never uses, the reset path of test mode, and four points
that need two config writes, or a reset and a relocation step, to meet
within a few cycles. All but the queue path are now reached, and the queue
path is excluded on a proof.

Results
-------

The RTL of the three commits differs only in its assertions.

=================================== ================= =================
Sources                             ``fw_top``        ``fw_slice``
=================================== ================= =================
f5d7bc1, lines / branches           99.21% / 98.04%   97.85% / 95.90%
001292f, new scenarios              100% / 99.27%     not run
6d3a459 bench, 7823016 exclusion    100% / 100%       100% / 100%
=================================== ================= =================

The top counts 1,009 lines and 409 branch points, 403 after the exclusion.
The slice counts 279 and 122, 116 after it. Five points at the top and two
at the slice are in constant functions or code that constants switch off,
and are not counted.

New scenarios
-------------

============================================ ======================== ===============
Point reached                                Scenario                 Run
============================================ ======================== ===============
``fw_slice_cfg``, second write-queue entry   Write bursts             config, seed 5
``fw_slice_cfg``, commit behind a queued     Write bursts             config, seed 5
write
``fw_relocate``, chain slot emptied by       Resets during a chain    stash, seed 7
another operation
``fw_stash``, long timeout                   Resets during a chain,   stash, seed 7
                                             long timeout in the
                                             stash
``fw_reset_sync``, test mode                 Reset in test mode       init
============================================ ======================== ===============

- **Write bursts.** Group 0 moves rule 1 of slices 1 to 3 to another
  destination-port interval, which takes two vector-row writes and a
  commit. A plain frame first leaves group 0 last in the round robin. One
  config frame then ends in the same cycle as a header of each other group,
  so it waits three slots and the next config frame follows a slot later.
  A second header of the slice's own group, at an offset that steps over
  twelve cycles, holds the vector memory when the first of the two writes
  arrives. After each of the 72 bursts, a header in each port interval
  checks that rule 1 matches in its new interval only.
- **Resets during a chain.** Five TCP flows share four rows, so the fifth
  starts a chain of swaps through stash slot 0. The four others are reset
  at once from the four groups, at a delay that steps over 32 cycles. Each
  reset must find its flow, and the fifth flow must be found afterwards.
  In 14 of the 64 resets the flow was in the stash. After each round an
  undisturbed chain runs from four full rows, and each flow must end where
  eight swaps from way 0 put it.
- **Long timeout in the stash.** Six flows share four rows. Five see a
  SYN-ACK and then an ACK. After the short timeout (200 ticks of 64
  cycles) those five must still hit, and the half-open one must be dropped
  with reason ``state``.
- **Reset in test mode.** ``test_mode`` is held high, with ``scan_en`` low,
  through a reset. The block must give both credits, and the first header
  and 40 random frames get the verdicts that the model predicts.

Every verdict in these scenarios is also checked by the reference model.

Faults that the scenarios catch
-------------------------------

Each fault below was put into a copy of the RTL outside the repository, and
the bench was built with it and run once.

================================================ ========= ==============================================
Fault                                            Run       Result
================================================ ========= ==============================================
Stash entries always on the short timeout        stash     fails, an established stash flow is dropped
A commit behind a queued write is dropped        config    fails, default action where rule 127 matches
A write that finds the queue busy is lost        config    passed with the bursts alone, fails with the
                                                           probes after each burst
The swap count is kept when the chain's slot     stash     passed before the undisturbed chain was
empties                                                    checked, fails with it
The reset is held off in test mode               init      fails, no credit 2,000 cycles after reset
================================================ ========= ==============================================

Run times
---------

The bench keeps its 11 runs. The simulated cycles rose from 182,459 to
217,307, in the config run (26,160 to 34,660), the stash run (6,058 to
31,690) and the init run (946 to 1,662). Running the 11 runs one after
another from the built bench took 4.8 to 7.6 s before and 5.3 to 7.2 s
after, in three alternating repetitions on a machine with a load of 6 to
10.

Exclusion
---------

The request queue in ``fw_req_tx`` sends a finished request from its store
only if the request had to wait for a request credit. Lines 162 to 164 of
``rtl/fw_req_tx.sv`` select the stored action, rule and hit for that case,
and no run reaches them.

Inside fw_top the arbiter pops every slice's queue head within four slots,
and a slice finishes at most one rule result in 8 cycles, so a credit is
always back before the next result. ``tests/cases/cov_request_store.sby``
proves that in every cycle after a reset a request leaves in the cycle
after its rule result, which keeps the count of finished requests at zero.
The harness holds one slice's header receiver, rule pipeline and request
queue, and the top's receive queue, reset synchroniser, initialisation and
arbiter. The header pins, ``test_mode`` and the other three queue heads are
left free. The RTL's own assertions are ignored in this proof.

.. code-block:: sh

   sby -f -j 4 --prefix build/coverage/sby/req tests/cases/cov_request_store.sby

The four slice positions pass (abc pdr, about 1 s each). The ``stall`` task
lets the arbiter's enable fall after the initialisation and is expected to
fail, which it does at step 547. The command exits 0 only when every task
meets its expectation, and a copy of the job with the stall switched off
exited 1.

The slice's bench is the top's, so the exclusion stands at both levels.
The slice mutants 4, 11, 95, 102 and 109 change only this store path, so
the proof also shows that no input of fw_top can catch them.

Mutants
-------

.. code-block:: sh

   signoff run signoff/fw_top.toml --only mutants -j 4 --out build/coverage/mutants_top
   signoff run signoff/fw_slice.toml --only mutants -j 4 --out build/coverage/mutants_slice

============ ============== ============== ==============
Level        Before         After          Bar
============ ============== ============== ==============
``fw_top``   27/30, 19/20   27/30, 19/20   26/30, 14/20
``fw_slice`` 26/30, 17/20   26/30, 17/20   26/30, 14/20
============ ============== ============== ==============

The runs after the change read an export of the committed bench of
6d3a459, so that no uncommitted edit entered them. The survivors are those
of run ``bench-mutants-1``.

Open items
----------

- The proof runs by hand. No make target or CI step runs it yet.
- A slice under a top that withholds request credits would use the store
  path, and nothing here tests that.
- Gate-level simulation was not run with the new scenarios, the reset in
  test mode among them.
- Test mode is reached only with ``scan_en`` low. The bench does not
  shift the scan chains.
- The write bursts rely on the slice's fixed latency to line up. If the
  pipeline changes, the coverage report will show whether they still do.
- The bucket-time wrap still runs only with ``+wrap=``.
