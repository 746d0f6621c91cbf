Hand-off views of the top, model check and pin plan
===================================================

``make handoff``, ``make model-check-report``, ``make model-check-selftest``,
``make pin-plan``, ``make pin-plan-check`` and ``make pin-plan-selftest`` on a
copy of the build folder that held the layouts of runs ``top-route-6`` and
``slice-signoff-3`` (``8_final`` files of both levels and the slice's views),
with ``BUILD_ROOT`` pointing at the copy. The copy holds no earlier
checkpoints, so ``make`` was given the final databases, GDS and slice views
as old files (``-o``) and the steps of ``make model-check`` were run one by
one. Every session ran with 4 threads.

Views
-----

All views were written. The parasitics come from OpenROAD's extraction with
the kit's rules, scaled by 1.12 and 0.88, as sign-off reads them. The slow
file's wire capacitance is 846.01 pF, the figure of sign-off's slow corner
in run ``top-signoff-3``. The router's own extraction reads 3% more
at the slice (217.21 pF against 210.95 pF, nominal). Extraction of the top
took about 15 s.

The abstract first blocked TopMetal2 over the whole block as well, over the
supply straps that the gateway must reach. The stage now takes that one
blockage out and stops if it does not find exactly one.

Each model holds setup and hold on 340 inputs, a recovery check on
``rst_n`` and both clock-to-output arcs on all 180 outputs. ``scan_en`` and
``test_mode`` have no arcs, being held by case analysis. Nine drivers have
no parasitics (an SRAM data bit and ``req_action[15:14]`` of each slice), and
none of them has a load.

Model check
-----------

A session of the router's timer times the layout flat (both netlists and
the hand-off parasitics of both levels) and, separately, the model as one
cell under a wrapper with the level's ports. Both read the level's SDC
without drivers and before the tree, then put every port at 0 ns from
``clk`` with no uncertainty. The model times ``rst_n`` by the synchroniser's
recovery check, so the SDC's bound on ``rst_n`` is lifted in both.

The models written with the same parasitics as the flat run agree with it to
a picosecond, which shows that the method compares like with like. The
slice's views in the build were written from the router's nominal
extraction at every corner, and the top's models inherit that:

::

    fw_slice  slow  late clock-to-output     -170.6 ps  hdr_credit rise (2.852 ns in the layout)
    fw_top    slow  late clock-to-output     -143.3 ps  scan_out[13] rise (4.362 ns in the layout)
    fw_top    slow  hold                      -69.6 ps  hdr0_data[6] fall (1.153 ns in the layout)
    model check: FAIL (7378 failures)

========================================= =================== ===================
Largest error, model less flat            Slice views of the  Slice views from
                                          build               hand-off parasitics
========================================= =================== ===================
Slice, slow, setup / clock-to-output      +64.8 / -170.6 ps   +0.1 / +1.0 ps
Slice, typ, setup / clock-to-output       +50.9 / -62.0 ps    +0.0 / +0.7 ps
Slice, fast, setup / clock-to-output      +69.5 / -31.1 ps    +0.0 / +0.6 ps
Top, slow, setup / hold / clock-to-output +62.7 / -69.6 /     -0.4 / +0.4 /
                                          -143.3 ps           +6.0 ps
Top, typ, setup / hold / clock-to-output  +43.2 / -46.9 /     -0.4 / +0.4 /
                                          -64.1 ps            -2.2 ps
Top, fast, setup / hold / clock-to-output +51.2 / -52.3 /     +0.3 / +0.3 /
                                          -32.0 ps            -1.5 ps
========================================= =================== ===================

The second column was measured on slice views and top models written by the
hand-off stage into a scratch folder, and is not what ``make handoff``
produces today. The check stays failing until the slice's views are written
per corner from parasitics that match sign-off's.

Clock at the register on each port's worst path, midway between early and
late, on the hand-off parasitics:

====== ============ ============ ============ ============
Corner Top, first   Top, last    Slice, first Slice, last
====== ============ ============ ============ ============
slow   1.869 ns     2.123 ns     1.193 ns     1.356 ns
typ    1.195 ns     1.342 ns     0.762 ns     0.859 ns
fast   0.799 ns     0.897 ns     0.515 ns     0.583 ns
====== ============ ============ ============ ============

The self-test passed (``model check self-test: 4 passed, 0 failed``). The
moved arc failed as it should, and the same arc passes on the model as
written:

::

    FAIL  fw_top slow hdr2_valid setup rise: model -1.5714 ns, layout -0.5741 ns, -997.3 ps (at most 20.0)

Pin plan and scan chains
------------------------

The pin plan was generated from the top's final DEF, with 524 signal pins
in 80 rows and the two supply pins as 38 straps each. The check passes on
the layout, and its self-test failed each broken input for its reason (a pin
moved to y = 1,000 um, ``clk`` on Metal4, an unreadable row, a missing row,
no layout).

``tb/gate/scan_chains.py`` traced the 20 chains in the final netlists: 1,558
flops on chains 0 to 3, 1,208 on the slices' first three and 1,205 on their
fourth, 25,548 in all, none inverting.

Not run or open
---------------

- ``make model-check`` as one target, and every target on the default build
  folder, which was being rebuilt. Only their steps ran, on the copy.
- The shift mode has no models. The handoff SDC files were read back by
  eye only.
- The typical corner has no flat timing run of its own beyond this check.
