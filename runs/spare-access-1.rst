Spare outputs kept reachable for a metal-only ECO
=================================================

Release 1.3 keeps every spare's pins reachable for a metal-only ECO,
since the ECO of release 1.2 found six of the slice's 21 MUX2 spare
outputs under another net's wire (run ``eco-flow-1``). The ECO flow holds
every other net's wires, so the router finds no way into such a pin.

Count
-----

``make spare-access`` (``flow/spare_access.tcl``) reads a level's final
database and counts the spare outputs that no other pin shares a net with
(the gates' outputs; a chained spare flop's output is on the scan chain).
Such an output is reachable when no wire or via of another net lies over
one of its own Metal1 shapes on Metal1 or Metal2. Every such output must
be reachable. The inputs and the chained flops' outputs are counted too,
and listed, but not judged, since their own wire, which the ECO removes,
already reaches them. The self-test draws a Metal2 wire of a new net over
the first spare output and must fail (it names
``spare_core_00_a21oi_0/Y`` and ``spare_band_00_a21oi_0/Y``).

The pin's bounding box is no measure: the output of a NAND2 spans the
cell, so its box holds the inputs and their tie wires too.

============================ ================= ================= =================
Free spare outputs reachable Release 1.2       ``ee81a9a``       ``0aab270``
                             (run ``eco1-1``'s (release 1.3
                             final layouts)    before the fix)
============================ ================= ================= =================
fw_slice                     65 of 230         71 of 209         209 of 209
fw_top                       146 of 519        150 of 473        473 of 473
Inputs and chained outputs   534/568,          475/513,          473/513,
free of other nets' wires    1,206/1,343       1,087/1,161       1,082/1,161
============================ ================= ================= =================

On release 1.2's slice the count marks 8 of the 21 MUX2 outputs, against
the six that the router could not reach. On ``ee81a9a`` 67 of the slice's
138 covered outputs and 178 of the top's 323 lay under their own group's
tie net.

Fix
---

``flow/spare_pins.tcl``: before the route stage's first global route, a
Metal2 obstruction is drawn over each shape of every free spare output,
and the spares are set FIRM so that the route and ECO stages' legalisation
cannot move them from under it. The final stage removes exactly those
obstructions (it stops if one is missing) and sets the spares PLACED again,
so the final layout holds no obstruction.

Tried first and dropped:

- obstructions over the pins' bounding boxes: the slice's first detailed
  route had 530 shorts on Metal2 with them, since the tie wires of the
  inputs inside the box were drawn into the obstruction; it ended clean
  only because the ECO stage's router mended them, and 116 outputs were
  still covered by the tie nets;
- obstructions without holding the spares: 10 slice spares were moved by
  the route stage's legalisation, and the final stage found their
  obstructions at the old place.

With the fix (``0aab270``, 8 threads): the slice's and the top's detailed
routes end with 0 violations, and every free spare output is reachable.
But the first whole sign-off of that slice failed ``antenna``: 19 nets over
the rule (``test_mode`` on Metal5 at ``_20513_/A``, ratio 271 against 200;
``net2236`` on Metal3, 415), where ``ee81a9a`` had none. The global route's
antenna repair had found 0, and the nets lie up to 120 um from any spare,
mostly the macro hold chains: the detailed routes simply differ from the
global ones now. A check right after the first detailed route read 20 nets
in the slice and 241 at the top.

Second fix (``flow/route.tcl``, commit after ``0aab270``): after the first
detailed route, up to three rounds of antenna repair on the detailed wires
and another detailed route, each only while violations remain. One round
served at both levels (slice: 24 jumpers and 1 diode; top: 5 jumpers and 1
diode), and the final checks read 0 nets at both.

On that layout the final stage's worst setup / hold is +1.13 / +0.06 ns
(slice) and +0.21 / +0.07 ns (top); sign-off read +0.207 / +0.076 ns at
the top on ``ee81a9a`` (run ``signoff-13-2``). Buffers at the top by
function 5,070 (5,516 on ``ee81a9a``); SRAM clock wire at most 37.2 um
(slice) and 20.3 um (top). Both levels' final DEFs came out byte for byte
the same in a scratch build root and in the project's build.

Routing into the spares with every other net held
-------------------------------------------------

``tests/cases/eco_stress_edits.tcl`` (seed 11) wrote two edit files for
the slice layout of ``0aab270``, which ``make eco-layout`` routed with the other
nets held, each in its own ECO folder at 4 threads:

=========================== ========= ========================================
Spares                      Edited    Result
                            nets
=========================== ========= ========================================
MUX2, every input and the   108       routed, 0 violations, 0 wiring faults;
output                                21,076 nets held, no other net moved
Every gate kind             629       routed, 0 violations, 0 wiring faults;
                                      20,711 nets held, no other net moved
=========================== ========= ========================================

On release 1.1's slice the every-gate edit stopped with DRT-0073 on six
spare outputs (run ``eco-flow-1``).

Not run
-------

- The stress edits at the top (release 1.1's 743-net edit there ended with
  2,373 violations from congestion, not from pin access).
- The count judges Metal1 and Metal2 only; a spare whose Metal2 is free
  but whose way up through Metal3 is closed is not found by it.
