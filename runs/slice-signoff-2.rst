Slice: sign-off passes
======================

``signoff run signoff/fw_slice.toml --record`` on the slice of run
``top-route-5`` (the same slice flow, TopMetal1 tracks at 3.28 um) ended
``SIGNOFF PASS fw_slice: 28 passed`` in 13 minutes, and recorded its figures
in ``runs/signoff.csv``. Not applicable: frozen, rebuilt, levels, goals,
faults and, in the recording run, record.

Gate simulation, which failed in every earlier run, passes 22 of 22 after
two bench changes (run ``gatesim-1``): a power-on reset with a falling edge
before the first rising edge, and a stash run that waits for a full sweep
pass after its replay case, whose closed entries had let the sweep restart
a failed relocation chain between the run's lookups.

=================================== ==================
Figure                              Value
=================================== ==================
Setup, func, slow                   +1.173 ns
Hold, func, fast                    +0.079 ns
Setup, shift, slow                  +7.315 ns
Clock latency, skew (own flops)     1.338 ns, 0.147 ns
Clock slew                          46 ps
IR drop                             0.85 mV (0.071%)
Lines, branches                     100%, 100%
Mutants, control mutants            86.7%, 85.0%
Power (workload)                    21.4 mW
Cell area, placed cells             486,651 um2, 23,866
=================================== ==================

::

    PASS  gatesim      22 of 22 items passed, 374 s
    PASS  drc          3 of 3 items passed, 779 s
    SIGNOFF PASS fw_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
