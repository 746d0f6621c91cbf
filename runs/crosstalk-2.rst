Crosstalk bound: five passes, and the slices' scan outputs
==========================================================

The top's layout after the placement change that keeps only the planned
tree buffers' nets (commit ``8071c2f``) met the bound less well with three
passes: the ECO stage's rounds went back and forth (-0.025 ns, then
-0.520 ns in the next round of one pass), and flat timing read -0.136 ns at
8 ends (layout ``3ce3858d``). With five passes and a margin of 0.05 ns the
ECO stage's own reading ends at +0.056 ns:

============ ======== ========================= ======== ======
Pass         Victims  Setup before, after (ns)  Cells    Rounds
============ ======== ========================= ======== ======
1            1,119    -2.588, -0.511            +159     3
2            231      -0.843, ...               ...      3
3            57       -0.169, +0.018            +32      3
4            17       -0.061, -0.110            +10      1
5            12       +0.056, met               0        0
============ ======== ========================= ======== ======

215 cells were added (174 buffers by function counted apart). Flat timing
of layout ``aed53cb2`` with both levels:

========================== ======== ========= ======== ========
Session                    Setup    Setup     Hold     Hold
                           once     bound     once     bound
========================== ======== ========= ======== ========
slow, func                 +0.567   -0.196    +0.171   +0.131
slow, capture              +0.567   -0.196    +0.171   +0.131
fast, func                 +2.580   +2.482    +0.056   +0.026
fast, capture              +2.580   +2.482    +0.056   +0.026
========================== ======== ========= ======== ========

Two ends miss, both at the top's scan outputs: ``u_slice0``'s
``u_range.g_field[3].g_bound[5].bound[14]`` to ``scan_out[4]`` at -0.196 ns
and ``u_rule.action_q[6]`` to ``scan_out[5]`` at -0.000 ns. These paths
leave the slice through its own scan output net (``u_slice0/net5787``),
whose coupling the top's ECO stage does not see, since it times the slice
by its Liberty view. The slice gets no crosstalk passes of its own yet.
The scan outputs keep their budgets in every mode, so ``func`` and
``capture`` time them too. The miss is listed in ``signoff/pending``.
Commit ``6a6efd8``'s message names the electrical round as the cause; the
paths show otherwise.

Buffers by function at the top: 5,335, with 174 counted apart (release
1.3: 5,527).
