Slice clock leaves sized in the ECO stage
=========================================

This run took the ECO and final stages of the top again on the release
route stage, as run ``top-antenna-3`` did, at 8 threads. Between the
crosstalk passes and the antenna rounds, each leaf that drives a slice's
clock pin alone took the cell of ``buf_4``, ``buf_8`` and ``buf_16`` that
clocks the pin earliest at the slow corner, on the passes' last extraction
with normal coupling. Only what that moved was then routed again.

A first attempt at this stage named the latency variable ``before``. The
stage's cell list for the crosstalk count has the same name, so every cell
of the top was renamed ``xtalk_*`` ("35712 cells added"). That layout was
thrown away, and the variable was renamed.

Leaves
------

From the ``leaf:`` lines of ``7_eco.rpt``, at the slow corner on the routed
wires:

============ ============================ ============================
Pin          As built                     Sized
============ ============================ ============================
u_slice0/clk ``buf_8``, 0.956 ns          ``buf_16``, 0.954 ns
u_slice1/clk ``buf_4``, 1.033 ns          ``buf_16``, 0.991 ns
u_slice2/clk ``buf_4``, 1.041 ns          ``buf_16``, 0.999 ns
u_slice3/clk ``buf_4``, 1.114 ns          ``buf_16``, 1.073 ns
============ ============================ ============================

After the reroute, the passes' reading of the bound was setup +0.061 ns
and hold +0.053 ns, the same as before the sizing. The antenna rounds then
read the release layout's one net, and cured it as in run
``top-antenna-3``. The final stage read setup +0.27 ns and hold +0.06 ns,
with no router violation. Top DEF ``9938e67a``.

Slice budgets
-------------

From ``make flat-timing`` on this layout, at the slow corner in ``func``
(ns; the budgets are 3.8 ns for the header inputs and 3.4 ns for the
credit):

============ =============== ===============
Slice        Header in, late Credit need
============ =============== ===============
u_slice0     3.732           3.285
u_slice1     3.697           3.317
u_slice2     3.690           3.323
u_slice3     3.608           3.308
============ =============== ===============

Slice 3's credit now needs 3.308 ns, where it needed 3.427 ns on the
release layout. That is a gain of 0.119 ns, more than the leaf's own
0.041 ns at the pin. The gain was not split into its parts. Flat timing passed with every slice
port within its budget: setup +0.272 ns slow and hold +0.056 ns fast in
every mode. The crosstalk bound was +0.061 ns setup and +0.026 ns hold
(``make crosstalk-timing``).
