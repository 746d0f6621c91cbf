Scan shift and reset from X in simulation
=========================================

Both checks run in the simulator in four states, with the kit's cell models
and SRAM models, from X in every flop and SRAM word. Each target takes the
netlist as ``SIM_NETLIST`` (default ``$(FINAL).v``), and at the top the
slice's netlist as ``SIM_SLICE_NETLIST`` (default
``build/fw_slice/8_final.v``), so the top's 16 slice chains shift through
the slice's real flops.

Netlists
--------

============ ========================================== ======== ==============
Level        Netlist                                    Written  sha256 (first)
============ ========================================== ======== ==============
``fw_slice`` ``build/fw_slice/8_final.v``               03:28    ``bc5f36b0``
``fw_top``   ``build/fw_top/8_final.v``                 03:36    ``19e85cf8``
============ ========================================== ======== ==============

Both are the routed netlists of the flow. The top's holds 6,232 scan flops
of its own and the four slice instances. Before they existed, the same
targets were run on netlists written from the clock tree checkpoints
(``read_db`` and ``write_verilog``) and on an earlier routed slice netlist
(``75c048da``). There too every check passed with the chain lengths below,
and every broken input failed.

Scan shift
----------

``make scan-sim LEVEL=fw_slice`` and ``make scan-sim LEVEL=fw_top``.

The chains are first traced in the netlist by ``tb/gate/scan_chains.py``,
from each ``scan_out`` bit back through buffers, inverters and each scan
flop's ``SCD`` to its ``scan_in`` bit, and at the top through the slice
instance's chain. The trace fails on a chain that does not close, on any
other cell in the path, on a scan flop whose ``SCE`` does not come from
``scan_en``, and on a scan flop of the level or of its slices that lies on
no chain. The traced length and polarity of each chain go to the testbench.

The testbench shifts at 20 ns with ``scan_en`` and ``test_mode`` high,
``rst_n`` high and every functional input at X. Every chain is fed, one
phase as long as the longest chain each: zeros, a single one, zeros,
alternating bits, pseudo-random bits and zeros. From shift ``L`` on, every
bit that leaves a chain of traced length ``L`` is compared with the bit fed
``L`` shifts earlier, so X or Z fails, and the single one must leave after
exactly ``L`` shifts.

======== ================ =============== ================= ==============
Level    Chains           Traced length   Walking one out   Wrong bits
======== ================ =============== ================= ==============
slice    0, 1, 2          1,208 each      after 1,208       0 of 4,834 each
slice    3                1,205           after 1,205       0 of 4,837
top      0 to 3           1,558 each      after 1,558       0 of 6,234 each
top      4s+4 to 4s+6     1,208 each      after 1,208       0 of 6,584 each
top      4s+7             1,205           after 1,205       0 of 6,587
======== ================ =============== ================= ==============

Every chain is non-inverting. The slice's chains hold all 4,829 of its scan
flops, and the top's 20 chains all 25,548 (6,232 of the top and 4 x 4,829).
The slice run takes 6,041 shifts and the top run 7,791.

Reset from X
------------

``make reset-x LEVEL=fw_slice`` and ``make reset-x LEVEL=fw_top``, each on
the RTL as last changed in commit 8d7e3b0 and on the netlist.

``rst_n`` is low from time 0 for 4 rising edges of a 7.69 ns clock, the
minimum of the interface note (section Resets), and then high. ``scan_en``
and ``test_mode`` are 0, ``scan_in`` is X, and every header beat field
(``first``, ``data``, ``len``, ``port``) is X. A group's header valid is X
until its first credit, because the interface note lets the block ignore
header inputs until then, and 0 after it. At the slice, ``req_credit`` and
``cfg_wr_valid`` are 0, as the top drives them from registers under its own
reset, ``cfg_wr_addr`` and ``cfg_wr_data`` are X, and ``cfg_allow`` is 1.

The control outputs are ``hdr_credit`` and ``req_valid`` at the slice, and
``hdrG_credit`` and ``vrdG_valid`` at the top. The other outputs are fields
that a valid qualifies, and ``scan_out`` is test data. They are sampled at
every falling edge from the one after the last reset edge, and must be 0 or
1 at every sample. Each group must also pulse its credit exactly twice, and
no request or verdict may come out.

========= ========= ================ =================== =================
Level     Source    Cycles checked   Unknown samples     Credits
========= ========= ================ =================== =================
slice     RTL       600              0                   2, from cycle 1
slice     netlist   600              0                   2, from cycle 1
top       RTL       1,000            0                   2 per group, from
                                                         cycle 516
top       netlist   1,000            0                   2 per group, from
                                                         cycle 516
========= ========= ================ =================== =================

Self-tests
----------

``make scan-sim-selftest`` and ``make reset-x-selftest`` at both levels, on
the same netlists. Every broken input failed. ``tests/cases/sim_break_chain.py``
breaks the middle of one of the level's own chains, and each broken netlist
must fail the trace and must fail the shift against the good netlist's trace.
A traced length one too long must fail the shift.

================================ ========================= ===================== =====================
Broken input                     Trace                     Shift, slice          Shift, top
================================ ========================= ===================== =====================
Chain 3 traced one flop longer   not traced                one out after 1,205,  one out after 1,558,
                                                           1,828 wrong bits      2,368 wrong bits
Chain 0, a flop's ``SCD`` open   fails, ``SCD`` open       X from shift 1,208,   one never out,
                                                           4,834 wrong bits      6,234 wrong bits
Chain 1, two neighbours' ``SCD`` fails, one flop on no     one out after 1,207,  one out after 1,557,
swapped                          chain                     1,814 wrong bits      2,328 wrong bits
Chain 2, a flop's ``SCE`` tied   fails, enable on          one out after 861,    one never out,
low                              ``1'b0``                  968 wrong bits        6,234 wrong bits
================================ ========================= ===================== =====================

For the reset check, ``tests/cases/sim_drop_reset.py`` takes the reset
out of one control flop:

- ``credit``: the slice's ``hdr_credit`` register. In the RTL its clear is
  taken out of the reset branch. In the netlist its ``D`` pin is fed by a
  multiplexer that holds ``Q`` while ``rst_n`` is low, as synthesis would
  build it. Both fail at both levels. At the slice only the first sample
  is X, at the end of reset. At the top every ``hdrG_credit`` is X from
  cycle 3 to the slices' release, 513 of 1,000 samples.
- ``busy`` (top only): ``fw_init``'s busy flag, which holds the slices in
  reset. In the RTL its set is taken out, and in the netlist its flop's
  ``RESET_B`` is tied high. Every credit is X from cycle 3 on (997 of
  1,000 samples) and never pulses.

Run times, wall clock at 4 threads: scan-sim 1.5 s (slice) and 4.8 s (top),
scan-sim-selftest 6.1 s and 22.8 s, reset-x 0.3 s and 1.7 s, and
reset-x-selftest 0.6 s and 4.3 s.

Findings and open points
------------------------

- In the slice's netlist, ``u_hdr_rx.active`` and ``u_hdr_rx.beat`` turn X
  one cycle after reset and stay X while the inputs are idle. The slice
  samples header valid in the cycle in which it gives its first credit,
  when the MAC may still drive anything. In the RTL the ``if`` on an
  unknown accept keeps both known. No output turns X, and the first beat
  with ``hdr_first`` clears both, but the interface's rule (section Resets)
  that header inputs are ignored until the first credit is kept only in
  that sense.
- The simulation has no delays, so it checks the chains' connection and
  order and the reset values, not shift timing. Capture is not simulated.
- The reset check sees only the control outputs. A flop without reset whose
  input is known during reset is not flagged, because it is known by the
  end of reset (the top's ``credit_q`` is one). At the slice the ``credit``
  break is caught by the single sample at the end of reset.
- The self-tests break only the level's own chains. The top's slice chains
  rely on the slice's own self-test.
- ``runs/runs.csv`` has no row for these runs, because its columns are
  timing and layout figures.
