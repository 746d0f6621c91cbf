Slice reset asserted within a cycle
===================================

``make reset-phase`` on release 1.3's slice and on a release 1.4 slice of
commit ``a5dd8ef`` (18:57). SDF of the slice's final layout at the slow
and fast corners from its corner parasitics; the locked bench's
``+test=reset_edges`` over ten seeds with ``u_slice0`` as the annotated
netlist and the rest as RTL, the timing checks on: 220 resets at random
points of a cycle per corner. The top-driven inputs arrive with the
slice's mean clock arrival (1.39 ns slow, 0.61 ns fast), and the fall of
``rst_n`` keeps zero delay, so the slice's reset falls at the bench's
random point.

======== ====== ======= ========== ================ ============= ========
Release  Corner Resets  Registers  Timing-check     Off reset     Bench
                        checked    messages         value, X
======== ====== ======= ========== ================ ============= ========
1.3      slow   220     88         24 (10 resets)   0, 0          fails 4
                                                                  of 10
1.3      fast   220     88         0                0, 0          passes
1.4      slow   220     89         25 (11 resets)   0, 0          fails 3
                                                                  of 10
1.4      fast   220     89         0                0, 0          passes
======== ====== ======= ========== ================ ============= ========

The slow corner misses the bar. Every message is a setup violation, short
by 7 to 103 ps, at a reset asserted at random. Some fall on flops with a
synchronous reset (``u_cfg.commit``, ``u_rule.stage[6]``,
``u_req_tx.write_ptr[0]``, ``u_hdr_rx.pending[1]``,
``u_req_tx.credits[1]``): the slice takes its reset as synchronous, but
``u_init``'s flop that drives it is cleared by the top's reset at once, so
its fall reaches the slice's flops at any point of a cycle. The rest fall
on flops without a reset (``u_cfg.wr_data_q``, ``wr_target_q``,
``wr_index_q``) whose inputs come from top registers that the same reset
clears at once. No register ended off its reset value and no gate output
went unknown: the flops that went unknown were cleared at the next edges.

The bench failures are all "group 0 returns a credit while rst_n is low".
The slice clears its header credit at once from its ``rst_n``, through
1.97 ns at the slow corner (0.74 ns fast), and the bench asks the credit
to be low at the first edge after ``rst_n`` falls, which a fall 0.38 ns
before an edge cannot give.

The cause is in the design: the slice's reset and the top registers that
feed the slice are asserted asynchronously into flops that sample them.
The fix is not made in this run, and ``reset-phase`` is listed in
``signoff/pending``. The check took 321 s for both corners on release 1.4
(four single-thread runs at a time). The self-test failed every bad input:
a register without its reset, one SDF delay made 3.75 ns late (width
violations on a gate), a gate enable at X, and a log cut short.

What the run leaves out: the top's delays (the top is RTL with a fixed
launch delay), phases within 0.38 ns of a clock edge, on-chip variation
and crosstalk in the SDF. A clock gate's own timing violation cannot make
its output X in the kit's latch model, so the X check catches unknown
enables only.
