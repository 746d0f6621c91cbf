Release 1.3
===========

Release 1.3 is the design of commit ``a7f3d79``: release 1.2's function,
outline, pins and budgets, respun in every layer for power and area.

Build
-----

``make signoff`` in a clean clone of ``a7f3d79``, with an empty ``HOME``
and the sign-off lock beside the clone, took 47.2 minutes at 8 threads
(with a CI trial sharing the machine for the first 23 minutes, run
``ci-trial-17``)::

    signoff-fw_slice             pass    753 s
    signoff-fw_top               pass   1053 s
    ...
    buffer-count-fw_top          OPEN      2 s  (listed in signoff/pending)
    tb-patches                   OPEN      0 s  (listed in signoff/pending)
    ...
    39 passed, 0 failed, 2 open and listed

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEFs are byte for byte those of the project's build and of CI
(``f64522bf`` slice, ``5ccdd10c`` top; slice GDS ``92357b53``), so the
figures of the whole runs of ``signoff-13-3`` recur here. Then, on the
same build, ``signoff run --release`` of each level: see the end.

Targets of the release
----------------------

============================================== ================ ======================== ==========================
Figure                                         Bar              Release 1.2 (run)        Release 1.3 (this run)
============================================== ================ ======================== ==========================
Power, workload, typical, assembled            at most 165.0 mW 183.32 mW (eco1-1)       119.98 mW
Slice power                                    --               21.97 mW (eco1-1)        12.35 mW
Top buffers by function, outside the clock     at most 3,848    7,696 (power-1-2)        5,527, missed, listed
tree, spares and port buffers
SRAM clock wire, tap to pin, routed            at most 100 um   up to 526.7 um           23.1 um top, 37.2 um slice
                                                                (power-1-2)
Setup, slow, sign-off, top / slice             +0.15 / +0.50 ns +0.191 / +1.143 ns       +0.206 / +1.112 ns
Hold, fast, sign-off, top / slice              0                +0.061 / +0.062 ns       +0.065 / +0.060 ns
Flat setup, slow / hold, fast                  0                +0.190 / +0.061 ns       +0.204 / +0.060 ns
Slice budgets, four positions                  3.8 / 3.4 ns     3.681 / 3.198 ns         3.691 / 3.175 ns
(header inputs / credit, worst)
Flat insertion / skew, slow                    5.1 / 0.7 ns     2.323 / 0.485 ns         2.545 / 0.602 ns
Flat insertion / skew, fast                    5.1 / 0.7 ns     0.959 / 0.199 ns         1.059 / 0.242 ns
Clock slew, worst, slow (clock check)          --               --                       0.179 ns
Static drop, assembled, VDD / VSS              36 mV            1.70 / 1.57 mV           1.51 / 1.47 mV
Lookup rate / latency                          2.0 / 24 cycles  2.000 / 23               2.000 / 23
Coverage, lines / branches                     90%              100 / 100%               100 / 100%
Mutants, slice all / control                   26/30, 14/20     26/30, 17/20             27/30, 18/20
Mutants, top all / control                     26/30, 14/20     27/30, 19/20             28/30, 18/20
Starting utilisation, slice / top              62 +- 2%         61.8 / 60.8%             61.99 / 61.91%
Cell area, slice / top                         --               492,481 / 772,352 um2    468,806 / 718,043 um2
Pins, pin plan, abstract pins                  unchanged        --                       600 of 600; 321 and 526
                                                                                         pins, 0 differences
Liberty arcs, slice / top                      --               --                       1,268 / 2,089 tables, 0
                                                                                         added, 0 removed
Free spare outputs reachable, slice / top      all              65/230, 146/519          209/209, 484/484
                                                                (spare-access-1)
============================================== ================ ======================== ==========================

Release 1.2's figures are those of its records (``eco1-1`` for sign-off,
flat timing and the clock; ``release-1-1`` for utilisation and cell area,
which its ECO did not change). The buffer count, clock wire and spare reach
of release 1.2 were measured on its final layouts with the same scripts.

Power breakdown
---------------

``make power-breakdown`` of this run beside release 1.2's (run
``power-1-2``), at the typical corner with the workload's activity, mW:

========================================== =========== =========== =========== ===========
Category                                   Slice 1.2   Slice 1.3   Top 1.2     Top 1.3
========================================== =========== =========== =========== ===========
SRAMs                                      3.241       3.241       32.411      32.417
Clock: tree buffers and inverters          5.757       3.183       14.699      10.554
Clock: clock gates                         0.218       0.285       0           0.291
Clock: flops' clock pins                   10.890      3.618       31.705      13.677
Registers (rest of the flops)              0.692       1.209       5.350       6.661
Buffers: repair                            0.551       0.345       3.900       1.765
Buffers: crossings                         0           0           2.062       1.044
Buffers: hold, ports, macro pins           0.163       0.151       0.701       0.727
Other logic                                0.457       0.313       4.581       3.420
Leakage, all cells                         0.007       0.006       0.014       0.013
Four slices, at the slice's own run        --          --          87.899      49.406
Total                                      21.975      12.351      183.324     119.975
========================================== =========== =========== =========== ===========

Over the whole block the flops' clock pins fell from 75.3 to 28.1 mW and
the clock trees from 37.7 to 23.3 mW, for 1.4 mW in the gates. The SRAMs
stay at 45.4 mW.

Liberty arcs against release 1.2
--------------------------------

``make release-arcs BASE_ROOT=...`` against release 1.2's ``eco1`` views:
every table stands at every corner, and most moved, since every layer was
laid out anew. At the slow corner the slice's input setup moved by -0.57 to
+0.77 ns and its hold by -0.48 to +0.63 ns, its outputs by -0.19 to +0.24
ns; the top's functional outputs by +0.09 to +0.55 ns, its header inputs'
hold by up to +0.55 ns, its scan ports by up to -0.93 and +1.03 ns. The
integration notes give each group's worst figure.

Open at the release
-------------------

- The buffer bar (``buffer-count-fw_top`` in ``signoff/pending``): 5,527
  against 3,848, after three attempts (runs ``top-buffers-1`` to ``-6``).
- The top's paired equivalence self-test (CI).
- ``tb-patches``: the slice's new surviving mutant waits for the locked
  testbench's renewal from ``tests/cases/tb_fw_slice_mutant_27.patch``.

``--release``
-------------

``signoff run --release`` on the same build, one level at a time, with an
empty ``HOME``::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults     (7.7 min)
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults               (10.3 min)

Both reports say ``release: true``; the top's ``levels`` (the slice's run
on the same GDS and RTL), ``record`` (19 of 19 figures within 2% of
``runs/signoff.csv``) and ``goals`` (7 of 7) passed, and its DRC took
542 s. The three open items above are the project's own checks, which
sign-off does not read; release 1.3 is not signed off on them.
