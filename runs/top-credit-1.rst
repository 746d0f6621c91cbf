Credit gates in the spine
=========================

The first top layout with the slices' reset at a clock edge (commit
``513ff15``), whose credit pins were gated with ``init_done`` written as
logic, and with the crosstalk passes' allowance for the slices and their
antenna rounds. Slice layout unchanged (DEF ``f33ca61f``).

The route stage ended as before (setup +0.22 ns, hold +0.08 ns, no
router or antenna violation). The ECO stage's crosstalk passes then went
the wrong way, one end alone:

============ ======== ========================= ========
Pass         Victims  Setup before, last round  Cells
============ ======== ========================= ========
1            1,345    -1.823, -3.061 ns         +163
2            281      -2.188, -3.787 ns         +102
3            178      -3.737, -5.423 ns         +52
4            69       -5.361, -7.091 ns         +27
5            77       -7.097, -9.007 ns         +47
============ ======== ========================= ========

The end was ``hdr0_credit``; the final stage read -8.48 ns on it with the
normal parasitics::

  u_slice0/hdr_credit (fw_slice)     0.28 pF  slew 1.76  3.65  4.87 ^
  xtalk_wire137327/X (sg13g2_buf_2)                     0.80  5.67 ^
  ... 40 xtalk_max_cap and xtalk_wire buffers ...
  remap47761/Y (sg13g2_nand2_2)                         0.08 14.64 v
  load_slew48507/X (sg13g2_buf_16)   0.26 pF            0.15 14.86 ^
  port_buffer38986/X (sg13g2_buf_4)                     0.53 15.39 ^
  slack (VIOLATED)                                           -8.48

The gate had been rebuilt by timing-driven placement (``remap47761``,
with ``rebuffer`` and ``load_slew`` cells) at x = 1,436 um in the spine,
while the slice's credit pin and the port's buffer stand at x = 14 and
9 um: the slice's credit output drove 1.4 mm of wire, far over its
view's capacitance limit, and every repair round of every pass added
another chain of buffers for it, each slower than the last under the
passes' allowance.

Fix (commits ``9c401ad`` and ``7791dd3``): the four gates are kit cells
(``u_credit_gate0`` to ``3``), enabled by a register that the
synchronised reset clears at once; the placement stage keeps them from
before global placement and moves each beside its port's buffer, in the
port rows' group. Layout not used.
