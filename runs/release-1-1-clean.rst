Release 1.1 run: make signoff from a clean checkout
===================================================

A fresh clone of commit ``96ffb18`` with an empty ``build/`` and the locked
limits beside it ran ``make signoff`` in 42.7 minutes, with an empty
environment apart from ``PATH``, ``HOME`` and ``PDK_ROOT``. It built both
levels from synthesis to GDS, ran the sign-off command on the slice and then
on the top, and ran the project's own checks.

::

    layout-fw_slice              pass     83 s
    layout-fw_top                pass    203 s
    signoff-fw_slice             pass    696 s
    signoff-fw_top               pass   1428 s
    ...
    equiv-paired-fw_top          OPEN     21 s  (..., listed in signoff/pending)
    ...
    ir-split                     pass      1 s
    aging-wrap                   pass     18 s
    handoff                      pass      8 s
    model-check                  pass     11 s
    pin-plan-check               pass      0 s
    22 passed, 0 failed, 1 open and listed

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

The final DEF and the synthesised netlist of each level are byte for byte
those of run ``release-1-1``, and so are the figures. With the locked
limits beside the checkout, ``lock`` passed at both levels, and ``record``
passed against ``runs/signoff.csv`` (17 of 17 items at the slice, 19 of 19
at the top).

``signoff run signoff/NAME.toml --release`` then ran on the same build, the
slice first and then the top (6 and 12 minutes):

::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

The command refuses ``--record`` together with ``--release``, since a
release compares its figures with the record. Plain runs with ``--record``
followed on the same build, the slice and then the top, and both passed.
The file that they wrote equals the committed ``runs/signoff.csv``, which
run ``release-1-1`` had recorded.

Release 1.1 was first declared on this result. It is now declared on run
``release-1-1-final``, a clean-checkout ``make signoff`` of ``53cae6e``,
where the top's paired job passes as well.

Figures
-------

=================================== ============== ===============
Figure                              fw_slice       fw_top
=================================== ============== ===============
Setup, func, slow                   +1.143 ns      +0.191 ns
Hold, func, fast                    +0.062 ns      +0.061 ns
Power (workload, typical)           21.94 mW       183.15 mW
Cell area                           492,481 um2    772,352 um2
Cells at synthesis                  18,459         33,319
Starting utilisation                61.75%         60.58%
=================================== ============== ===============

The project's own checks on the same build:

- Flat timing on sign-off's parasitics: setup +0.190 ns (slow, func) and
  +2.953 ns (slow, shift), hold +0.061 ns (fast). Every slice port group is
  within its budget in all four positions.
- Clock check over 25,811 flop and SRAM clock pins: insertion at most
  2.321 ns and skew 0.484 ns (slow), 0.959 ns and 0.199 ns (fast).
- IR split: assembled drop 1.69 mV on ``VDD`` and 1.57 mV on ``VSS``,
  against 36 mV.
- The aging run over the bucket time wrap: 2,097,152 idle cycles, and the
  header on the idle bucket conformed. This is its first run on the release
  1.1 RTL.
- Scan shift simulation of both final netlists (0 wrong bits), four-state
  reset simulation, equivalence of both final netlists and the slice's
  paired job, the channels (30.00 um), the hand-off views, the model check
  (0 figures out of tolerance at every corner on both levels) and the pin
  plan (600 pin shapes, 0 differ).

Open
----

The top's paired equivalence job ended without an answer (exit 2), as in
run ``rtl-1-1``, and is listed in ``signoff/pending``:

::

    paired_rule: exit 2 in 20 s, Verdict: INCONCLUSIVE (exit 2): unmatched-registers vrd0_seq[0] differs, with registers that no name pairs
