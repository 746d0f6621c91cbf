CI from a fresh clone with release 1.2
======================================

``.ci/run`` in a fresh clone of commit ``b3a4d6c`` with an empty ``HOME``,
while the two release 1.2 sign-off runs of run ``eco1-1`` and then a
clean-checkout ``make signoff`` shared the machine. The commit adds the
release 1.2 steps to CI: the edit files' check on the layouts that CI
routed, the ECO of both levels, its slack, spare and equivalence checks with
their self-tests, and ``signoff run --only lock,design,bench`` on both
release 1.2 configurations beside the flow.

::

    eco-edits-fw_slice                   pass      1 s
    eco-edits-fw_top                     pass      2 s
    eco-layout                           pass     93 s
    eco-wiring-selftest-fw_top           pass     54 s
    eco-equiv-fw_top                     pass     33 s
    signoff-bench-fw_slice_eco1          pass    166 s
    signoff-bench-fw_top_eco1            pass    157 s
    69 passed, 0 failed, 1 open and listed

in 21.5 minutes (17.4 to 20.0 minutes before the release 1.2 steps, run
``ci-trial-9``). The open step is the top's paired equivalence self-test of
release 1.1, listed in ``signoff/pending``. The CI layouts are the
release's, since the edit files that ``eco/find_edits.py`` wrote again from
them were the same as the committed ones.

Not in CI: the equivalence self-test of the ECO (about 4 minutes at the
slice and 7 at the top, each job running to its budget), the whole
sign-off runs and the ECO's own checks of ``make signoff``.

A second trial, at commit ``361fb8b`` (release 1.2 declared, with the IR
split's run-name suffix, the aging wrap's bench variable and the records),
with the machine otherwise idle, gave the same 69 passed, 0 failed, 1 open
and listed, in 18.2 minutes.
