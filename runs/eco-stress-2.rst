Stress ECO at the top on release 1.3's layout
=============================================

``tests/cases/eco_stress_edits.tcl`` (seed 11, MUX2 spares) wrote 216
``eco_connect`` edits for the top's final layout of release 1.3 (design of
``a7f3d79``): every input of each of the 44 spare MUX2 gates moved onto
the output net of a NAND2 drawn at random across the top, and each output
driving the B input of another. ``make eco-all BUILD_ROOT=build
ECO_NAME=stress_top ECO_EDITS_fw_top=...`` made it with every other net
held (34,756 nets), 4 threads, 1.3 min with the slice's test edit.

First run (the flow of ``adc1743``, before the fix)
---------------------------------------------------

The router reached every spare pin, and the route ended with 0
violations, but the wiring check failed::

    FAIL  cells added: 9          ANTENNA_13 to _15, FILLER_ANT_1 to _6
    FAIL  cells removed: 5        FILLER_207_4061, ...
    PASS  nets rerouted: 251, of which 0 with the same pins

The detailed router cures antenna violations at the end of its route, and
for 20 of the long edited nets it inserted 17 jumpers and 3 diodes, which
took fill cells' places: a change of the base layers, so no longer a
metal-only ECO.

Fix
---

The ECO's detailed route now cures antennas with metal bridges alone
(``detailed_route_metal_only`` in ``tools/pnr_steps.tcl``). The same edit,
in a new ECO folder (``stress_top2``)::

    PASS  cells added: 0
    PASS  cells removed: 0
    PASS  cells moved: 0
    PASS  cells resized: 0
    PASS  nets rerouted: 251, of which 0 with the same pins
    PASS  fw_top router/drc: 0
    PASS  fw_top router/wiring: 0

with 19 jumpers for 20 nets and 0 antenna violations left. The release
1.1 top's 743-net stress edit had ended with 2,373 violations (run
``eco-flow-1``); this one is smaller, with only the MUX2 spares.

Not run: the every-gate stress edit at the top, and sign-off of the
stressed layouts, whose edits are not functional.
