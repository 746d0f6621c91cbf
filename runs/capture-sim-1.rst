Capture simulation and SRAMs idle in shift
==========================================

``make capture-sim`` and ``make macro-idle`` at both levels, on release
1.3's layouts and on a release 1.4 build of commit ``a5dd8ef`` (the top's
netlist of 18:31, the slice's of 18:57; both with the SRAM enables gated,
before the clock layer limit). Four threads, on a shared machine.

=============== ============== =============================== ==============================
Check           Layouts        fw_slice                        fw_top
=============== ============== =============================== ==============================
macro-idle      release 1.3    FAIL: 9,561 of 18,183 edges     FAIL: 106,384 of 167,706 edges
                               enabled or unknown              (85,055 at 1), 21 macros
macro-idle      release 1.4    PASS: 3 macros, 18,198 edges    PASS: 21 macros, 167,706 edges
capture-sim     release 1.3    PASS: 50 patterns, 242,400 bits PASS: 1,288,850 bits
capture-sim     release 1.4    PASS: 242,450 bits, 244 flops   PASS: 1,289,050 bits, 1,916
                               behind a macro output           flops behind a macro output
=============== ============== =============================== ==============================

Every register of the pre-scan netlist pairs with a scan flop of the final
one (4,829 in the slice, 25,657 at the top), and no bit miscompared or was
unknown. Macros were read at the launch pulse in every pattern at the top
and in 47 of 50 in the slice. Capture and macro-idle took 2.1 min at both
levels together on release 1.4 (the top's capture 106 s, 81 s of it in the
reference's simulation).

The self-tests failed every bad input: one macro's enable gate tied open
(top: ``u_bucket.u_mem``, 6,658 edges), one macro more expected than bound,
a gate before a flop inverted (``u_req_rx3.write_copy[0][1]`` named, 794
wrong bits), a gate input left open (unknown), two chain neighbours
swapped, and two patterns only.

Weaknesses found: random states miss weak faults (a NAND2 before
``u_parser.dst_addr[19]`` turned into a NOR2 passed all 50 patterns); the
runs have no delays; release 1.3 passes capture although its macros run
while shifting, since the presets come after the last load edge
(``macro-idle`` is the check for that); the macro-dependence count is a
lower bound; one seed only. The locked chain tracer lists each slice's
flops from scan output to scan input at the top; the capture scripts turn
those runs round and check them against the slice's own chains.
