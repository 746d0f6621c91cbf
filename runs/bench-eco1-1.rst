Bench: release 1.2 cases
========================

Release 1.2 gives ``SYN_RCVD`` the short timeout and honours a config
frame only untagged. The reference model and four of the twelve runs
change with it, in the patches of the release 1.2 sources (the timeout
patch for the first item, the config patch for the second). The run list,
its seeds and the frozen sources are unchanged.

Model
-----

The model's timeout choice gives ``SYN_RCVD`` the short timeout, and its
parser takes a config frame only when ``L`` is 14. With the model changed
and the bench otherwise as in release 1.1, all twelve runs pass on the
patched RTL in the simulator.

New cases
---------

- ``tcp``: a flow left in ``SYN_RCVD`` in a way for 14 ticks (short 10,
  long 40), whose initiator's ACK must be dropped with reason ``state``.
  After a reset with a two-cycle tick, where a flow's age is exactly half
  the verdict distance, seven ACKs at offsets around a short timeout of 24
  give ages 23 (hit) and 24 (dropped), and an established flow outlives the
  short timeout. After another reset with a four-cycle tick and a short
  timeout of one tick, SYN, SYN-ACK and ACK come from three groups in
  adjacent slots, with established flows on the same rows pushing the SYN
  into each way in turn. The ACK comes one slot after the SYN-ACK (way's
  newer write) or two (older write), and both are seen in every way.
- ``stash``: twelve flows on one row set fill the four ways and all eight
  stash slots. In each of 12 rounds the flow at one place stays in
  ``SYN_RCVD`` and the other eleven are established. The short timeout is
  then written below its age, and its ACK must be dropped.
- ``aging``: a flow in ``SYN_RCVD`` idle past the short timeout in way 0,
  on rows 0, 511 and four drawn ones. A new key with the same way 0 row
  must go into way 0 (way 1 in release 1.1), and the old flow's ACK is
  dropped.
- ``config``: frames on port 7 of group 0 write bucket 13, which rule 127
  of slices 0 and 1 polices. One tag (64 bytes), two tags, one tag at 28
  bytes (its ``L + 10``) and no tag at 23 bytes are refused. No tag at 64
  and 24 bytes is taken. A UDP header on each slice after every frame must
  conform while the bucket is free and exceed while it is empty.

Every case also checks its verdicts directly, besides the model.

Where expiry is judged
----------------------

The aging sweep and relocation have no timeout logic of their own. The
sweep's step reads a row through the ways' stage C logic, and a way whose
picked source is expired raises ``stale``, which ``fw_age`` turns into the
way's clear. The stash's ``stale`` bits give ``fw_age``'s stash deletions
on every operation. Relocation takes ``stash_match`` of its slot for
``relocate_live`` and ``relocate_ended``, and the ways' ``live`` for a free
row, in ``fw_flow_update``. So every path judges expiry with the 12 copies
in ``fw_way`` (three sources in each way) and the 8 in ``fw_stash``.

The cases reach the copies as follows:

================================== ===================================
Copies                             Case
================================== ===================================
Each way, memory row               ``stash`` rounds 0 to 3; way 0 also
                                   ``tcp`` and ``aging``
Each way, newer and older write    ``tcp``, adjacent slots
Stash slots 0 to 7                 ``stash`` rounds 4 to 11
================================== ===================================

For each of the 20 copies, a scratch copy of the patched RTL with only
that copy kept as in release 1.1 was run on ``tcp``, ``stash`` and
``aging`` in the simulator, once and not kept. Each of the 20 failed at
least one run: way 0's memory row all three, the other ways' memory rows
and the stash slots ``stash``, and the written sources ``tcp``. In the
``stash`` case only the flow at one place expires, so no deletion frees the
relocation chain, and a slot whose select stayed as before would keep its
flow where the ACK finds it.

Results
-------

RTL simulation of the patched copy (``make eco-src``) and of the release
1.1 RTL with the patched bench and model:

====================== =================== ============================
Run                    Release 1.1 RTL     Patched RTL
====================== =================== ============================
``tcp``                fails, cycle 4,029  passes, 928 verdicts in
                                           17,228 cycles
``aging +seed=6``      fails, cycle 19,741 passes, 2,293 in 20,932
``stash +seed=7``      fails, cycle 37,671 passes, 2,395 in 46,040
``config +seed=5``     fails, cycle 8,421  passes, 5,150 in 35,294
The eight others       not run             pass
====================== =================== ============================

The first failures are the ACK to the flow in ``SYN_RCVD`` (a hit in
release 1.1), the new flow at ``0x3eb`` (way 1), the ACK at ``0x131``, and
the header after the one-tag frame (exceed 1).

``signoff run --only lock,design,bench`` on configurations that name the
release 1.2 design files passes design (14 of 14) and bench (15 of 15) at
both levels. The twelve runs take 9.1 s together at the slice and 8.8 s at
the top, against 8.6 s for release 1.1. Timed alone, once in each build, the
longest runs were ``stash`` (1.3 and 2.4 s) and ``aging`` (1.5 and 1.8 s),
inside the 6 s that the design files give a run.
The bench figures are unchanged: 2.000 cycles per lookup, tracked fraction
1.0000 and a latency of 23 cycles.

The first sign-off bench build of the patched bench stopped six runs on a
null pointer in ``Policy.writes``: its build evaluated both sides of
``previous == null || previous...``, which the release 1.1 build did not.
The function now never leaves ``previous`` null.

Expectations that changed
-------------------------

No direct expectation of a release 1.1 case changed. Through the model:

- ``tcp``: in its 300 random headers, a responder's SYN at cycle 11,165
  finds its flow in ``SYN_RCVD`` expired, so it gets reason ``default``
  (group 1's action) instead of a hit.
- ``workload``: 4,128 hits instead of 4,262, 3,120 state drops instead of
  3,005 and 10,056 headers over a bucket instead of 10,149, from flows in
  ``SYN_RCVD`` that now expire.
- The comment of the stash run's established flows no longer says that
  seeing the responder keeps the long timeout.

Not checked
-----------

Gate-level runs on the release 1.1 final netlists and the ECO'd ones,
coverage and mutants on the patched copy were not run here. The pipeline
model is unchanged (model findings, Pipeline model), and ``make model`` on
the patched copy passed as expected (``fw_ops`` 175 s, ``fw_pipe`` 150 s).
The forwarded-write cases rely on the arbiter placing the three groups in
adjacent slots, which the run counts (three rounds one slot apart and one
two slots apart in each way) and fails on if either is missing.
