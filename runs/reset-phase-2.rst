Slice reset at a clock edge
===========================

The fix for the slow corner's misses of run ``reset-phase-1``, made in the
top's RTL; the slice's RTL and layout are unchanged (DEF ``f33ca61f``).

The cause
---------

The slice takes its reset as synchronous, but its ``rst_n`` was
``fw_init``'s done flag, which the top's synchronised reset sets at once,
so it fell at any point of a cycle into flops that sample it. The top's
registers that drive the slice's other inputs (the slice write registers
in ``fw_top_cfg`` and each receive queue's ``req_credit``) were cleared at
once by the same reset, so those inputs changed within the cycle too.

The change
----------

- Two flops without a reset (``slice_rst_q``) sample the done flag and
  drive the slices' ``rst_n``: the slices' reset falls at the second edge
  after the top's and rises two edges after the initialisation ends.
- The slice write registers and ``req_credit`` lose their reset, so that
  they change only at an edge; the write decode and ``pop`` are low from
  the edge after the top's reset on, and the address and data are read
  only with a valid.
- The header credit pins are gated with the done flag, so that they still
  drop as soon as ``rst_n`` falls, as the bench and the MAC require.
- The request store's proof (``make proof-request-store``) failed on the
  new RTL in two ways, both read from its counterexamples: in the two
  edges between the top's reset and the slice's, the arbiter is held and a
  result waits in the store; and with ``rst_n`` low for one cycle only the
  top left reset while the slice still ran and took a stale request from
  it, which then returned one credit too many. The proof now counts the
  property only after ``rst_n`` has been low at four edges (the
  specification's shortest reset, assumed in the wrapper) and while both
  the top and the slice are out of reset. All four positions pass and the
  stall task still fails; the coverage exclusion's reason in both sign-off
  configurations says what the two edges leave.

Run
---

``make LEVEL=fw_slice reset-phase`` on the new RTL with the slice's
final netlist, ten seeds of ``+test=reset_edges`` per corner. The check
now also prints where the block's own ``rst_n`` fell in each cycle
(``tests/gate/reset_phase_block.sv``) and fails unless it fell at least as
often as the slice's reset and in at least six of the cycle's eighths.

======== ======= ========== ================ ============= ========
Corner   Resets  Registers  Timing-check     Off reset     Bench
                 checked    messages         value, X
======== ======= ========== ================ ============= ========
slow     220     89         0                0, 0          passes
fast     220     89         0                0, 0          passes
======== ======= ========== ================ ============= ========

The block's ``rst_n`` fell 220 times per corner, from 0.385 to 7.306 ns
after the rising edge, in every eighth of the cycle (19 32 33 14 25 39 34
24). The slice's reset now falls at the launch of ``slice_rst_q``, with
the same delay after each edge, as its other top-driven inputs do. The
bench passes every seed, its first credit after reset included.

``make LEVEL=fw_slice reset-phase-selftest`` then failed every broken
input, one new among them: a passing seed's log whose block reset fell
always in the same eighth ("the block's rst_n fell in 1 eighths of the
cycle, fewer than 6").

What the run leaves out: the top's delays (the top stays RTL with a
fixed launch delay, so the two flops that take the done flag, which falls
asynchronously, are not timed here), on-chip variation and crosstalk in
the SDF. The first of the two flops samples an asynchronous fall and can
go metastable; the second gives it a cycle to settle.
