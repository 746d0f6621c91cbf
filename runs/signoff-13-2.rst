Second whole sign-off of the gated design
=========================================

Whole sign-off runs of the slice and then the top on the layouts of commit
``78708fd``, which carry the fixes of run ``signoff-13-1``. The slice
passed 29 checks and failed only ``record`` (release 1.2's figures): power
12.351 mW, setup +1.122 ns, hold +0.062 ns, drop 0.63 mV, mutants 27 of 30
and 18 of 20. The top passed 28 checks; ``structure``, ``antenna``,
``equiv`` and ``rtl`` now pass, and the goals of release 1.3 hold::

    PASS  goals   power_mw 119.94 (at most 165); setup_slack_ns 0.23765 (at least 0.15)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 13 pins over; worst u_slice3/scan_en 3.486 ns (at most 2.486)
    FAIL  levels       fw_slice build/signoff/fw_slice/report.json says FAIL
    FAIL  record

The slew misses sat on one net. Synthesis put the slices' scan enables and
the verdict gates' test enables behind a pair of inverters from
``scan_en``, on a net of twelve loads once the diodes joined it. The
planned tree walks through the pair but builds no tree for so few loads,
and repair leaves the net alone, since ``scan_en`` is held by case analysis
in both modes. Commit ``ee81a9a`` hands an inverter pair's loads back to
the net before it, as buffers already were, so the slices and gates join
the scan enable's tree. With ``scan_en`` and ``test_mode`` freed in a
session of our own, no pin of the new layout misses its slew limit, where
the old one showed the same 13 pins.

================================ ============= ===============
Top figure                       Release 1.2   This run
================================ ============= ===============
Power, assembled, typical        183.32 mW     119.939 mW
Top's clock network              14.70 mW      10.529 mW
Top's sequential                 37.06 mW      20.351 mW
Setup, slow / hold, fast         +0.191/+0.061 +0.238/+0.065 ns
Static drop                      1.57 mV       1.506 mV
Mutants, all and control         90%, 95%      93.3%, 90%
================================ ============= ===============

The top's third whole run, on the layout of ``ee81a9a``, ended its LVS
check with an error: the slice's GDS had been written again after the
slice's run (its DEF is byte-identical to the signed-off one, but the GDS
file is new), so the top found no sign-off of the slice for that GDS. The
slice must be signed off again before the top, on the same GDS. That run
ended ``SIGNOFF FAIL`` with 27 checks passed, ``electrical``, ``antenna``,
``structure``, ``equiv``, ``rtl`` and ``goals`` among them (setup
+0.207 ns, hold +0.076 ns); it failed ``lvs``, ``levels`` and ``record``
for the reason above, and ``drc``::

    fail rule/metal1_pin_Offgrid: 9216 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1414.49, 2788.00) in fw_top ... and 9213 more

With no run of the slice's own on that GDS, the deck ran a fourth item
inside the slice (4 items against 3 in the runs before), and the shapes
that it names lie inside slice 0, 4.95 um west of its east edge. The
slice's own run on the same DEF passed its DRC, and so did the top's two
runs before, which took the slice as signed off. This was not looked into
further in this run; the next pair of runs, slice first, on one build,
shows whether it stays. Its power figure (70.45 mW) is the top's own, since
the slices count only with a judged slice run.
