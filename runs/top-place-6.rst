Top: two repair rounds and the band sized to 62%
================================================

The placement stage runs ``repair_timing -setup``, legalises, estimates the
parasitics again and repairs once more. The centre band now hangs from the
bucket macro's halo, so that ``u_police.read_q`` stands at that macro's
pins, and its height counts the queue boxes that reach into it (they are
fenced), the slices' halos and whole rows only in the channels. RTL of
9c0d995.

=============================== =================== ===================
Figure                          run 5               run 6
=============================== =================== ===================
Setup WNS, TNS                  -0.51 ns, -3.6 ns   +0.07 ns, 0 ns
Hold WNS (ideal clocks)         -0.46 ns            -0.42 ns
Starting utilisation            64.8%               62.1%
Placed utilisation              not measured        68.8% of 932,700 um2
Centre band height              597 um              639 um
Floorplan check                 fails (utilisation) passes
=============================== =================== ===================

The second legalisation moved nothing. Every path now meets, and the worst
are SRAM reads into the strips (``u_way0_state.u_mem`` to
``u_way0.state_word_q[14]``, +0.07 ns, one cell), whose clock-to-output is
6.75 ns of the 7.69 ns period at the slow corner with derate.

Not checked in this run: the early sign-off and equivalence, which run 7
and the CI trial cover.
