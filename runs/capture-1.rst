Capture mode: the reset window
==============================

The capture mode (``scan_en`` 0, ``test_mode`` 1, 7.69 ns) was first timed
on release 1.3's layouts, with ``signoff run --only
sdc,constrained,exceptions,crossings,slack`` at both levels. In capture the
top's reset bypasses the synchroniser, so ``rst_n`` is a clocked input with
a window that the tester keeps. The slice's modes needed no change: its
``rst_n`` comes from the top's ``u_init`` flop and keeps its ``func``
budget, and it passed 51 of 51 slack items.

================================== ======================= =====================================
Window for ``rst_n``               Result at the top       Worst item
================================== ======================= =====================================
1.0 to 3.0 ns after the clk pin    removal fails           -1.262 ns slow, ``u_reset_sync.stage1``
2.5 to 4.5 ns after the clk pin    setup fails             -0.246 ns slow, ``u_way2/u_step_gate`` enable
0.5 to 1.5 ns after the mean       slack 69 of 69          recovery +2.3 ns slow
clock arrival
================================== ======================= =====================================

- The synchroniser's two flops stay on their clear pins in capture and are
  clocked 2.52 ns after the pin at the slow corner, so a release at 1.0 ns
  missed their removal time. Their state reaches the chains.
- The gates' enables take the reset, and a gate's clock pin is early in the
  tree, so a release 4.5 ns after the pin missed the gate's setup.
- Sign-off reads a port's budget against the mean clock arrival and asks a
  ``[[timing.port]]`` entry for it (``fail input_delay/capture: rst_n: no
  [[timing.port]] gives input_ns``). The window is therefore given against
  the mean arrival, as every other port's budget is, in
  ``sdc/fw_top.sdc`` and ``signoff/fw_top.common.toml``: 0.5 to 1.5 ns,
  that is about 2.9 to 3.9 ns after the pin at the slow corner.

Assertion within a capture cycle
--------------------------------

A second run enabled the timer's clear-to-output arcs in capture, so that
an assertion of ``rst_n`` inside the window is followed through the flops'
clears into the logic. It failed setup by 4.388 ns at the slow corner
(``rst_n`` to ``u_arbiter.g_key[24]``, 2,174 of 14,164 endpoints) and the
scan outputs by 2.988 ns: a clear takes up to 12.1 ns to settle through
the logic at the slow corner, longer than the period. An assertion is
therefore not timed at speed. The tester asserts ``rst_n`` only after the
last shift edge and at least one shift period (20 ns) before the launch
pulse, and may release it in the window of either pulse, where recovery
and removal are timed. The committed SDC leaves the clear arcs off, as the
timer's default, since the assertion falls in no at-speed cycle. Not timed
by any mode: the assertion's settling within that 20 ns gap.
