Hold padding at the top
=======================

The top's layout with the credit gates beside their ports (layout C,
commit ``7791dd3``) met setup (+0.35 ns final, crosstalk bound +0.053 ns
slow and +0.026 ns fast, two crosstalk passes, no router or antenna
violation), but ``make buffer-count`` read 6,049 buffers by function, over
release 1.3's 5,527. The hold row carried it: 1,106 cells against 436 on
layout ``aed53cb2``.

The tree stage's hold repair at its 0.1 ns margin found 806 ends, scan data
pins nearly all, that all met hold by 0.022 ns or more, and padded them
with 681 buffers (159 on layout ``aed53cb2``, 330 in run
``top-credit-1``: the count follows the tree's skews from run to run)::

  [INFO RSZ-0046] Found 806 endpoints with hold violations.
      0 |  0 |   0 | 0 | +0.0% | 0.022 | 0.000 | u_req_rx3/incoming\[39\]$_DFF_PN0_/SCD
  final |  5 | 681 | 0 | +0.1% | 0.100 | 0.000 | newer_key\[103\]$_DFF_PN0_/SCD

The SRAMs' data inputs, which the margin was set for, get their own delay
cells before this repair. So the tree stage now mends only the ends that
miss hold (``tree_hold_missed_only``), and the route stage pads on each
corner's extracted wires. A copy of the flow with that change and the
static trees' rule (run ``static-rule-2``, layout D) added 1 hold cell at
the tree and 690 at the route stage, where the margin of 0.05 ns padded
ends that met hold, and read 5,551 buffers by function (hold row 699),
still 24 over. Layout E then took the route stage's margin on extracted
wires down to 0.03 ns, as the ECO stage's: the route stage added 454 hold
cells instead of 690 and ended at +0.22 / +0.04 ns, but the crosstalk
passes stalled near -0.41 ns at ``u_flow_update.d_write[0]`` with about
135 ends short, through five passes, and the run was stopped. The margin
stays at 0.05 ns, layout D is the release layout (DEF ``e5a712bd``), and
the bar stays missed by 24 (listed in ``signoff/pending``).

================================= ========== ========== ========== ==========
Layout                            aed53cb2   C          D          E
================================= ========== ========== ========== ==========
Hold cells, tree stage            159        681        1          1
Hold cells, route stage           262        415        690        454
Hold row of the buffer count      436        1,106      699        --
Buffers by function               5,335      6,049      5,551      --
Final hold, flow (fast)           +0.08      +0.07      +0.05 ns   stopped
================================= ========== ========== ========== ==========
