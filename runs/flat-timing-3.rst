Flat timing on the final layouts with the corrected slice budgets
=================================================================

``make flat-timing LEVEL=fw_top`` and ``make clock-check LEVEL=fw_top`` on
the layouts of run ``top-route-6``. Flat timing passes with one item open
(the pending setup row) and every slice budget met in all four positions.

==================== ======= =========== =========== ========
Corner               Mode    Setup WNS   Hold WNS    Failing
==================== ======= =========== =========== ========
slow_1p08V_125C      func    -0.055 ns   +0.168 ns   4
slow_1p08V_125C      shift   +1.563 ns   +0.168 ns   0
fast_1p32V_m40C      func    +2.891 ns   +0.074 ns   0
fast_1p32V_m40C      shift   +4.668 ns   +0.074 ns   0
==================== ======= =========== =========== ========

Worst top-side time at each slice port group, slow corner (ns):

========== ========== ========== ========== ========== ===============
Group      u_slice0   u_slice1   u_slice2   u_slice3   Budget
========== ========== ========== ========== ========== ===============
hdr in     3.480      3.465      3.492      3.493      3.66
hdr out    1.619      1.106      0.487      2.317      3.08
east in    2.959      2.912      2.651      2.682      3.85
east out   0.759      0.860      1.135      0.939      3.85
scan in    9.591      9.346      9.019      9.214      11.0 (shift)
scan out   10.086     9.366      8.830      8.385      11.0 (shift)
========== ========== ========== ========== ========== ===============

Clock insertion over 25,569 flop and SRAM clock pins: slow 1.554 to 2.118
ns, skew 0.564 ns; fast 0.666 to 0.910 ns, skew 0.244 ns. Limits 5.1 and
0.7 ns. The flow's slow and fast SPEF files are the same nominal
extraction, so sign-off's slow corner (12% more wire capacitance) reads the
top's setup worse than this.
