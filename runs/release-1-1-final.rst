Release 1.1 run: make signoff with the top's paired job
=======================================================

A fresh clone of commit ``53cae6e`` with an empty ``build/`` and the
locked limits beside it ran ``make signoff`` in 42.5 minutes, with an
empty environment apart from ``PATH``, ``HOME`` and ``PDK_ROOT``. The
commit is the design of run ``release-1-1-clean`` with the set-flop copy
for the top's paired equivalence job (run ``equiv-top-2``), which changes
no layout. The final DEF of each level is byte for byte that of run
``release-1-1-clean``.

::

    layout-fw_slice              pass     65 s
    layout-fw_top                pass    195 s
    signoff-fw_slice             pass    822 s
    signoff-fw_top               pass   1316 s
    ...
    equiv-paired-fw_slice        pass      4 s
    ...
    equiv-paired-fw_top          pass     15 s
    ...
    aging-wrap                   pass     21 s
    handoff                      pass      9 s
    model-check                  pass     12 s
    pin-plan-check               pass      1 s
    23 passed, 0 failed, 0 open and listed

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

Every check of the project's own passed, the top's paired job among them:

::

    copy: exit 0 in 1 s
    copy_back: exit 0 in 1 s
    paired_rule: exit 0 in 7 s

``signoff run signoff/NAME.toml --release`` then ran on the same build, the
slice first and then the top (7 and 11 minutes). Both passed, with
``lock`` and ``record`` among the passed checks:

::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1 is declared on this result.

Figures
-------

The figures equal those of runs ``release-1-1`` and
``release-1-1-clean``.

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

- Flat timing on sign-off's parasitics: setup +0.190 ns (slow, func) and
  +2.953 ns (slow, shift), hold +0.061 ns (fast). Every slice port group is
  within its budget in all four positions.
- Clock check over 25,811 flop and SRAM clock pins: insertion at most
  2.321 ns and skew 0.484 ns (slow), 0.959 ns and 0.199 ns (fast).
- IR split: assembled drop 1.69 mV on ``VDD`` and 1.57 mV on ``VSS``.
- Aging run over the bucket time wrap: 2,097,152 idle cycles, and the
  header on the idle bucket conformed.
- Model check: 0 figures out of tolerance. Pin plan: 600 pin shapes, 0
  differ.

Not run
-------

``make signoff`` does not run the self-tests. The top's paired self-test
stays open in CI (run ``ci-trial-9``), because its first-NAND2 broken copy
ends without an answer.
