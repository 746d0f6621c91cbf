Resets during slice writes on the release 1.4 layouts
=====================================================

This run took ``make reset-write`` on the release 1.4 layouts (slice DEF
``f33ca61f``, top DEF ``9938e67a``), built again from a clean checkout of
``8a18b83``, with the bench and rules of ``3335e87``. Each corner ran eight
seeds of 40 trials, one simulation a seed, with both final netlists and the
layout's delays. The release 1.4 RTL takes a slice write at the slice's pin
registers whatever its own reset, and the slices' reset samples the
initialisation's done flag after the reset tree.

Each trial sends one config write to a slice at a fixed count from the
reset's release, so that the top's slice write registers take it at a known
edge (E1, 723 cycles after the release here). ``rst_n`` then falls at a
random time in the two cycles from E0, measured from the top's mean clock
arrival. After the release and the initialisation, every boundary, vector
row and action row of the four slices is compared with its value before
the trial and with the whole write.

Result
------

================= ====== ====== ======================================
Corner            Trials Faults Falls that stored a partial write
================= ====== ====== ======================================
slow              320    25     3.953 to 5.457 ns after E0, every seed
fast              320    7      6.324 to 6.656 ns after E0, 5 of 8 seeds
================= ====== ====== ======================================

Every fault came from a fall in the first of the two cycles, where the
clear reaches part of the write decode before E1. None came from the
second cycle. Some lines from seed 2 at the slow corner::

  trial 13: fall 4.559 ns after E0, write to slice 1 action row 93, data 03d5370115f3ec1d:
      2 locations are neither as before nor as the whole write:
    slice 0 action row 1: 8401, expected b241
    slice 1 action row 93: 0750, expected ec1d
  trial 24: fall 4.346 ns after E0, write to slice 0 vector high row 12, data 26492fb8dea5b8a7:
      2 locations are neither as before nor as the whole write:
    slice 0 boundary 0 of field 0: 10000001, expected f2e7b38f

In trial 13 slice 0 stored a row that nobody wrote, from a valid with the
slice bits already cleared, while slice 1 stored part of its own write. In
trial 24 a write aimed at a vector row landed in a boundary of field 0.
Both survive the reset.

The check therefore fails on the layouts before the mend, at both corners.
The same bench passes once the slices take a write only while their reset
is high and the slices' reset samples the synchroniser ahead of the tree
(run ``reset-write-2``).

Not checked here: a flop that samples a changing input takes the value at
its edge, since the simulation reports timing violations without making
outputs unknown. Metastability that lasts longer than that is not
modelled.
