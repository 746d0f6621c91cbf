Top: port buffers, tie nets and slice budgets after the second sign-off
=======================================================================

The second sign-off run of the top (run ``top-signoff-2``) failed only
slack and electrical:

::

    FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_way0_key.u_mem/A_BIST_BM[45] 1.217 ns (at most 0.5952)
                       fail port_buffers: 452 ports meet logic with no buffer or pad between: hdr0_data[0], ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.21138 ns, u_top_cfg.flow_time[3]$_DFFE_PP0P_/Q to u_flow_update.d_write[2]$_DFFE_PP0P_/D; 74 of 13825 endpoints miss
    SIGNOFF FAIL fw_top (not signed off): 28 passed; failed: slack, electrical

DRC, LVS, antenna, routing, crossings, rtl, gatesim and levels passed.

Changes, each tried on a copy of the top before it went in:

- Repair on extracted wires had split the ties of two SRAM test pins and
  legalised the new tie cells in the band, 1,070 um from their pins. Tie
  nets are now kept through that repair at the top.
- The verdict outputs, scan ports and reset had no port buffer, since the
  top buffered no port at all. Each now gets an ``sg13g2_buf_4``, and the
  header ports stay wired to the slices. A trial left ``rst_n`` alone unbuffered.
- A setup margin of 0.6 ns instead of 0.4 ns on extracted wires changed
  nothing (+0.14 against +0.15 ns at the flow's extraction), so it stays
  at 0.4 ns.
- Flat timing then found three slice budgets broken in turn, each by a
  change of the top's layout: header inputs 2 to 5 ps earlier than the
  slices' flops at the fast corner, the reset tree reaching the south
  slice 3.89 ns after the top's reference against 3.85 ns, and
  ``hdr0_credit`` 3.19 ns along the west edge against 3.08 ns after the pin
  placer moved its pin. The slice now allows the headers 0.1 ns early and
  the synchronised reset 4.6 ns, and every header pin stands level with its
  slice's pin on the same layer.
- The Makefile had not remade the GDS after the final stage, because the
  DEF had no recipe and make kept its old date. The DEF and netlist rules
  now have empty recipes.

=================================== ============== ==============
Figure (flow's extraction)          top-route-5    this run
=================================== ============== ==============
Setup, slow                         +0.15 ns       -0.06 ns
Hold, fast                          +0.06 ns       +0.06 ns
Router violations, wiring faults    0, 0           0, 0
Ports without a buffer (own count)  about 450      321
=================================== ============== ==============

Each new slice view gives a new top synthesis and layout, and the top's
worst setup path moves with it (here ``u_top_cfg.timeout_short`` into the
bucket SRAM). The miss at sign-off's slow corner stays in the pending list.
