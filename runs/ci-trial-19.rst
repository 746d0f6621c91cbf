CI on the final commit of the release work
==========================================

``.ci/run`` in a fresh clone of commit ``44488bb`` with an empty ``HOME``.
Since ``ci-trial-18`` the ECO's detailed route cures antennas by metal
bridges alone (run ``eco-stress-2``), and ``tools/pnr_steps.tcl``, which
every layout stage reads, gained that procedure::

    buffer-count-fw_top                  OPEN      (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN      (listed in signoff/pending)
    tb-patches                           OPEN      (listed in signoff/pending)
    76 passed, 0 failed, 3 open and listed

in 20.5 minutes. The final DEFs are those of release 1.3 byte for byte
(``f64522bf`` slice, ``5ccdd10c`` top), so the commits after ``a7f3d79``
build the same layouts. The ECO stage's test edit passed its wiring,
route, slack, spare and equivalence checks at both levels.
