CI from a fresh clone after release 1.1
=======================================

``.ci/run`` in a fresh clone of commit ``53cae6e`` with an empty ``HOME``,
while a clean-checkout ``make signoff`` of the same commit shared the
machine. The commit adds the set-flop copy for the top's paired
equivalence job (run ``equiv-top-2``) to the release 1.1 design.

::

    equiv-paired-fw_slice                pass      5 s
    equiv-paired-selftest-fw_slice       pass     13 s
    equiv-paired-fw_top                  pass     18 s
    equiv-paired-selftest-fw_top         OPEN    124 s  (listed in signoff/pending)
    51 passed, 0 failed, 1 open and listed

in 20.0 minutes. The top's paired job passed in CI for the first time:

::

    set flops in place of inverted reset flops: 81 of 6341 registers
    copy: exit 0 in 1 s
    copy_back: exit 0 in 1 s
    paired_rule: exit 0 in 8 s

Its self-test stays open. The port-inverter copy was caught (exit 1 in
both jobs), and the first-NAND2 copy ended as 2 in all three jobs, as in
run ``equiv-top-2``.

A second trial, at commit ``10202ac`` (the stash run's near-miss lookups of
run ``bench-near-miss-1`` and the records after the release), with the
machine otherwise idle, gave the same 51 passed, 0 failed, 1 open and
listed, in 17.4 minutes.
