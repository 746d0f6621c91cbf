Top: sign-off open on slack and port buffers
============================================

``signoff run signoff/fw_top.toml --record`` on the layout of run
``top-route-6``, with the slice of run ``slice-signoff-3``, ended
``SIGNOFF OPEN fw_top (not signed off): 28 passed; open: slack,
electrical`` in 17.7 minutes. Both open items stand in ``signoff/pending``.
DRC, LVS, antenna, routing, crossings, equiv, rtl, gatesim (22 of 22),
coverage, mutants, power, IR and levels passed.

::

    OPEN  electrical   fail port_buffers: 321 ports meet logic with no buffer or pad between: hdr0_data[0], ...
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.90497 ns (at least 0), u_top_cfg.timeout_short[7]$_DFFE_PP0P_/Q to u_bucket.u_mem/A_ADDR[5]; 197 of 13825 endpoints miss, by 36.26 ns in all
    PASS  drc          3 of 3 items passed, 1059 s
    PASS  levels       1 of 1 items passed, 0 s

=================================== ==================
Figure                              Value
=================================== ==================
Setup, func, slow                   -0.905 ns
Hold, func, fast                    +0.063 ns
Clock latency, skew (own flops)     2.092 ns, 0.275 ns
Clock slew                          50 ps
IR drop                             7.7 mV (0.64%)
Mutants, control mutants            90.0%, 95.0%
Power (workload)                    179.8 mW
Cells, all levels                   98,617
=================================== ==================

The worst path leaves ``u_top_cfg.timeout_short`` in the band, crosses to
way 0's channel at the north edge and back, and ends at the bucket SRAM's
address behind its hold delay cell (0.67 ns). Three wires of 440 to
580 fF take about 0.7 to 1.1 ns each at sign-off's slow corner. The flow,
on nominal wires, read -0.06 ns for the same layout, and the layout of run
``top-signoff-2`` read -0.211 ns. Each change of the slice's views gives
the top a new synthesis and layout, and this miss has moved with them.
