CI trial 21
===========

``make ci`` from a fresh clone of ``6a6efd8`` with an empty HOME, on a
machine shared with whole sign-off runs: 99 passed, 2 failed, 3 open and
listed, in 5,113 s. The layouts equal the project build's (DEF
``f33ca61f`` and ``aed53cb2``), so the flow repeats from the committed
files.

The top's flow took 3,317 s, most of it in the ECO stage's five crosstalk
passes. That puts CI far above the half hour that it took before.

Both failures are the router's count of one violation on the top, the
Metal2 minimum-area shape that sign-off's routing and drc items name (run
``signoff-14-1``)::

    check-route-fw_top  FAIL  fw_top router/drc: 1, not in signoff/pending
    eco-layout          FAIL  (the same check on the ECO'd top)

The row ``router:fw_top:drc`` now lists it, and the check then reads
``OPEN  fw_top router/drc: 1, pending as router:fw_top:drc`` on both logs.
Open and listed: the buffer count, ``crosstalk-timing`` (-0.196 ns at 2
ends) and ``reset-phase``. Every other step passed, the new checks and
their self-tests among them (``capture-sim``, ``macro-idle``,
``test-drop``, ``clock-rule``, ``coupling-report``, the top's paired
equivalence self-test).
