Top: ECO stage on each corner's wires
=====================================

Repair on extracted wires (route stage) reads the rules' nominal
capacitance at both corners, so a path that meets its 0.4 ns margin there
can still miss at the slow corner. The ECO stage (``make eco``) restarts
from ``7_route.odb``, extracts, reads each corner's scaled SPEF and repairs
what misses. Four forms were tried on the RTL of commit ``8d7e3b0``, on the
same routed database (-0.029 ns at the slow corner):

================================================== ====================== =========
ECO form                                           slow setup after       hold fast
================================================== ====================== =========
Repair on extracted wires with a raised margin     -0.029 (nothing done)  +0.063
Same, with a fill share of 0.012 (12% more C)      -0.029 (rounds undone) +0.063
``repair_timing`` on the corner SPEFs, few cells   -0.003 ns              +0.062
Same, area worth 10% for 1% of the period          +0.137 ns              +0.061
================================================== ====================== =========

The first found its worst endpoint at an SRAM read register, whose path
does not change with wire capacitance, and did nothing. The fill share read
-0.64 ns and undid each round. Repair on the corner files gained only 26 ps
until its price of area was raised. The core has 40% free, and it then
added 1,740 buffers (0.4% of the area). The changed nets were routed again
with no router violation and no antenna violation. The last form is the
stage.

On the RTL of commit ``e4feb6b`` the stage took the top from -0.106 to
+0.114 ns, and after the slice budgets changed from +0.043 to +0.143 ns
(``build/fw_top/reports/7_eco.rpt``). The slice met both margins and was
left as routed.
