Release 1.4
===========

Clean checkout
--------------

``make signoff`` from a fresh clone of commit ``85eae09``, with the lock
beside it and an empty HOME, in 5,239 s on a machine shared with a CI trial
and the project's own sign-off runs. Both layouts equal the project's build
(slice DEF ``f33ca61f``, top DEF ``e5a712bd``).

====================================== ==========================================
Step                                   Result
====================================== ==========================================
``signoff run`` ``fw_slice``           SIGNOFF PASS, 30 checks, three modes
``signoff run`` ``fw_top``             SIGNOFF FAIL, 29 passed; antenna (one net,
                                       listed since) and record (figures of the
                                       earlier layout, brought up to date since)
Own checks                             50 passed; ``flat-timing-signoff`` failed
                                       (slice 3's credit budget, listed since);
                                       ``flat-timing``, ``buffer-count-fw_top``
                                       and ``tb-patches`` open and listed
====================================== ==========================================

Figures of the sign-off runs: slice setup +1.201 ns, hold +0.056 ns,
12.92 mW; top setup +0.270 ns (``func`` and ``capture``), hold +0.055 ns,
122.43 mW, static drop 1.13 mV (VDD) and 2.17 mV (VSS) in the top's own
run. Own checks: ``macro-idle`` 167,811 edges with ``scan_en`` high and no
macro enabled (21 macros), ``capture-sim`` 50 patterns a level
(1,289,350 bits at the top), ``reset-phase`` 220 resets a corner with no
message, crosstalk bound +0.061 ns setup and +0.026 ns hold on both sets
of parasitics, ``test-drop`` worst 2.81 mV (capture, VSS), model check 0
figures out of tolerance (largest difference 9.0 ps, ``scan_out[5]``
slow), utilisation 61.96 and 62.03%, every spare output reachable, the ECO
stage's test edits equivalent at both levels.

Views against release 1.3
-------------------------

``make release-arcs BASE_ROOT=`` release 1.3's build root: the abstracts of
the slice (321 pins) and of ``fw_top`` (526 pins) with 0 differences;
1,268 and 2,089 Liberty tables at each corner, none added or removed, and
1,051 to 1,971 moved by 1 ps or more. The largest moves are in the
integration notes, section Release 1.4.

Release runs
------------

``signoff run --release`` on the project's build of the same layouts,
after ``runs/signoff.csv`` took the new figures and ``signoff/pending``
listed the antenna net and the flat-timing miss:

============ ============================================================
Level        Verdict
============ ============================================================
``fw_slice`` SIGNOFF PASS, 30 checks
``fw_top``   SIGNOFF FAIL, 30 passed; antenna failed (the listed net,
             ratio 882.99 on Metal4 at ``u_slice1/cfg_wr_data[42]``),
             which a release run does not take as open
============ ============================================================

The figures of both runs equal those of the clean checkout's runs.
