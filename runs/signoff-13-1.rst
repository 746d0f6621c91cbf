First whole sign-off of the gated design
========================================

Whole sign-off runs of the slice (commit ``2178157``) and then the top
(commit ``f2f5f79``, with the top's clock gating, the SRAM taps, the
packed trees, the slices' input budgets, the taps' longer reach and the
regions sized at 64%). The slice passed every check but ``record``, whose
figures are still release 1.2's (run ``gating-fw_slice-2``). The top ended
``SIGNOFF FAIL`` with 23 checks passed::

    FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    FAIL  antenna      fail nets: 1 nets break an antenna rule: net39526 on Metal4 at u_slice1/test_mode (ratio 683.19, at most 200.00)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_slice0/scan_en 5.031 ns (at most 2.416)
    FAIL  equiv        fail macros: 1 of 3224 macro inputs differ from the synthesised netlist: u_slice1/cfg_allow
    FAIL  rtl          error registers: 124 of 6365 registers' next states are undecided ... fail macros: u_slice1/cfg_allow
    FAIL  goals        pending/power_mw: nothing fails under the pending row fw_top:goals:power_mw: remove the row
    FAIL  levels       fw_slice build/signoff/fw_slice/report.json says FAIL
    FAIL  record       (release 1.2's figures)

Causes and fixes (commit ``2cc2997``):

- ``structure``, ``equiv`` and ``rtl``: the synthesis buffers that go
  before placement included the buffers from the tie cell to the
  tied-low scan outputs. Taken out, they joined the tie net, which also
  holds ``u_slice1/cfg_allow`` low, to ``scan_out[0]``, and the tie net
  kept the port's name after the chain took the port. The netlist then
  read ``assign scan_out[0] = port_net36081`` beside a tie net named
  ``net_scan_out_0_``, which sign-off took for one net with two drivers.
  Buffers that drive a port now stay; the final netlist has no ``assign``.
- ``electrical``: the planned trees kept every net on the way from the
  root, and a net of eight loads or fewer gets no tree. The inverted scan
  enable that reaches the four slices and the verdict gates was such a
  net, kept from repair, at 4.5 ns of slew. Only the nets that planned
  tree buffers drive are kept now; the same report then lists no slew
  miss.
- ``antenna``: with the top's noise repair off, ``test_mode`` ran to two
  slices on a long Metal4 wire from one buffer, which the router's own
  antenna check passes (it counts no gate area on the abstract's pins).
  Each slice input away from the west edge now gets a diode beside it (86
  per slice, 344 in all).
- ``goals``: the assembled power is 120.189 mW against at most 165.0 mW,
  so the pending row went.
- ``levels`` and ``record``: the slice's run fails ``record`` until
  release 1.3's figures are recorded at its declaration.

The top's figures in this run:

================================ ============= ===============
Figure                           Release 1.2   This run
================================ ============= ===============
Power, assembled, typical        183.32 mW     120.189 mW
Top's clock network              14.70 mW      11.147 mW
Top's sequential                 37.06 mW      20.358 mW
Macros (SRAMs and four slices)   120.31 mW     81.646 mW
Setup, slow / hold, fast         +0.191/+0.061 +0.244/+0.063 ns
Static drop                      1.57 mV       1.394 mV
Mutants, all and control         90%, 95%      93.3%, 90%
================================ ============= ===============

The runs took 14 and 24 minutes beside CI and helper layouts.
