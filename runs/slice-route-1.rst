Slice: first routed layout
==========================

The slice ran from its tree through global routing, antenna repair,
detailed routing, repair on extracted wires, fill and extraction to GDS in
about 20 seconds on eight threads. No global-route adjustment was needed,
since the first routes were 60 tracks short on 36 gcell edges and the
tightest place needed 96% of what detailed routing can fill. The detailed route
started with 118 violations, mostly Metal2 spacing and shorts, and ended with
none after the third pass. Twenty-two nets broke an antenna rule after
routing and were mended with 26 metal jumpers.

The tree stage now puts a kept delay cell under each SRAM input that misses
hold (113 in the slice).

=========================== ============
Figure                      fw_slice
=========================== ============
Setup, slow, extracted      +1.28 ns
Hold, fast                  +0.09 ns
Router violations           0
Wiring faults               0
Cell area (no fill)         486,566 um2
Insertion, slow             1.237 to 1.389 ns (flops)
Skew, slow, flops and SRAMs 0.239 ns
=========================== ============

Sign-off on the first routed slice (run ``slice-signoff-1``) is recorded
apart.
