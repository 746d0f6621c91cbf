Flat timing and clock check: first run
======================================

We timed fw_top flat for the first time, with each of the four slice
copies linked from the slice's own routed netlist and its parasitics read
into that copy, so that the slices' flops and the top's are timed in one
graph. The same sessions measure the clock insertion and skew at every
flop and SRAM clock pin of both levels. Each corner and mode is a session
of its own in the router's timer, with the top's SDC and propagated
clocks.

The commands were these, from the project's root::

    make flat-timing LEVEL=fw_top
    make clock-check LEVEL=fw_top
    make flat-timing-selftest LEVEL=fw_top
    make clock-check-selftest LEVEL=fw_top

Inputs
------

The routed, filled layouts of both levels, as the flow wrote them:

================================ ==================
File                             SHA-256 (first 12)
================================ ==================
build/fw_top/8_final.v           19e85cf85e3b
build/fw_top/8_final_slow.spef   c260206d5150
build/fw_slice/8_final.v         bc5f36b0e0fc
build/fw_slice/8_final_slow.spef 737d03991cd5
================================ ==================

The flow extracts with the kit's one set of rules, so the ``_fast`` files
are the same as the ``_slow`` ones, and both corners are timed on nominal
wires. The libraries are the platform's slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) cells, with the SRAMs' slow and fast (-55 C) views. Two
drivers at the top have no parasitics (``rebuffer625/X`` and
``u_bucket.u_mem/A_DOUT[62]``).

Before the routed layouts existed, ``make flat-inputs`` wrote netlists and
placement estimates from the clock tree checkpoints (``6_cts.odb`` of both
levels, SHA-256 7c1ba776d7ed at the top and 455490846bd6 at the slice),
and the same targets ran on them with ``FLAT_TOP`` and
``FLAT_SLICE`` pointed there. Those figures stand in the comparison below.

Slack
-----

================ ====== ========= ========= ======== ========
Corner           Mode   Setup WNS Setup TNS Hold WNS Hold TNS
================ ====== ========= ========= ======== ========
slow_1p08V_125C  func   +0.084    0         +0.177   0
slow_1p08V_125C  shift  +1.600    0         +0.177   0
fast_1p32V_m40C  func   +2.969    0         +0.050   0
fast_1p32V_m40C  shift  +4.604    0         +0.050   0
================ ====== ========= ========= ======== ========

No endpoint fails in any session. The worst setup path is inside the top,
``u_police.read_q[0]`` to ``u_police.p2_product_low[21]``, as in the top's
own final report. The worst hold path at both corners runs from
``scan_in[3]`` into ``u_way3``. It is about 30 ps worse than in the top's
own report (+0.08 ns), because the flat session counts the port's input delay
from an earlier reference flop (see the budgets below).

Slice port budgets
------------------

For each copy and port group, the table gives the time that the top takes
against the slice's budget in ``signoff/fw_slice.toml``. At an input it is
the latest arrival at the slice's pin. At an output it is the time before
the capture edge that the top needs at the pin. Both count from the clock
at the slice's flops as the slice's own timing counts it: the mean late
arrival over the copy's flops for inputs, and the mean early one for
outputs. Figures are the worst port of the group, in ns, in func mode
unless named.

========= ====== ====== ======= ====== ====== ============= =============
Copy      hdr in hdr in hdr out east   east   scan in       scan out
          slow   fast           in     out    shift, slow   shift, slow
========= ====== ====== ======= ====== ====== ============= =============
Budget    3.460  3.460  3.080   3.850  3.850  8.000         8.000
u_slice0  3.507  3.475  1.398   3.033  0.978  9.566         9.640
u_slice1  3.484  3.467  1.485   2.982  1.187  9.617         9.579
u_slice2  3.485  3.464  0.418   2.950  1.057  8.025         8.708
u_slice3  3.483  3.462  2.032   2.966  0.999  8.023         7.943
========= ====== ====== ======= ====== ====== ============= =============

The header inputs exceed the budget at every position and corner, by 2 to
47 ps. The top's ports pass straight to the slices' pins, and each hdr
input arrives 3.46 ns after the top's reference flop, whose late clock
(2.026 ns at the slow corner) falls after the slices' flops (mean late
1.978 to 2.003 ns). The flat session takes that reference among all flops,
the slices' included. Sign-off of fw_top takes the mean of the top's own
flops, 0.093 ns later at the slow corner and 0.022 ns at the fast one, so
the excess there would be larger by that much.

While shifting, the scan inputs and outputs of ``u_slice0`` to
``u_slice2`` and the scan inputs of ``u_slice3`` exceed their 40% by up
to 1.64 ns. The top gives its own scan ports the same 40% of the period
and joins them to the slices' scan pins across the die, so the wire comes
on top of a full budget. In func mode the scan groups are reported but not
judged, since ``scan_en`` is held low there.

Every other group is within its budget, and every early margin (the hold
side, against the slices' minimum of 0 ns) is positive. Ports with no timed
path at the top are the ``cfg_allow`` strap, ``cfg_wr_addr[9]``,
``req_action[15:14]``, ``scan_en`` and ``test_mode`` of each copy.

Clock insertion and skew
------------------------

Insertion is the mean of the early and late arrival of the rising clock,
from the clock port, at 25,569 clock pins: 25,548 flops and 21 SRAMs. The
clock pins of all four slices' flops are among them.

================ ====== ======= ======= ======= ======= ==========
Corner           Mode   Min     Mean    Max     Skew    Flops only
================ ====== ======= ======= ======= ======= ==========
slow_1p08V_125C  func   1.440   1.929   2.088   0.648   0.290
fast_1p32V_m40C  func   0.624   0.843   0.893   0.270   0.088
================ ====== ======= ======= ======= ======= ==========

The shift mode gives the same figures. The limits are 5.1 ns and 0.7 ns,
so both hold, but the skew leaves 52 ps at the slow corner. It is set by
the top's SRAM clock pins, which are hung early on purpose and arrive at
1.440 to 1.870 ns against the top's flops at 1.934 to 2.088 ns. The
slices' flops lie at a mean of 1.884 to 1.908 ns, 0.11 to 0.13 ns before
the top's (2.018 ns).

The SDC sets no ``set_max_transition -clock_path``, so the check read no
clock slew limit and judged none. It read the slew at all 41,568 pins of
the tree: the worst is 0.197 ns at the slow corner and 0.088 ns at the fast
one, both at ``u_slice3/u_act.u_mem/A_CLK``.

Against the clock tree checkpoints
----------------------------------

==================================== ================ ================
Figure                               6_cts, estimated 8_final, extracted
==================================== ================ ================
Setup WNS, slow, func                +0.092 ns        +0.084 ns
Hold WNS, fast                       +0.059 ns        +0.050 ns
Insertion max, slow                  2.191 ns         2.088 ns
Skew, slow                           0.334 ns         0.648 ns
hdr in, worst copy, slow             3.487 ns         3.507 ns
==================================== ================ ================

The checkpoint's estimates left 7,167 drivers without parasitics, and the
SRAMs there led the flops by less, so the skew is not comparable.

Self-tests
----------

Both self-tests passed on the final layouts. Flat timing failed, as it
must, on a clock tightened by 3 ns (6,235 setup endpoints, worst
-2.916 ns), on ``u_slice2/req_credit`` behind ten delay cells (east inputs
of ``u_slice2`` at 6.759 ns against 3.85, ``u_slice0`` still within), and
on a session file cut short. With rows that list the tightened clock's
misses, they were reported as open. The clock check failed on
``u_slice1/clk`` behind eight delay cells (slow: insertion 6.595 ns, skew
5.155 ns), on that pin left undriven (4,832 clock pins not reached), and on
a clock slew limit of 50 ps. It stated that the real SDC sets no limit.

Each check takes four sessions: flat timing ran in 16 s and the clock check
in 13 s, with four threads a session. The self-tests took 32 s and 46 s.

Unmet and unchecked
-------------------

- The header input budgets of all four slices and the scan budgets while
  shifting are exceeded, as above. Neither budget nor constraint was
  changed here.
- No ``signoff/pending`` exists, so no miss is listed as open.
- A slice's reference is the mean over the copy's flops, not the one flop
  that its SDC names, and the clock reconvergence credit between that flop
  and the top's is not counted.
- Both corners use the same nominal parasitics. Sign-off extracts slow and
  fast wires apart.
- The typical corner was not run. The slew at the clock tree's pins was
  read but not judged, since no limit is set.
- These are the router's timer's figures, not sign-off's, which times the
  top with the slices' timing views and does not time flat.
