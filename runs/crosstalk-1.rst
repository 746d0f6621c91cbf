Crosstalk bound, coupling share and the victims' rule
=====================================================

The bound times both levels flat with each net's coupling capacitance
counted twice on late paths and not at all on early ones (``make
crosstalk-timing``: ``read_spef -max -coupling_reduction_factor 2`` and
``-min ... 0`` on the project's corner files, which keep 821,898 coupling
capacitors at the top and 447,954 in the slice; sign-off's own files of
release 1.3 keep the same ones and gave the same figures). Bar: setup at
least 0 at the slow corner and hold at least 0 at the fast corner, in
``func`` and ``capture``.

First readings
--------------

========================== ============= ============= ============= =============
Layouts                    Setup bound,  Setup bound,  Hold bound,   Setup once,
                           slow func     slow capture  fast          slow
========================== ============= ============= ============= =============
Release 1.3                -1.865        -1.865        -0.040        +0.204
1.4, clock rule only       -2.469        -2.469        -0.015        +0.163
========================== ============= ============= ============= =============

The worst paths ran from ``u_arbiter.g_key`` to the ways' key and address
inputs, across the band, with victims carrying 48 to 69% of their
capacitance as coupling (``u_way0/_0682_``, 598 fF). Weak drivers on long
wires took most of the loss: a ``nor3_1`` on 153 fF gave 2.95 ns of slew and
2.4 ns of delay once its coupling counted twice.

Fixes tried, from one placement
-------------------------------

================================================= ============ ======= =========
ECO stage against the bound                       Setup bound  Cells   Buffers by
                                                  (func, ns)   added   function
================================================= ============ ======= =========
Repair rounds on the bound's reading              -0.866       108     --
Same, higher price of period in area              -1.005       106     --
Long victims (>= 50 um) at double spacing, once   -0.325       113     5,070
Victims (>= 30 um) and repair, pass by pass       +0.027       122     5,073
================================================= ============ ======= =========

Repair alone stalled near -0.9 ns on deep paths (22 stages from
``u_req_rx2/read_side`` to ``u_arbiter.g_key``). Spacing the victims cut
their coupling at its cause. In the last trial the capture mode still
missed by 0.935 ns: ``rst_n`` reaches the clock gates' enables through the
reset tree, whose buffers repair had taken down to ``buf_1`` (up to 1.6 ns
of slew); the trees' buffers are now kept.

The flow's layout
-----------------

The ECO stage now routes the long nets on failing paths at twice the
layers' spacing (``signal_double_space``) and repairs, pass by pass: 980
victims in the first pass, 25 in the second and 9 in the third; 142 cells
added, 126 of them buffers (``xtalk_*``). Layout DEF ``5297121e``:

========================== ======== ========= ======== ========
Session                    Setup    Setup     Hold     Hold
                           once     bound     once     bound
========================== ======== ========= ======== ========
slow, func                 +0.443   +0.018    +0.171   +0.128
slow, capture              +0.443   +0.018    +0.171   +0.128
fast, func                 +3.044   +2.685    +0.056   +0.026
fast, capture              +3.044   +2.685    +0.056   +0.026
========================== ======== ========= ======== ========

The bound is met at both corners in both modes. Buffers by function at the
top: 5,448, with the 126 of the bound counted apart (release 1.3: 5,527).

Coupling share
--------------

Coupling over total wire capacitance at the typical corner (``make
coupling-report``; aggregate share):

============================ ========== ========== ========== ==========
Group                        Top 1.3    Top 1.4    Slice 1.3  Slice 1.4
============================ ========== ========== ========== ==========
Clock, above the leaves      12.9%      0.3%       1.9%       0.1%
Clock, leaves                8.2%       19.9%      4.7%       5.0%
Reset                        35.1%      35.8%      6.1%       12.6%
Scan enable                  38.5%      41.3%      29.2%      24.9%
Test mode                    57.1%      53.4%      0.4%       3.7%
============================ ========== ========== ========== ==========

The clock nets above the leaves went from 12.9% to 0.3% at the top. Their
rule costs at most 4.8% of the tracks across the centre band (Metal4) and
6.4% in a way channel (Metal5); the victims' rule up to 8.2% in the band
(Metal5), by ``make clock-rule-tracks``. The reset, scan-enable and
test-mode nets stand far above the clock nets (the worst at 66%, such as
``scan_tree_202_net`` and the reset net ``net47766``). They are held
constant in ``func``, where a glitch on them would change state, and no
glitch is analysed. They are not yet spaced or moved; this stays open.

What the bound leaves out: timing windows and logic correlation (constant
nets count as switching aggressors), a Miller factor above 2 for a fast
aggressor on a slow victim, slew changes other than through the grounded
capacitance, coupling between the top's wires and the slices' (neither
level's extraction sees the other's wires), and glitches.
