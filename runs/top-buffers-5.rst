Top: hold mended on global routes only where it misses
======================================================

The route stage's repair on global routes padded ends that already met
hold, with 571, 227 and 197 buffers at margins of 0.1 ns, 0.05 ns and
0 (runs ``top-buffers-2`` to ``-4``). We now let that step mend only the
ends that miss hold (``routed_hold_missed_only`` at the top, through a
router step in ``tools/pnr_steps.tcl``). The routed margin of 0.05 ns is
still kept by the rounds on each corner's extracted wires, and the ECO
keeps its 0.03 ns. The slice keeps its own repair.

The step added no hold buffer, and the route stage's report reads on the
extracted wires::

    before   setup -0.786 ns (TNS -33.637), hold 0.072 ns, 42194 cells
    round 1  setup 0.204 ns (TNS 0.000), hold 0.072 ns, 42223 cells (+29)

The round ran for setup, and its hold repair added 21 cells at the routed
margin. The ECO stage found both margins met.

Count
-----

================================== ============ ============ ============
Figure, top (flow)                 ``964ee45``  Run -4       This run
================================== ============ ============ ============
Counted for the bar                7,177        6,127        5,940
Macro pins (delay cells)           548 (532)    542 (526)    542 (526)
Crossings                          745          667          667
Hold                               751          312          125
Repair                             2,727        2,704        2,704
Reset tree, region feeds           912, 32      912, 32      912, 32
Scan enable tree                   927          927          927
Inverter pairs                     535          31           31
Setup, slow (``check-slack``)      --           +0.210 ns    +0.200 ns
Hold, fast (``check-slack``)       --           +0.080 ns    +0.070 ns
Flat timing, setup and hold        --           pass         +0.204, +0.072 ns
Cells, final netlist               43,620       --           42,210
================================== ============ ============ ============

The first column's setup and hold in the flow were +0.200 and +0.082 ns.
``check-route`` (0 violations, 0 wiring faults), ``check-slack``,
``check-floorplan``, ``utilisation`` (60.66% starting, 71.42% final),
``channels`` and ``flat-timing`` pass. Global routing reports 122 tracks of
overflow on 93 edges, as the layout before these changes did, and detailed
routing closes. The top rebuilt from the floorplan with the final settings
gave the same netlist.

What remains
------------

The bar of 3,848 is missed by 2,092. The floor of run ``top-buffers-2``,
3,439 buffers for the fanout limit and 526 delay cells for the SRAM
inputs' hold, is itself above the bar. What the layout holds beyond that
floor:

- Repair on nets of more than 8 loads takes about 2,060 buffers where
  the fanout limit asks for about 1,630 on those nets. The rest serve
  slew and capacitance on the far branches (``load_slew`` and
  ``max_cap`` chains of ``buf_1``) and the setup of the ``odd`` tree,
  which stays the worst path at the tree stage.
- Repair on nets of 8 loads or fewer takes about 600, on long wires and
  in setup repair.
- The crossings take 667 ``buf_8``, on nets whose far loads had less than
  1.5 ns of setup slack before repair.
- The trees take 1,871 with their feeds, 61 over their floor.
- Hold takes 125: 54 on ``u_verdict`` into the ``vrd*`` ports, whose
  minimum output delay is 0, and most of the rest at SRAM inputs next to
  their delay cells.

A plot of the final buffers by origin, made with a script outside the
repository and not committed, puts the repair buffers in the band, the
spine column and the queues, where the wide nets' loads are, and the
crossings and delay cells in the way channels.

Not run: sign-off, power, equivalence, the simulations of the new netlist
and the early sign-off run.
