Top: placement trials that did not lower the count
==================================================

Three ways of buffering the wide nets differently were judged at the tree
stage on the layout of run ``top-buffers-3`` and dropped. The figures are
the repair and crossing buffers in ``6_cts.def`` and the worst setup slack
at the end of the tree stage.

========================================== ============== ==============
Trial                                      Buffers        Setup, tree
========================================== ============== ==============
Layout of run ``top-buffers-3``            2,529 + 667    -0.29 ns
Electrical repair planning every net anew  2,576 + 667    +0.56 ns
Every buffer size open to repair           2,529 + 667    -0.29 ns
Packed trees on all wide nets              2,469 + 667    +0.54 ns
Packed trees, driver keeps its nearest     2,473 + 667    -0.91 ns
========================================== ============== ==============

- Planning all nets anew (``repair_design -pre_placement``) added 93
  buffers at placement and 47 at the tree stage.
- Opening every buffer size to repair (``set_opt_config
  -disable_buffer_pruning 1``) gave the same layout, so the sizes were not
  what limited repair.
- Each net of more than 8 loads got a tree packed from the loads up, as
  the reset has. The first version made 2,039 buffers, since each level
  was filled from the loads and nets of 9 to 15 loads took two. With the
  driver keeping as many of its nearest loads as leave room for the tree,
  it made 1,591. Electrical repair added 1,575 on top of them, setup
  repair took out 1,458 buffers and put in 1,330, and the tree stage
  ended 56 buffers lower at -0.91 ns, with hold missed by 0.03 ns. The
  first version ended 60 lower at +0.54 ns. The planned trees save little
  once setup and slew are repaired on them, and their buffers are counted
  under synthesis and other, since the count knows no name for them.

None of these went further than the tree stage.
