Flat timing and clock check on the final layouts
================================================

``make flat-timing LEVEL=fw_top`` and ``make clock-check LEVEL=fw_top`` on
the layouts of run ``top-route-5`` (TopMetal1 tracks 3.28 um apart), with the
slice budgets of 3.66 ns on the header inputs and 55% on the scan ports.
Both pass.

==================== ======= =========== =========== ========
Corner               Mode    Setup WNS   Hold WNS    Failing
==================== ======= =========== =========== ========
slow_1p08V_125C      func    +0.148 ns   +0.112 ns   0
slow_1p08V_125C      shift   +1.423 ns   +0.112 ns   0
fast_1p32V_m40C      func    +2.879 ns   +0.047 ns   0
fast_1p32V_m40C      shift   +4.680 ns   +0.047 ns   0
==================== ======= =========== =========== ========

The top's side of each slice port group, at the slow corner (worst port,
time taken against the slice's budget):

========== ========== ========== ========== ========== ===============
Group      u_slice0   u_slice1   u_slice2   u_slice3   Budget
========== ========== ========== ========== ========== ===============
hdr in     3.486      3.486      3.484      3.483      3.66 ns
hdr out    1.585      1.452      0.768      1.857      3.08 ns
east in    3.259      3.234      3.443      3.472      3.85 ns
east out   1.406      1.244      1.452      0.819      3.85 ns
scan in    9.830      9.693      8.024      8.023      11.0 ns (shift)
scan out   9.711      9.735      8.764      7.900      11.0 ns (shift)
========== ========== ========== ========== ========== ===============

Clock insertion over 25,569 pins (25,548 flops of both levels and 21 SRAM
clock pins): slow 1.483 to 2.114 ns, skew 0.631 ns; fast 0.637 to 0.915 ns,
skew 0.278 ns. The skew comes mostly from the top's SRAM clock pins, which
hang 0.35 ns ahead of the flops. The SDC sets no clock-path slew limit, and
the worst clock slew read was 0.19 ns at the slow corner.

Two drivers at the top have no parasitics in the flow's SPEF. The flow's
slow and fast SPEF files are the same nominal extraction, so this check
does not see sign-off's 12% wider wire capacitance spread.
