Top: flow against sign-off on one layout
========================================

Layout: the RTL of commit ``e4feb6b``, port rows and the ECO stage (commit
``d3e4bbb``), slice views from the flow with per-corner parasitics.
``signoff run signoff/fw_top.toml --only slack,electrical`` (68 s):

::

    fail pending/port_buffers: nothing fails under the pending row fw_top:electrical:port_buffers: remove the row
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row fw_top:slack:setup/func/slow_1p08V_125C: remove the row
    figures: period_ns=7.69 setup_slack_ns=0.20045 hold_slack_ns=0.060983

=================================== ============ ============ ==========
Figure                              flow final   sign-off     difference
=================================== ============ ============ ==========
Setup, func, slow, max RC           +0.114 ns    +0.200 ns    86 ps
Hold, func, fast, min RC            +0.06 ns     +0.061 ns    under 5 ps
=================================== ============ ============ ==========

Both pending rows were removed. Hold agrees within the report's rounding.
Setup does not meet the 25 ps aim, since the flow reads 86 ps worse. The flow's
extractor reads 2.6% more wire capacitance than sign-off's over all nets
(run ``top-rc-1``), and on these wire-bound paths that is about the gap.
We left it, since it errs on the safe side and the flow's figure is a bound
for sign-off's.
