CI with the pins frozen
=======================

``.ci/run`` in a fresh clone of commit ``e597af4`` with an empty ``HOME``,
while helper layouts and sign-off runs of release 1.3 shared the machine.
The commit freezes the pins of both levels at release 1.2's and removes
the top's paired self-test from ``signoff/pending`` (run ``ci-trial-11``).

::

    pin-plan-check                       pass      0 s
    pin-plan-selftest                    pass      1 s
    equiv-paired-selftest-fw_top         pass     55 s
    eco-layout                           pass     73 s
    signoff-mutants-fw_slice             pass    180 s
    signoff-mutants-fw_top               pass    413 s
    66 passed, 0 failed, 0 open and listed

in 19.4 minutes. Nothing was open, since the release 1.3 bars were not yet
checks of the project's own.
