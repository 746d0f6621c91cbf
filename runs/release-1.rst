Release run: make signoff from a clean checkout
===============================================

A fresh clone of commit ``a5e5eac`` with an empty ``build/`` ran ``make
signoff`` in 39.3 minutes: both levels from synthesis to GDS (the ECO stage
included), the sign-off command on the slice and then on the top, and the
project's own checks.

::

    layout-fw_slice              pass     45 s
    layout-fw_top                pass    124 s
    signoff-fw_slice             pass    725 s
    signoff-fw_top               pass   1318 s
    ...
    flat-timing-signoff          pass     19 s
    aging-wrap                   pass     18 s
    handoff                      pass     33 s
    model-check                  pass     14 s
    pin-plan-check               pass      0 s
    21 passed, 0 failed

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

=================================== ============== ===============
Figure                              fw_slice       fw_top
=================================== ============== ===============
Setup, func, slow (max RC)          +1.278 ns      +0.178 ns
Hold, func, fast (min RC)           +0.065 ns      +0.071 ns
Flow's final setup / hold           +1.27 / +0.07  +0.05 / +0.07
Power (workload, typical)           21.65 mW       181.88 mW
Cell area                           489,230 um2    741,850 um2
Cells at synthesis                  18,253         33,435
=================================== ============== ===============

The project's own checks passed on the same build:

- Flat timing on sign-off's parasitics read setup +0.178 ns (slow, func)
  and +1.625 ns (slow, shift), and hold +0.065 ns (fast, func). On the
  flow's parasitics it read +0.055 ns and +0.067 ns. Every slice port group
  is within its budget in all four positions, and the worst header input
  arrives at 3.652 ns against 3.8 ns.
- The clock check found insertion of at most 2.175 ns and skew of 0.517 ns
  at the slow corner, and 0.927 ns and 0.217 ns at the fast corner, over
  25,682 clock pins.
- The IR split assembled VDD at 2.75 mV and VSS at 1.36 mV, against 36 mV.
- Utilisation is 61.5% (slice) and 60.6% (top), and the channels are
  30.00 um.
- Scan shift and four-state reset simulation of both final netlists,
  equivalence of both final netlists, the aging run over the bucket time
  wrap (2,097,152 idle cycles, the header on the idle bucket conformed), the
  hand-off views, the timing models within 2% or 20 ps of flat timing at
  every corner on both levels, and the pin plan.

The top's record check passed against the figures recorded by run
``top-signoff-4`` (within 2% of the period), and the slice's against run
``slice-signoff-3``.

``signoff run signoff/NAME.toml --release`` then ran on the same build, the
slice first and then the top:

::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

with the same figures as the runs of ``make signoff``, and the record check
passing at the top (19 of 19 items). Release 1.0 is declared on this
result (the project's overview and the plan, section Release 1.0).
