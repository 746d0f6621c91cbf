Top congestion: the ways' buses, on the RTL of d50453c
======================================================

We listed every net that crosses a line through the bucket macro
(y = 1,800 um) and one through way 0's state macro (y = 2,500 um) in the
placed top of run ``top-place-7``, grouped by the register that drives it
and the region of its far pins. Over the bucket, 1,401 nets cross:

==================================================== =========
Nets across y = 1,800 um                             Count
==================================================== =========
Slice requests (both queue entries) and slice writes 551
Way read words going south to the band               236
Unnamed logic, band to way channels                  192
Way write words going north (``newer_entry``)        164
Unnamed logic, way channels to band                  107
Other named registers                                151
==================================================== =========

North of the band, Metal2 to Metal4 are blocked over the macros, so the
column offers only TopMetal1 (344 tracks over 784 um at 2.28 um, less the
straps), and the spine Metal2 and Metal4 (375 tracks each over 180 um at
0.48 um) and 79 TopMetal1 tracks. The router took the short way over the
macros and left the spine almost free.

Each way placed about 300 of its 515 flops in the band (``c_key``,
``newer_entry`` and ``older_entry`` of way 0: 91, 101 and 101 of 104, 128
and 128), since its channel (53,400 um2) cannot hold its cells at the
placement density. The compare and the forwarding followed them, so the
read words run south and the write words north over the macros.

The RTL now keeps the older write's key once, beside the band, instead
of in every way (416 flops fewer in the ways, 208 more in the band), and
the victim entries form one bus per side: way 0's passes through way 1 and
way 3's through way 2. A victim whose key is the older write's takes it
from the band's copy. The bench passed (``lock,design,bench``, 14 of 14).

A second try widened the way channels from 90 to 140 um, which the smaller
band allowed. It failed: the placer filled the wider channels with bucket
and stash cells (``u_police`` 398 cells, ``u_stash`` 235), the way
registers stayed in the band, and the overflow grew.

=============================== ============== ============== ==============
Figure                          top-place-7    top-route-1    wide channels
=============================== ============== ============== ==============
Setup WNS, TNS                  +0.24, 0 ns    +0.23, 0 ns    -0.22, -1.38 ns
Hold WNS (ideal clocks)         -0.42 ns       -0.45 ns       0.00 ns
Cell area                       703,748 um2    686,854 um2    687,937 um2
Centre band height              692.6 um       666.1 um       484.1 um
Global route usage              42.1%          41.1%          40.8%
Global route overflow           49,426         41,199         57,103
Worst gcell                     623%           531%           752%
Die area above 100%             23.4%          22.4%          22.3%
=============================== ============== ============== ==============

The early-compare assertion in the way now checks only the newer write's
key, since the older key is no longer there. Not checked: equivalence of
the new RTL (the bench only), and routing beyond the global route.
