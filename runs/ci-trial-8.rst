CI from a fresh clone for release 1.1
=====================================

``.ci/run`` in a fresh clone with an empty ``HOME``, twice.

The first trial, at commit ``94c38f9``, failed six steps:

- ``pin-plan-check`` and ``pin-plan-selftest``: the committed pin plan still
  held the release 1.0 verdict pins, 2.52 um south of the new ones. The plan
  was generated again from the new layout.
- ``model-check-selftest``: the check for drivers without parasitics
  stopped on a spare gate's output, which has no net. Such a driver now
  passes.
- ``equiv-fw_slice``: the paired job on the final netlist found the spare
  flops without a partner in the RTL. The checked copy of the netlist now
  leaves the spares out and joins each spare flop's chain round it.
- ``equiv-paired-fw_top`` and its self-test: the top's paired job before
  scan ends without an answer (run ``rtl-1-1``). Both are listed in
  ``signoff/pending`` and show as open.

The second trial, at commit ``64e56c7``, while a clean-checkout ``make
signoff`` shared the machine:

::

    equiv-paired-fw_top                  OPEN     19 s  (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN     23 s  (listed in signoff/pending)
    50 passed, 0 failed, 2 open and listed

in 19.5 minutes.

A third trial, at commit ``b0e9582`` (the release 1.1 records and
pictures), gave the same 50 passed, 0 failed, 2 open and listed, in 15.4
minutes.
