Slice: placement with setup repair
==================================

The placement stage now buffers the slice's ports and runs ``repair_timing
-setup`` after ``repair_design``, once before and once after a first
legalisation. The RTL and outline are those of run ``slice-place-2``
(``K`` = 28). Timing is at the slow corner under ideal clocks, with 5%
derates and 230 ps of setup uncertainty.

=============================== =================== ===================
Figure                          run 2               run 3
=============================== =================== ===================
Setup WNS, TNS                  +0.71 ns, 0 ns      +1.21 ns, 0 ns
Hold WNS (ideal clocks)         -0.61 ns            -0.66 ns
Starting utilisation            61.6%               61.6%
Placed utilisation              64.6%               64.7%
Global route usage, overflow    19.2%, 0            19.3%, 0
=============================== =================== ===================

The first repair removed 308 buffers, inserted 166 and resized 1,038 cells,
and rebuilt 55 cones of logic. The worst path is now a vector read, from
``u_vec_lo.u_mem`` into ``u_rule.vector[1]``, and the parser's compare of run
2 meets with more to spare.

Repair put inverter pairs on seven scan paths, where a flop's output also
feeds logic. The floorplan check traced chains through buffers only and
reported three of them cut, so it now follows inverters too, and passes with
1,208, 1,208, 1,208 and 1,205 flops. Both equivalence jobs still pass on the
repaired netlist.

Repair also inserts a few hold buffers on its own (2 here). Hold is judged
after the clock tree, in a later stage, and the -0.66 ns is the SRAM data
inputs' hold time under ideal clocks.
