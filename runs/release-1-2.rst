Release 1.2 from a clean checkout
=================================

``make signoff`` in a fresh clone of commit ``6edbe7f``, with an empty
build folder, an environment of only ``PATH``, ``HOME`` and ``PDK_ROOT``,
and the locked limits beside the clone. It built release 1.1, ran its two
sign-off runs and the project's own checks, then built release 1.2 from
those layouts and ran its two sign-off runs and the checks on the ECO'd
layouts. It took 91.3 minutes, while run ``ci-trial-10`` shared the machine
for its first 20.

::

    signoff-fw_slice             pass    699 s
    signoff-fw_top               pass   1231 s
    eco-layout                   pass     83 s
    signoff-fw_slice_eco1        pass    784 s
    signoff-fw_top_eco1          pass   1309 s
    eco-equiv-selftest-fw_slice  pass    260 s
    eco-equiv-selftest-fw_top    pass    481 s
    eco-flat-timing-signoff      pass     24 s
    eco-ir-split                 pass      2 s
    eco-arcs                     pass      4 s
    54 passed, 0 failed, 0 open and listed

The four sign-off verdicts:

::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fw_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fw_top_eco1: 32 passed; not applicable: rebuilt, faults

The release 1.2 runs passed ``record`` against the rows that run ``eco1-1``
wrote, so their figures are those of that run. The layouts are the same
files as there: the release 1.1 DEFs have md5 ``296de52b`` and
``64174d19`` as in run ``release-1-1-final``, and the release 1.2 DEFs
``e61478dd`` and ``e84ef820`` as in run ``eco1-1``.

Every figure of run ``eco1-1`` stands: setup +1.143 and +0.191 ns, hold
+0.062 and +0.061 ns, flat timing +0.190 and +0.061 ns, clock insertion at
most 2.323 ns with 0.485 ns of skew, an assembled drop of 1.70 mV on
``VDD`` and 1.57 mV on ``VSS``, the same timing arcs with five tables of
the top moved by 5.2 ps or less.

``signoff run signoff/NAME_eco1.toml --release`` then passed on the same
build, the slice before the top, with ``record`` passing (17 of 17 and 19
of 19 items):

::

    SIGNOFF PASS fw_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS fw_top_eco1: 32 passed; not applicable: rebuilt, faults

Not in this run: the aging wrap on the patched copy, which ``make
signoff`` runs from the next commit on (it passed by hand in run
``eco1-1``).
