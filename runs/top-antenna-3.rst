Antenna rounds with the slice gates on every layer
==================================================

This run took the ECO and final stages of the top again on the release
route stage (``7_route.odb`` of run ``ci-trial-25``, the release flow on
commit ``9fbc00c``), at 8 threads. After the crosstalk passes, each input
of ``fw_slice`` in the database got its gate area on every layer as well
(``antenna_block_masters``, 167 pins). The slice layout was unchanged
(DEF ``f33ca61f``).

ECO stage
---------

The passes ran as in the release run, since nothing before them changed.
Pass 1 took 864 victims to +0.004 ns, pass 2 took 70 victims to +0.061 ns,
and pass 3 found none. The ECO's DEF after the third pass's extraction had
the same hash as the release run's (``db699b76``).

The antenna rounds then read one net, the release layout's ``net38003``
into ``u_slice1/cfg_wr_data[42]``. The repair's global-route reading
flagged 20 nets and put 21 jumpers on them, after which one detailed
route left no violation, no router violation and no wiring fault.

Results
-------

The top's DEF is ``d2390a49``.

============================ =================== ===================
Figure                       Release (e5a712bd)  This run
============================ =================== ===================
Final stage setup / hold     +0.27 / +0.05 ns    +0.27 / +0.05 ns
Flat setup slow / hold fast  +0.270 / +0.055 ns  +0.272 / +0.055 ns
Crosstalk bound              +0.061 / +0.026 ns  +0.061 / +0.026 ns
Slice 3 credit need          3.427 ns            3.427 ns
Buffers by function          5,551 (+104 xtalk)  5,551 (+104 xtalk)
Sign-off antenna             1 net (882.99)      passes
============================ =================== ===================

The flat, bound and buffer figures come from ``make flat-timing``,
``make crosstalk-timing`` and ``make buffer-count`` on this layout. The
whole sign-off of the top ran with the slice's verdict of run
``release-1-4``, and with the ``fw_top:antenna`` row still in
``signoff/pending``. It gave ``SIGNOFF FAIL`` with 30 checks passed. The
only failure was the antenna check's pending item: nothing failed under
the row, and the check asked for the row's removal. The row was removed.
