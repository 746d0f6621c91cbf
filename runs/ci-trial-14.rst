CI after the fixes of the first gated sign-off
==============================================

``.ci/run`` in a fresh clone of commit ``78708fd`` with an empty ``HOME``,
while the slice's and the top's whole sign-off runs shared the machine.
The commit carries the fixes of runs ``signoff-13-1`` and ``ci-trial-13``
and the third attempt at the top's buffers.

::

    buffer-count-fw_top                  OPEN      3 s  (listed in signoff/pending)
    clock-wire-fw_slice                  pass      3 s
    clock-wire-fw_top                    pass      5 s
    equiv-paired-selftest-fw_top         OPEN    141 s  (listed in signoff/pending)
    eco-spares-fw_slice                  pass      1 s
    proof-request-store                  pass     54 s
    proof-request-store-selftest         pass     89 s
    signoff-mutants-fw_slice             pass    292 s
    signoff-mutants-fw_top               pass    492 s
    70 passed, 0 failed, 2 open and listed

in 30.6 minutes. The figures that the release 1.3 bars and the plan's
rules read, from the CI logs:

::

    FAIL  buffers outside the clock tree, the spares and the port buffers: 5316 (at most 3848)
    PASS  3 SRAM clock pins, the longest path 37.2 um (at most 100)
    PASS  9 SRAM clock pins, the longest path 24.5 um (at most 100)
    PASS  starting utilisation 61.99% over the rows open to cells, target 62% +- 2 points
    PASS  starting utilisation 61.91% over the rows open to cells, target 62% +- 2 points
    slow   func    25797   1.769   2.215   2.418   0.649     2.539         0  ok

The layouts that CI built equal those of the working build at the same
commit (the same clock check figures to the picosecond).
