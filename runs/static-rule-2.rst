Static trees on double spacing, second attempt
==============================================

The rule of run ``static-rule-1`` on the netlist with the credit gates
kept beside their ports, in a copy of the flow beside run ``top-hold-2``
(layout C there), and with the tree stage mending only the ends that miss
hold. 310 of the three trees' 1,911 nets took ``static_double_space``.

============================ ============= ================
Figure                       Default rule  Static rule
                             (layout C)    (this run)
============================ ============= ================
Setup after the route stage  +0.22 ns      +0.20 ns
Crosstalk passes             2             2
Final setup / hold           +0.35 / +0.07 +0.27 / +0.05 ns
Crosstalk bound, setup slow  +0.053 ns     +0.061 ns
Crosstalk bound, hold fast   +0.026 ns     +0.026 ns
Router violations            0             0
============================ ============= ================

``make coupling-report`` at the typical corner (coupling over total
capacitance, pin loads not counted):

============================ ============= ================
Group                        Default rule  Static rule
============================ ============= ================
Clock, above the leaves      0.1%          0.2%
Clock, leaves                16.6%         18.5%
Reset                        39.3%         24.9%
Scan enable                  39.9%         23.9%
Test mode                    51.6%         0.1%
============================ ============= ================

The trunks now sit near the clock leaves' share; what is left is on the
nets at the flops' pins, which keep the default rule as the clock's leaves
do. With the credit gates beside their ports the rule costs about 0.02 ns
at the route stage, against 0.37 ns in run ``static-rule-1``, where the
gates in the spine had put the slices' credit wires across the die. The
rule is taken into release 1.4, and this layout (D, DEF ``e5a712bd``)
is the release layout (run ``top-hold-2``). The regular expression meant
to start the walk at the slices' reset flop as well did not match the
database's escaped name, so the slices' ``rst_n`` net stayed on the
default rule in this run, and the flow now names only the reset bypass.
