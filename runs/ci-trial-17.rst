CI on release 1.3's design
==========================

``.ci/run`` in a fresh clone of commit ``b0901ad`` with an empty ``HOME``,
beside the clean-checkout ``make signoff`` of run ``release-1-3`` on the
same machine. Its design files are those of ``a7f3d79`` (the commits
between are run records). The layouts came out byte for byte as in the
project's build and in the release run (final DEFs ``f64522bf`` and
``5ccdd10c``).

::

    buffer-count-fw_top                  OPEN      (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN      (listed in signoff/pending)
    tb-patches                           OPEN      (listed in signoff/pending)
    74 passed, 0 failed, 3 open and listed

in 23.5 minutes. From its logs::

    PASS  3 SRAM clock pins, the longest path 37.2 um (at most 100)
    PASS  9 SRAM clock pins, the longest path 23.1 um (at most 100)
    FAIL  buffers outside the clock tree, the spares and the port buffers: 5527 (at most 3848)
    PASS  starting utilisation 61.99% ... / 61.91% ...
    slow   func    25798   1.943   2.322   2.545   0.602     2.673         0  ok
    fast   func    25798   0.816   0.999   1.059   0.242     1.112         0  ok
    fw_slice: 228 spare cells; free outputs reachable 209 of 209; ...
    fw_top: 528 spare cells; free outputs reachable 484 of 484; ...

The spare coverage group added one group of 12 at the top (516 to 528
spare cells).
