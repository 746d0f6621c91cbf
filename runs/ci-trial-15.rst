CI with the scan enable's inverter pair handed back
===================================================

``.ci/run`` in a fresh clone of commit ``b4fae59`` with an empty ``HOME``,
while the top's third whole sign-off shared the machine. Since
``ci-trial-14`` the planned trees hand inverter pairs back to the net
before them (run ``signoff-13-2``), and the records and documents moved on.

::

    buffer-count-fw_top                  OPEN      (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN      (listed in signoff/pending)
    70 passed, 0 failed, 2 open and listed

in 28.0 minutes. From its logs::

    FAIL  buffers outside the clock tree, the spares and the port buffers: 5516 (at most 3848)
    PASS  3 SRAM clock pins, the longest path 37.2 um (at most 100)
    PASS  9 SRAM clock pins, the longest path 20.2 um (at most 100)
    slow   func    25797   1.748   2.237   2.416   0.668     2.536         0  ok
    PASS  fw_top setup/func/slow_1p08V_125C: worst 0.205 ns
    PASS  fw_top hold/func/fast_1p32V_m40C: worst 0.062 ns

The buffer count rose from 5,316 to 5,516 and the flat skew from 0.649 to
0.668 ns with the new layout of the top. The skew keeps 32 ps to its
limit.
