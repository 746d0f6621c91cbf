Sign-off of the release 1.4 layouts so far
==========================================

Whole sign-off runs with ``--record`` on the layouts of commit ``6a6efd8``
(slice DEF ``f33ca61f``, top DEF ``aed53cb2``), in three modes (``func``,
``shift``, ``capture``).

- ``fw_slice``: SIGNOFF PASS, 29 checks (its figures recorded).
- ``fw_top``: 27 checks passed; ``routing``, ``antenna`` and ``drc``
  failed, and the figures were recorded. The three are listed in
  ``signoff/pending`` with their cause.

::

    FAIL  antenna  fail nets: 5 nets break an antenna rule: _07150_ on Metal4 at
                   _19424_/B1 (ratio 248.65, at most 200.00), _11871_ on Metal4 at
                   _23401_/A2 (ratio 220.54), crossing_buffer_341_net on Metal4 at
                   _20456_/B (ratio 395.07) and 2 more
    FAIL  routing  fail rules/Min_Area/Metal2: 1 ... spare_band_02_tielo_net at 1566.720 1540.560 um
    FAIL  drc      fail rule/M2.d: 1 of 'Min. Metal2 area (um2) = 0.144' at (1566.72, 1540.56)
    PASS  slack    69 of 69 items passed
    PASS  levels   1 of 1 items passed
    PASS  goals    7 of 7 items passed

The five nets and the small Metal2 shape were rerouted by the ECO stage's
crosstalk passes (run ``crosstalk-2``), which follow their detailed routes
with no antenna round and no check of the router's own beyond its
violation count. The route stage has both. That is the next change.

============================= ============= ============== ==============
Figure                        Release 1.3   1.4 slice      1.4 top
============================= ============= ============== ==============
Setup, slow (worst mode)      +0.206 /      +1.201         +0.568
                              +1.112
Hold, fast                    +0.065 /      +0.056         +0.080
                              +0.060
Power, workload, typical      119.98 mW     12.916 mW      123.3 mW
                              assembled                    assembled
IR drop VDD / VSS             1.51 / 1.47   --             1.16 / 1.47 mV
                              mV assembled
Cells after synthesis         --            15,231         24,328
Clock slew at flops, typical  --            --             61.8 ps
============================= ============= ============== ==============

Every other check passed at the top, the ``capture`` mode's slack, the
port skews and the bench among them. The slice's figures are from its run
with ``--record`` on the same DEF.
