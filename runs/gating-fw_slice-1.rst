Slice clock gating
==================

Every enable register of the slice with eight or more bits is now clocked
through ``fw_clock_gate``, on commit ``0208ee1``. We added 23 gates, which
sit beside the 112 boundary gates of ``fw_range``, and they drive 1,570 of
the 1,592 enable flops that synthesis found in release 1.2. The enable of
each gate is the register's earlier load condition, unchanged, so no late
term was left behind a gate as a hold multiplexer. The write queue's entry
0 takes either a push or entry 1 under one gate, and that choice stays as
its data multiplexer. Only ``default_action`` has a reset, so its gate
alone also opens while ``rst_n`` is low. ``scan_en`` drives every test
enable.

============== ============================== ===== ============================== =====
Module         Registers                      Bits  Enable                         Reset
============== ============================== ===== ============================== =====
fw_hdr_rx      ``beat1_tail``                 32    ``accept && index == 1``       no
fw_hdr_rx      ``beats[2]`` .. ``beats[6]``   5x64  ``accept && index == i``       no
fw_hdr_rx      ``frame_len``, ``frame_port``  14    ``accept && first_q``          no
fw_parser      key, ports, flags, kind bits,  156   ``header_done``                no
               ``len``
fw_rule        ``rule_q``, ``any_q``          8     ``stage[7]``                   no
fw_slice_cfg   ``held_*[0]``                  74    ``memory_taken || (push &&     no
                                                    !to_second)``
fw_slice_cfg   ``held_*[1]``                  74    ``push && to_second``          no
fw_slice_cfg   ``default_action``             16    ``default_write || !rst_n``    yes
fw_req_tx      slot header half, per slot     5x122 ``enqueue && write_ptr[i]``    no
fw_req_tx      slot result half, per slot     5x24  ``result_valid &&              no
                                                    result_ptr[i]``
fw_req_tx      ``req_kind`` .. ``req_len``    146   ``send``                       no
============== ============================== ===== ============================== =====

Some groups were left alone. The capture registers at the header and
config pins (``valid_q``, ``first_q``, ``data_q``, ``len_q``, ``port_q``,
``wr_*_q``, ``credit_q``) stay ungated, and so do ``vector`` and
``action_q`` at the macros' read pins. None of these has an enable anyway.
The parser's ``src_addr`` and ``dst_addr``, ``u_rule.vector`` and
``u_range.index`` load in every cycle, so they have no enable to gate,
although release 1.2's power breakdown listed them among the enable
groups. The beat counter, the three queue pointers and the three commit
flags (22 flops) keep their multiplexers. Each of them is five bits or
fewer with its own reset term, so a gate would draw about as much as it
saves.

Function
--------

The bench and coverage ran on the gated RTL (``signoff run
signoff/fw_slice.toml --only lock,design,bench,coverage``). Design passed,
bench passed 15 of 15 and coverage gave 100% of lines and branches, as
before. The lock item found no lock copy in this build and was not
applicable, so it is not counted as a pass. tb/ is unchanged against
``16b0f9c`` by ``git diff``.

``make equiv-gating BASE=16b0f9c`` proves the release 1.2 RTL equal to the
gated RTL, register by register from the first frame, with ``scan_en`` and
``test_mode`` held at 0. The checker takes a word-level reference only as
the golden, so both references are compared with the netlist of the gated
RTL. Both jobs ended as equivalent (exit 0) in 4 s each. In the job
against release 1.2 a library clock gate may stand for the enable that it
replaced, and without that the job ends as 2, with the 23 new latches as
registers that have no partner (the tools notes, section RTL against an
earlier commit). ``make equiv-gating-selftest`` takes the reset term off
the default action's gate. That job then ends as 2 after 113 s, with
``req_action`` suspected and no trace found. It does not end as 1.

The mutants ran on this RTL before any layout. The draw gave 25 of 30
(bar 26) and 17 of 20, against 26 and 17 in release 1.2. Two survivors are
new. Survivor 18 holds slot 0's result gate shut, and it lies on the
request store path with 4, 10, 94, 101 and 107, which the top never uses.
Survivor 27 holds the parser's ``tcp_q`` high, so a UDP request carries
the byte at TCP's flag position, and a reset bit there closes the UDP flow
at the top. The bench's UDP headers carry no payload, so it never sees
this. ``tests/cases/tb_fw_slice_mutant_27.patch`` fills the UDP payload
with ones. On a copy of the project outside the repository with the patch
applied, the reset run catches 27, and the draw gives 26 of 30 and 17 of
20 with every run passing without a mutant. ``signoff/pending`` lists the
mutants item until the locked testbench takes the patch.

We also ran ``make reset-x`` on the RTL and the netlist, and both passed.
A copy of the reset bench with a probe on the 23 enables, run outside the
repository, found every enable known at every falling edge during reset.
One enable was unknown at the first falling edge after reset, the frame
gate's (``accept && first_q``), because that bench drives ``hdr_first``
and ``hdr_valid`` as x until the first credit. The enables are also x
before the first rising edge, as the registers that they come from are.

Layout
------

``make LEVEL=fw_slice gds views`` took 57 s, and ``make LEVEL=fw_top gds``
3.5 minutes with the top's RTL ungated. Nothing in sdc/ or flow/ changed.
We added no gating margin before the tree, because the enables come from
registers through a few gates and kept over 1.5 ns at the layout.

================================= ========================== =====================
Figure                            Release 1.2                Gated slice
                                  (``eco1-1``)
================================= ========================== =====================
Synthesis cells, registers        18,448, 4,829              15,089, 4,829
Utilisation at placement          61.6% (``slice-place-2``)  57.5% (403,911 um2)
Slice setup, slow                 +1.143 ns                  +1.170 ns
Slice hold, fast / slow           +0.062 ns / --             +0.060 / +0.190 ns
Gate enable setup, slow / fast    --                         +1.521 / +2.286 ns
Gate enable hold, slow / fast     --                         +0.843 / +0.329 ns
Top setup / hold (flow)           +0.191 / +0.061 ns         +0.190 / +0.080 ns
Flat setup, slow / hold, fast     +0.190 / +0.061 ns         +0.188 / +0.064 ns
Clock insertion, skew (slow)      2.323 ns, 0.485 ns         2.383 ns, 0.527 ns
Slice power, workload, typical    21.97 mW                   12.51 mW
================================= ========================== =====================

The gate enable checks come from a timing session of the layout tool on
``8_final.odb`` with each corner's SPEF, one corner at a time, in both
modes. They are the slack at the GATE pin of all 135 gates. The tool has
no ``gating`` path group and no ``report_clock_gating_check``, and it
reports these checks in group ``clk`` as "rising clock gating-check
end-point". The worst is the default action's gate, fed from ``rst_n``
with its 4.6 ns budget:

::

    u_cfg.u_default_gate.u_gate/GATE  rst_n -> input5090 -> _11013_ (a21o)
    gate CLK at 0.96 ns, flops behind the send gate at 1.65 ns
    setup slack 1.52 ns (slow, func), 13.83 ns (slow, shift)

``signoff run signoff/fw_slice.toml --only slack,electrical`` on the same
layout passed 36 of 36 slack items and 19 of 19 electrical items, with
setup +1.1696 ns at the slow corner and hold +0.0643 ns at the fast one. It
lists no item of its own for gating, so the gates' checks fall within its
setup and hold items, whose worst paths lie elsewhere.

Each gate's clock pin is earlier than the flops behind it, by about 0.7 ns
here, and no enable comes near the slice's worst path, which still runs
from ``u_vec_hi`` to ``u_rule.vector``. ``make check-slack check-route``,
``reset-x``, ``scan-sim`` (4 chains of 1,212 flops), ``equiv`` (replace
and paired, exit 0) and ``equiv-paired`` (copy, copy_back and paired_rule,
exit 0) passed on the slice. ``make LEVEL=fw_top flat-timing clock-check``
passed too. Every slice port is within its budget in all four positions,
with the header inputs at most 3.687 ns against 3.8 ns, the credit 3.248
ns against 3.4 ns and the request outputs 1.331 ns against 3.85 ns at the
slow corner, and
the gated branches are included in the clock check.

Power comes from ``signoff run signoff/fw_slice.toml --only power`` on this
layout. It gave 12.509 mW, with the flops at 4.82 mW, the clock buffers at
3.33 mW and the 135 gates at 0.29 mW (from its instance list). That is
9.46 mW less per slice, or 37.9 mW over four slices. The top's power was
not run, since it needs a slice sign-off verdict. From the release 1.2
figure of 183.32 mW, the assembled block would come to about 145.4 mW
with the top ungated (estimate).

Open points
-----------

- ``make check-floorplan`` fails: "starting utilisation 57.5% (403911 um2
  of cells), target 62% +- 2 points". The hold multiplexers are gone and
  the outline is kept, so the target in ``flow/fw_slice.tcl`` must be
  restated for release 1.3. That file belongs to the flow and was not
  changed here. Every other line of that check passed, including 135 clock
  gates with their test enables connected.
- The mutants item waits for the testbench patch, and 26 of 30 holds only
  with it.
- The self-test of ``equiv-gating`` ends as 2, not 1. It counts because
  the diagnosis names the request's action bits, which the broken register
  drives.
- Not run: the full sign-off, gate-level simulation, IR drop and the
  top's power. The gating checks were read from the layout tool's session
  only, since sign-off's slack item does not list them apart.
