Top: buffers by function, second pass
=====================================

Release 1.3 allows at most 3,848 buffers at the top outside the clock tree,
the spares and the port buffers, half of release 1.2's 7,696, counted by
``make LEVEL=fw_top buffer-count`` on the final netlist. A build of commit
``964ee45`` in this worktree holds 7,177 at +0.200 ns of setup and
+0.082 ns of hold in the flow. We traced each group to the step that adds
it, from the stage logs, the reports and the final netlist, and took out
what no limit needs. This record covers the causes, the first run and the
floor. Runs ``top-buffers-3`` to ``-6`` record the runs after it.

Causes
------

We read the final netlist through the count's own parser, and walked each
buffer back to its driving gate and on to its loads.

- Inverter pairs (535). Of these, 505 stand between an SRAM data output
  and its read register, where synthesis put them. Placement moves the
  register and the pair under the pin together, so the pair only adds
  delay there. The other 30 come from setup repair and from synthesis
  around the config timeouts.
- Hold (751). Only 103 come from the tree stage. The route stage's hold
  repair on global routes added 571 more at the tree stage's margin of
  0.1 ns, while its worst end met hold by 0.038 ns on that estimate. The
  route stage's own report then reads on the extracted wires::

      before   setup -0.568 ns (TNS -6.521), hold 0.082 ns, 43577 cells

  They stand on the slices' outputs into ``u_req_rx*/incoming`` (438),
  on ``u_verdict`` into the ``vrd*`` ports (182) and on ``u_stash`` (29).
  The extracted wires then met hold at +0.082 ns. The slices are clocked
  0.01 to 0.05 ns ahead of the top's mean flop at the fast corner and
  0.14 to 0.20 ns at the slow one (``6_cts_clock.rpt``), which leaves
  their outputs little hold to spare. The ports take their hold from
  their ``-min 0.0`` output delays against the mean flop.
- Repair (2,727). The placement's ``repair_design`` inserted 2,833
  buffers in 1,309 nets (517 fanout, 194 slew and 265 capacitance
  violations), its two setup rounds 14 and 89 net, and the route stage
  113 more. By name, 1,138 are ``fanout``, 1,069 ``load_slew``, 336
  ``max_cap`` and about 180 ``rebuffer``. Of them, 2,103 stand on nets
  of more than 8 loads and 604 on nets of 8 or fewer. The ``load_slew``
  cells are mostly chains of ``buf_1`` behind other buffers (751 of
  1,069), on the far branches of wide nets.
- Crossings (745 ``buf_8``). On the placed layout 716 drive loads over
  300 um away and 129 over 1 mm. Before repair, 571 of these nets have
  negative setup slack at their far loads and 78 more than 1.5 ns.
- Trees. The scan enable takes 927 buffers and 16 region feeds for 6,346
  loads, and the reset 912 and 16 for 6,340. The fanout limit of 8 needs
  906 and 904.

The worst setup path at the tree stage starts at ``u_top_cfg.odd``, which
toggles each cycle and reaches 3,784 loads through 509 to 530 buffers
and about 260 inverters, about 20 stages deep.

Fix in this run
---------------

- The inverter pair on each SRAM read net is taken out right after the
  read registers move under their pins (505 pairs).
- Hold repair on global routes keeps the routed margin of 0.05 ns in
  place of the tree stage's 0.1 ns. Run ``top-buffers-5`` replaces this
  with repair of the missed ends only.

Taken out before global placement, the pairs gave another placement. The
tree stage ended at -0.21 ns on the ``odd`` tree, global routing grew from
5.05 to 5.57 m, and detailed routing left 406 violations, most over
``u_bucket.u_mem``, so that version was dropped. Taken out after global
placement, the placement is the same as before (final HPWL 2,791,912 um
both times).

================================== ============ ============
Figure, top (flow)                 Before       This run
================================== ============ ============
Counted for the bar                7,177        6,235
Macro pins                         548          541
Crossings                          745          745
Hold                               751          409
Repair                             2,727        2,644
Reset tree, region feeds           912, 32      912, 32
Scan enable tree                   927          927
Inverter pairs                     535          25
Setup, slow (flow, final)          +0.200 ns    +0.233 ns
Hold, fast (flow, final)           +0.082 ns    +0.052 ns
Router violations                  0            0
================================== ============ ============

In this run ``check-route``, ``check-slack`` (setup +0.230 ns, hold
+0.050 ns), ``check-floorplan``, ``utilisation`` (60.66%), ``channels``
and ``flat-timing`` pass.

Floor
-----

We counted the loads of every net in ``4_pdn.odb`` after synthesis's
buffers are taken out. A net of N loads needs at least (N - 8) / 7
buffers, rounded up, to meet the fanout limit of 8. Over the 450 nets of
more than 8 loads, leaving out the clock and the two tie nets, that is
3,439 buffers: 906 for the scan enable, 904 for the reset and 1,629 for
the others. The SRAM inputs take 521 to 536 delay cells at the present
clock lead, since 381 of those pins miss hold before them. The two add up
to about 3,965, above the bar of 3,848, so the bar cannot be met on this
netlist by placement and repair alone. This agrees with the estimate of
run ``top-buffers-1``.

Inverters that drive more than one load are not counted as buffers.
Repair already carries part of the ``odd`` tree on them, so a tree of
inverters could bring the count under the floor with the same cells and
power. We did not do that.

What was not run
----------------

Sign-off, power, equivalence, the simulations of the new netlists and the
early sign-off run were not run. The slice rebuilt from ``4_pdn.odb`` in a
folder of its own gave the same placed and tree DEF files as before. Its
route stage keeps its own hold repair.
