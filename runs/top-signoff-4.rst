Top: sign-off passes
====================

``signoff run signoff/fw_top.toml --record`` on the top laid out from the
RTL of commit ``e4feb6b`` (each way's own flow time and timeouts), with the
port rows, registers at their ports, the LEF's cut resistance and
per-corner capacitance, and the ECO stage (layout of commit ``5d3c20a``,
final DEF sha256 ``dea13f85``), and the slice of run ``slice-signoff-4``,
in 19.4 minutes:

::

    SIGNOFF PASS fw_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=33435 ... cell_area_um2=7.453e+05 ... power_mw=180.8
             period_ns=7.69 setup_slack_ns=0.22405 hold_slack_ns=0.072138 ... die_aspect=1.1996

=================================== ================ ================
Figure                              top-signoff-3    this run
=================================== ================ ================
Setup, func, slow (max RC)          -0.905 ns        +0.224 ns
Hold, func, fast (min RC)           +0.063 ns        +0.072 ns
Ports without a buffer              321              0
Flow's final slack, slow / fast     -0.06 / +0.06    +0.14 / +0.08
IR drop                             7.7 mV           1.73 mV
Mutants, control mutants            90%, 95%         90%, 95%
Clock skew (own flops), slew        0.275 ns, 50 ps  0.114 ns, 50 ps
=================================== ================ ================

Both pending rows of the top were removed before the run. The flow read
setup 84 ps below sign-off and hold 8 ps above it on this layout (run
``top-slack-2`` explains the setup gap). The aims of +0.1 ns of setup at
the slow corner and +0.05 ns of hold at the fast corner are met.
