Slice: first sign-off runs
==========================

Three whole sign-off runs of ``fw_slice`` on its routed layouts
(``signoff run signoff/fw_slice.toml``, 11 to 12 minutes each).

============ ========================================= ===========================
Run          Layout                                    Failed checks
============ ========================================= ===========================
first        first routed slice (run slice-route-1)    structure, equiv, rtl,
                                                       gatesim, record
second       same, configuration mended                gatesim, record
third        header inputs 3.66 ns, scan ports 55%     gatesim, record
============ ========================================= ===========================

First run:

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_wr_addr[9], test_mode
    FAIL  equiv        fail outputs: 4 of 152 outputs differ from the synthesised netlist: scan_out[0], ...
    FAIL  gatesim      fail synth/test=workload: fails from seed2, seed3: %Error: fw_req_rx.sv:121: Assertion failed in fw_tb.dut.u_req_rx0.same_copies

The configuration now lists the scan ports as inserted after synthesis, and
``test_mode`` and address bit 9 as unread with their reasons. The receive
queue's assertions fired in the first clock edge, before reset, from random
start states, and now carry ``disable iff (!rst_n)``.

Third run, figures from its report:

=================================== =============
Figure                              Value
=================================== =============
Setup, func, slow                   +1.170 ns
Hold, func, fast                    +0.077 ns
Setup, shift, slow                  +7.294 ns
Clock latency, skew (own flops)     1.328 ns, 0.147 ns
Clock slew                          46 ps
IR drop                             0.85 mV (0.07%)
DRC, LVS, antenna, routing          pass
Lines, branches                     100%, 100%
Mutants, control mutants            86.7%, 85.0%
Power (workload)                    21.4 mW
=================================== =============

Still failing in the third run:

- gatesim, in every run from seed 2, because the bench leaves ``rst_n``
  undefined until the first falling edge and the first rising edge samples
  random state. It also fails ``+test=stash +seed=7`` from every random
  start, whose key draws change with the random start. The same run fails
  in RTL with the bench's seed 8 or 11 ("flow ... is at 0x3e8, where
  another flow is").
- record, since ``runs/signoff.csv`` has no row yet.
