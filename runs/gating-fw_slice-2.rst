Gated slice: sign-off's RTL comparison and the mutant draw
===========================================================

The first whole sign-off run of the gated slice (commit ``964ee45``, run
``gating-fw_slice-1`` with the floorplan of run ``slice-floorplan-13``)
ended with an error in the ``rtl`` check, before any comparison::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The gated stores (the header beats, the config write queue and the
request queue's slots) were unpacked arrays, each element written in a
block of its own under its own gated clock. Read so, each array is a
memory with one write port per clock, which the comparison's read cannot
map. A read of the same sources with the same steps listed the twelve
arrays (``u_hdr_rx.beats``, ``u_cfg.held_target``, ``held_row``,
``held_data``, and the eight ``u_req_tx.*_store``). They are now packed
arrays (commit ``2178157``), which read as plain registers; the same read
then lists no memory, and the bench passes 15 of 15.

The mutant draw follows the RTL's cells, so it changed with the packing.
On ``2178157`` it takes 27 of 30 and 18 of 20 (bars 26 and 14), against
25 of 30 and 17 of 20 on ``0208ee1``. The survivors are a boundary gate's
clock inverted, the first result gate's enable stuck low, the parser's
``tcp_q`` stuck at 1, and two request queue faults in control logic. The
row for the mutants left ``signoff/pending``. The parser survivor is the
one that ``tests/cases/tb_fw_slice_mutant_27.patch`` catches on a copy of
the project (run ``gating-fw_slice-1``); the patch stays for the next
renewal of the locked testbench.

The whole sign-off run of ``2178157`` then passed 29 checks and failed
only ``record``, whose figures are release 1.2's:

============================ ============= =============
Figure                       Release 1.2   ``2178157``
============================ ============= =============
Power, typical, workload     21.937 mW     12.306 mW
Clock network power          --            3.436 mW
Sequential power             --            4.819 mW
Setup, slow                  +1.143 ns     +0.925 ns
Hold, fast                   +0.062 ns     +0.107 ns
Cells after synthesis        18,459        15,086
Cell area                    492,480 um2   470,311 um2
Static drop                  1.21 mV       0.737 mV
Mutants, all and control     26/30, 17/20  27/30, 18/20
============================ ============= =============

Not run here: the slice's four positions in flat timing on this exact
netlist (the layouts of run ``slice-floorplan-13`` passed them), and the
gate-level scan and reset simulations, which CI runs.
