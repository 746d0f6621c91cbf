Renewed testbench: the slice's mutant draw
==========================================

The locked testbench was renewed from ``tests/cases/tb_fw_slice_mutant_27.patch``:
``tb/fw_stimulus.sv`` now gives every UDP payload byte the value ``0xFF``,
so that the bytes where TCP keeps its flags are never empty in a UDP
header. The patch was applied to ``tb/`` with ``patch -p1``, after which
``tb/`` equals the locked copy byte for byte (``signoff lock`` passes, and
``make tb-patches`` reports the patch as in ``tb/``).

Run: ``signoff run signoff/fw_slice.toml --only lock,design,bench,mutants
-j 8`` on the release 1.3 sources with the renewed ``tb/``.

========================== =================== ===================
Item                       Release 1.3 bench   Renewed bench
========================== =================== ===================
Bench                      15 of 15            15 of 15
Mutants, all               27 of 30            28 of 30
Mutants, control           18 of 20            18 of 20
========================== =================== ===================

The parser's mutant ``u_parser.tcp_q`` stuck at 1 (``rtl/fw_parser.sv``
line 118, mutant 24 of the draw, the survivor of run ``gating-fw_slice-2``)
is now caught, by ``+test=reset`` with seed 3. The survivors left are the
same four as before: a boundary gate's clock inverted
(``rtl/fw_clock_gate.sv``), the first result gate's enable stuck low
(``rtl/fw_req_tx.sv`` line 106), and two request queue faults in control
logic (``result_ptr[1]`` inverted, ``hit_store[4]`` stuck at 1). The
pending row ``tb-patches`` is closed; ``make tb-patches`` stays, with no
patch waiting.

Not run here: the top's mutants on the renewed bench (CI runs them).
