CI after the roll-in of release 1.2
===================================

``.ci/run`` in a fresh clone of commit ``3da0ca2`` with an empty ``HOME``,
while the first helper runs of release 1.3 shared the machine. The commit
applies release 1.2's patches to ``rtl/`` and ``tb/``, takes the release
1.2 steps out of CI and runs the ECO stage on CI's own routed layouts with
the function-neutral test edit of ``tests/cases/eco_test_edit.tcl``.

::

    pin-plan-check                       FAIL      1 s
    pin-plan-selftest                    FAIL      0 s
    equiv-paired-selftest-fw_top         pass     60 s
    eco-layout                           pass     76 s
    eco-equiv-fw_slice                   pass     10 s
    eco-equiv-selftest-fw_top            pass    439 s
    66 passed, 2 failed, 0 open and listed

in 27.4 minutes. The two failures were the pin plan: with the rolled-in
RTL the pin placer put 480 of the top's 600 pin shapes elsewhere (the
header pins follow the slice's, which the placer moved with the slice's
netlist, and the verdict pins moved in the band)::

    FAIL  hdr0_data[0]: input west Metal3 at 2401.140 um in the layout, input west Metal3 at 2416.260 um in the plan
    pin plan check: FAIL, 600 pin shapes in the layout, 600 in the plan, 480 differ

The fix freezes every signal pin of both levels at release 1.2's
(``flow/pin_freeze.py``, ``flow/pins_fw_slice.tcl``,
``flow/pins_fw_top.tcl``, commit ``e597af4``). The top's paired
self-test, listed open since release 1.1, passed: on the rolled-in netlist
the first NAND2 lies in the bucket's write data and the broken copy fails
in 9 s, so its row left ``signoff/pending``. The ECO equivalence self-test
ran each top job to its budget (439 s), so it moved from CI to ``make
signoff``.

Run ``ci-trial-12`` is the trial of ``e597af4``.
