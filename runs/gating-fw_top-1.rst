Clock gating of the top's RTL
=============================

The top's registers with a load enable now take their clock through
``fw_clock_gate``, one gate for each enable in each unit. That is 82 gates
with 4,768 flops behind them. Most groups load on the slot phase (``odd``
or its inverse), which leaves a flop, so their enables have the whole
cycle. The late terms of the stash slots (the relocation checks and the
load itself) stay on the hold multiplexers behind an early fill condition.
The queue entries are gated on the registered write copies, a cycle after
the capture. The request capture registers, the macros' capture flops and
the synchroniser stay on the ungated tree. The plan's section Clock gating
lists the groups, and commits ``4309d35``, ``0a2db24`` and ``39d3a39``
hold the RTL.

Gated groups
------------

================= ============================== ======= =========================== ===========
Unit              Registers                      Flops   Enable                      Reset term
================= ============================== ======= =========================== ===========
``fw_top``        ``newer_key``                  104     ``odd``                     yes
``u_arbiter``     stage G register               164     ``odd``                     yes
``u_wayN``        stage C inputs, newer write    4 x 259 ``odd``                     yes
``u_wayN``        ``flow_time``                  4 x 10  ``flow_step``               yes
``u_wayN``        ``timeout_long``, ``_short``   4 x 18  ``timeout_write``           yes
``u_req_rxN``     ``entry``, 8 gates of 36       4 x 288 ``write_copy``              yes
``u_stash``       key, bucket, initiator         8 x 114 early fill condition        yes
``u_stash``       state, last seen               8 x 13  fill condition or touch     yes
``u_flow_update`` stage C inputs                 190     ``odd``                     yes
``u_flow_update`` stage D inputs                 72      not ``odd``                 yes
``u_police``      stages P1, P3                  218     ``odd``                     yes
``u_police``      stages D, P2, W                228     not ``odd``                 yes
``u_top_cfg``     ``tick``, timeouts             24, 18  decoded write               yes
``u_top_cfg``     admission, per group           4 x 25  decoded write               yes
``u_top_cfg``     ``flow_time``, ``bucket_time`` 10, 14  ``flow_step``, count at 127 yes
``u_top_cfg``     ``slice_wr_addr``, ``_data``   76      ``slice_write``             yes
``u_verdict``     ``s3``, ``s5``                 64      ``odd``                     yes
``u_verdict``     outputs, per group             4 x 38  ``load``                    yes
``u_age``         ``sweep_row``                  9       ``sweep_issue``             yes
``u_init``        ``row``                        9       ``busy``                    yes
================= ============================== ======= =========================== ===========

Reset term and reset tree
-------------------------

The first bench run on the gated RTL failed every run at the same
assertion, 58 ns in:

::

    [58000] %Error: fw_top_cfg.sv:263: Assertion failed in fw_tb.dut.u_top_cfg.step_on_tick: 'assert' failed.

The simulator starts its flops at random. Where the synchroniser started
at 0, ``rst_sync_n`` never fell, so a gated register was cleared only at
an edge of its gate, and ``tick`` kept its random start. Every top gate is
therefore also open while the reset is asserted (``enable || !rst_n``),
as the slice's reset-cleared gates are. On silicon the clear needs no
clock, and the term only adds an edge that the clear overrides.

The first layout of that RTL missed recovery by 1.61 ns after the clock
tree (``6_cts_setup.rpt``). Synthesis had taken both inputs of the test
bypass inverted, so the placement's reset tree stopped at the synchroniser
("reset tree: 0 buffers, 2 nets", against 1,250 buffers on release 1.2's
RTL), and repair strung buffers to the flops. That layout was stopped at
the ECO stage. The bypass is now an instantiated ``sg13g2_mux2_1``
(``0a2db24``). The second layout built the planned tree again (1,250
buffers on 1,285 nets). In the third, the placement found 1,127 reset nets
of synthesis' own inverters and added no tree buffer, and recovery is
+1.36 ns.

The second layout met setup by +0.11 ns, with the stash's free-slot compare
as the worst path into ``slot_key``. Behind each slot's gate the load now
decides alone (``39d3a39``). The third layout is the one reported below.
Its worst path runs from ``u_way1/key_word_q[0]`` to the bucket macro's
address, launched at 2.27 ns against the macro's clock at 1.78 ns, so the
macro leads by 0.49 ns instead of the planned 0.35 ns. Stage D captures
arrive at 2.08 to 2.17 ns behind their gates, against 2.27 to 2.32 ns at
the ungated flops that launch into them.

Results
-------

Bench, coverage and mutants ran as ``signoff run signoff/fw_top.toml``
with ``--only lock,design,bench,coverage`` and ``--only mutants -j 4``. The
mutants ran on ``4309d35`` before any layout, and the bench and coverage
ran again on each later commit. Lock is not applicable in this checkout
("there is no ../shared/lock"), and ``tb/`` equals ``16b0f9c``'s. The
layout is ``make LEVEL=fw_top gds`` at ``39d3a39`` with the slice of
release 1.2's RTL (``make LEVEL=fw_slice gds views``). Gating checks came
from a laypnr session on ``8_final.odb`` with each corner's SPEF, as
``report_checks -to`` the 82 ``GATE`` pins, in the functional mode only.
Power is ``signoff run ... --only power`` on that layout.

===================================== ====================== =====================
Figure                                Release 1.2            Gated
===================================== ====================== =====================
Bench runs                            pass                   15 of 15
Line, branch coverage                 100%, 100%             100% (1,054), 100% (402)
Mutants, control mutants              27/30, 19/20           28/30, 20/20
Equivalence to ``16b0f9c``            --                     exit 0, 1 s
Setup, slow (flow)                    about +0.14 ns         +0.110 ns
Setup, slow (flat)                    --                     +0.109 ns
Setup, hold (sign-off slack check)    +0.191, +0.061 ns      +0.107, +0.078 ns
Hold, fast (flow, flat)               --                     +0.080, +0.066 ns
Hold, slow (flow)                     --                     +0.250 ns
Recovery, slow                        +3.04 ns (release 1.1) +1.36 ns
Clock-gating setup, slow              --                     +0.60 ns (stash slot 1)
Clock-gating hold, slow and fast      --                     +0.99, +0.35 ns
Insertion max, skew (flat, slow)      --                     2.349 ns, 0.620 ns
Top's own power, typical              95.4 mW                70.42 mW
Sequential, clock power               37.1 mW (flops)        20.25, 10.50 mW
===================================== ====================== =====================

The two surviving mutants are release 1.2's (``admit_tokens`` without
reset, and the parser's protocol bit 7), listed in run
``bench-mutants-1``. No new survivor came up, so no test patch was needed.

``make LEVEL=fw_top check-slack check-route check-floorplan reset-x
scan-sim equiv equiv-paired flat-timing clock-check`` passed (68 floorplan
items, 82 clock gates with their test enables, 20 chains shifted, reset-x
from X, replace, copy, copy_back and paired_rule exit 0).

The proof is ``make LEVEL=fw_top equiv-base BASE=16b0f9c`` (registers
paired, mode strict, ``scan_en`` and ``test_mode`` at 0, ``race: hold``).
Each gate is turned into a hold multiplexer on its enable before the
check, as the tools notes describe, so the latch inside the gate is not
part of what is proved. A copy with a broken verdict gate failed.

Open and unchecked
------------------

- Setup is +0.110 ns in the flow and +0.107 ns at sign-off
  (``signoff run ... --only slack``, which passed every corner and mode)
  against the release 1.3 bar of +0.15 ns. The worst paths end at no gate
  (the gating slack is +0.60 ns). They come from the SRAM tap's lead and
  from gated captures clocked earlier than the ungated launches, so no gate
  was taken out. Closing the bar needs the tree to balance the gated
  branches with the ungated flops, and the taps to be hung against the
  capture flops, which are flow changes.
- Sign-off's slack check covers the gates in shift mode too (worst
  +1.77 ns, from ``rst_n`` to a queue gate). The session above reported
  the functional mode only. Power counts no glitch power, and the slice's
  power is not in the 70.42 mW.
- The release 1.2 column is the plan's and run ``power-1-2``'s, not a
  rebuild in this checkout.
