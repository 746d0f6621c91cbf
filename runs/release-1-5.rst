Release 1.5 on commit 933dbf7
=============================

Build
-----

The build folder was empty at the start, on a new machine. Both levels
were built at 8 threads from the files of ``933dbf7`` (run
``top-leaves-2``): slice DEF ``f00a4ab6``, top DEF ``f62a2ad1``. ``make
signoff`` then ran in the same checkout and took 10,057 s, on a machine
shared from its sign-off runs on with CI trial ``ci-trial-29`` and, from
its own checks on, the release runs below.

====================================== ==========================================
Step                                   Result
====================================== ==========================================
``signoff run`` ``fw_slice``           SIGNOFF PASS, 30 checks (1,544 s)
``signoff run`` ``fw_top``             SIGNOFF PASS, 31 checks (2,931 s)
Own checks                             49 passed, 1 failed (``reset-phase``);
                                       ``buffer-count-fw_top`` and
                                       ``tb-patches`` open and listed
====================================== ==========================================

The script's own count, with the two layout steps and the two sign-off
runs, was "53 passed, 1 failed, 2 open and listed".

The failure: every one of ``reset-phase``'s 20 single-thread simulations
reached its limit of 300 s, with the machine's load near 19 on 15 cores,
and none printed its summary::

  build/reset_phase/slow/seed_1.log: time-out
  reset phase slow: FAIL 0 resets, 89 registers checked at each, ...
  reset phase fast: FAIL 0 resets, 89 registers checked at each, ...

On the same slice DEF, with CI's limit of 900 s a run, the check passed in
``ci-trial-29``: 220 resets at each corner, 0 timing-check violations, 0
registers off their reset value and 0 unknown gate outputs. Run again on
this build with that limit (``make LEVEL=fw_slice reset-phase
RESET_PHASE_SECONDS=900``, 1,949 s, beside CI trial ``ci-trial-30``), it
passed with the same figures at both corners::

  reset phase slow: PASS 220 resets, 89 registers checked at each, 135 clock gates watched, 0 timing-check violations, 0 registers off their reset value, 0 unknown gate outputs, 10 seeds
  reset phase fast: PASS 220 resets, 89 registers checked at each, 135 clock gates watched, 0 timing-check violations, 0 registers off their reset value, 0 unknown gate outputs, 10 seeds

The failure of the first run stays in this record. ``make signoff`` keeps
its limit of 300 s a seed, which a machine under that load does not
give.

Figures of the sign-off runs
----------------------------

- Slice: setup +0.595 ns, hold +0.051 ns, 12.37 mW, static drop 0.825 mV.
- Top: setup +0.418 ns, hold +0.037 ns, 120.56 mW, static drop 1.17 mV
  on VDD and 1.49 mV on VSS. The record check passed at both levels (17
  and 19 items) against run ``signoff-16-1``'s figures.

Own checks
----------

- Flat timing on the flow's and on sign-off's parasitics: setup +0.465 ns
  slow and hold +0.037 ns fast in every mode, every slice port within its
  budget. Header inputs at most 3.706 ns (budget 3.8), credits at most
  3.313 ns (3.4). The least early margin of the east outputs is
  ``u_slice2``'s ``req_valid``, +0.013 ns slow and +0.006 ns fast.
- Clock check: insertion at most 2.523 ns and skew 0.658 ns slow; 1.104
  ns and 0.283 ns fast.
- Crosstalk bound: +0.051 ns setup and +0.019 ns hold, on both sets of
  parasitics.
- ``reset-write``: 320 trials at each corner; 178 (slow) and 169 (fast)
  writes applied whole, the rest not applied, none in part.
- ``test-drop``: worst 1.97 mV (capture, VSS). Shift 148.40, capture
  219.22 and reset 130.79 mW, against the workload's 120.56 mW.
- Scan enable timed as data: setup +3.912 ns slow, hold +0.372 ns fast.
- Buffers by function: 4,947 (open and listed against release 1.3's bar of
  3,848). SRAM clock wire: 22.3 um at the top, at most 100.
- The model check had 0 figures out of tolerance at every corner. The
  scan, reset, idle-macro and capture simulations, equivalence (single and
  paired) at both levels, the aging wrap, the hand-off views, the pin plan
  check, the IR split, the power breakdowns and the ECO stage's test edits
  (equivalent at both levels, with the top's equivalence self-test) passed.

``make release-arcs`` against release 1.4 was not run: release 1.4's build
is not on this machine.

Release runs
------------

``signoff run --release`` ran on the same build after ``make signoff``'s
sign-off runs, one level at a time:

============ ============================================================
Level        Verdict
============ ============================================================
``fw_slice`` SIGNOFF PASS, 30 checks (1,300 s)
``fw_top``   SIGNOFF PASS, 31 checks (1,999 s)
============ ============================================================
