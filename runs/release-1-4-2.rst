Release 1.4 on commit 6e3fb44
=============================

Clean checkout
--------------

``make signoff`` ran from a fresh clone of commit ``6e3fb44``, with the
lock beside it and an empty HOME. It took 4,531 s on a machine shared with
a CI trial (``ci-trial-26``) and, from its own checks on, the release runs
below. Both layouts equal the project's build (slice DEF ``f33ca61f``, top
DEF ``9938e67a``) and the CI trial's.

====================================== ==========================================
Step                                   Result
====================================== ==========================================
``signoff run`` ``fw_slice``           SIGNOFF PASS, 30 checks, three modes
``signoff run`` ``fw_top``             SIGNOFF PASS, 31 checks, three modes
Own checks                             53 passed, 0 failed; ``buffer-count-fw_top``
                                       and ``tb-patches`` open and listed
====================================== ==========================================

Figures of the sign-off runs
----------------------------

- Slice: setup +1.201 ns, hold +0.056 ns, 12.92 mW.
- Top: setup +0.270 ns (``func`` and ``capture``), hold +0.056 ns,
  122.49 mW. Static drop in the top's own run: 1.13 mV on VDD and 2.17 mV
  on VSS.

Own checks
----------

- Flat timing on the flow's and on sign-off's parasitics: setup +0.272 ns
  slow and hold +0.056 ns fast in every mode. Every slice port is within
  its budget: header inputs at most 3.732 ns, credits at most 3.323 ns,
  slice 3's 3.308 ns.
- Clock check: insertion at most 2.621 ns and skew 0.642 ns slow; 1.106 ns
  and 0.252 ns fast.
- Crosstalk bound: +0.061 ns setup and +0.026 ns hold, on both sets of
  parasitics.
- ``test-drop``: worst 2.81 mV (capture, VSS). Shift 148.24, capture 222.51
  and reset 132.10 mW, against the workload's 122.49 mW.
- ``reset-phase``, ``macro-idle``, ``capture-sim``, ``scan-sim``,
  ``reset-x`` and equivalence passed at both levels. The model check had 0
  figures out of tolerance at every corner. The pin plan check, the aging
  wrap and the ECO stage's test edits, equivalent at both levels, passed.

Views against release 1.3
-------------------------

``make release-arcs BASE_ROOT=`` release 1.3's build root, on this build:

- The abstracts of the slice (321 pins) and of ``fw_top`` (526 pins) show
  0 differences.
- The Liberty views have 1,268 and 2,089 tables at each corner. None was
  added or removed, and 1,051 to 1,980 moved by 1 ps or more.

The largest moves are in the integration notes, section Release 1.4.

Release runs
------------

``signoff run --release`` ran on the project's build of the same layouts,
after the clean checkout's sign-off runs:

============ ============================================================
Level        Verdict
============ ============================================================
``fw_slice`` SIGNOFF PASS, 30 checks
``fw_top``   SIGNOFF PASS, 31 checks
============ ============================================================
