Late cells pulled to their pins at 20 um
========================================

This run took the top's ECO stage again on the route stage of run
``top-reset-1``, at 8 threads. Before each crosstalk pass routes its
victims again, each logic cell on the paths that miss the bound moved to
the median of the other pins on its signal nets, where that shortened its
nets by more than 20 um. Repeaters, registers, clock gates, fixed cells and
grouped cells whose median lay outside their region stayed.

=============================== ========== ========== ==========
Crosstalk bound, setup (ns)     Pass start Round 1    Round 3
=============================== ========== ========== ==========
``top-reset-1``, pass 1         -1.512     -1.079     -1.361
this run, pass 1 (95 moved)     -1.363     -1.108     -0.973
this run, pass 2 (32 moved)     -2.399     -1.137     stopped
=============================== ========== ========== ==========

The second pass moved the same cells again: ``remap47178`` (1,340 um),
``remap45554`` (174 um), ``_18432_`` (106 um) and others. In the first
pass's DEF four of five sampled cells stood where they had stood before the
move, so legalisation had put them back. ``remap47178``'s median lies in way
1's fenced channel, which a cell outside that group cannot enter.

The doubling back comes from the merge's second gate, ``remap47179``. The
stage's ``join_groups`` had put it into the group of way 1's state macro,
for standing near that region when repair made it, so it was legalised in
the channel at y = 2,068 um. Its pins are at y = 1,629 um, 1,251 to
1,387 um and 1,410 um, and one in way 1's own group at 2,083 um. It was
never moved, because its median lies outside its region.

A copy of this run with setup repair told to go on past the end that it
cannot mend gave the same first pass, table for table, and was dropped. The
run was stopped in the second pass, which had begun 1.4 ns further off.

Next: only moves that save more than 100 um, a grouped cell may leave its
group when none of its nets' other cells is in it, and no cell moves into a
fenced region of another group (run ``top-reset-3``).
