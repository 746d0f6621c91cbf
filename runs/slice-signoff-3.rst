Slice: sign-off passes on the final budgets
===========================================

``signoff run signoff/fw_slice.toml --record`` on the slice built with the
final budgets (header inputs 0.1 ns early to 3.66 ns, the synchronised
reset 4.6 ns, scan ports 55%) ended ``SIGNOFF PASS fw_slice: 28 passed`` and
recorded its figures in ``runs/signoff.csv``. The changed constraints gave a
new synthesis (18,253 cells instead of 18,411).

=================================== ==================
Figure                              Value
=================================== ==================
Setup, func, slow                   +1.147 ns
Hold, func, fast                    +0.075 ns
Setup, shift, slow                  +7.367 ns
Clock latency, skew (own flops)     1.339 ns, 0.183 ns
Clock slew                          47 ps
IR drop                             1.13 mV
Mutants, control mutants            86.7%, 85.0%
Power (workload)                    21.4 mW
Cell area, placed cells             485,960 um2, 23,689
=================================== ==================
