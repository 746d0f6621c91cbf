Top: first routed layout
========================

The top went from its placement through the tree, routing, fill and
extraction to GDS with the slice of run ``slice-route-1`` as its block. Three
faults stood in the way, each found on a trial copy of the placement.

Reset port
----------

After the first tree the paths from ``rst_n`` missed their 7 ns bound by
3.69 ns. The port sat on the south edge, under routing channel, and the
synchroniser 1.1 mm inside, in the band. Slew repair had strung about 40
buffers along the wire, many of them ``sg13g2_buf_1`` with no load between
them, and the input delay counted from the tree's mean latency (2.29 ns).
The reset pin now sits on the east edge 10 um below the clock pin, where the
band's rows reach the edge, and the synchroniser's two flops are fixed in the
open row nearest it (37.8 um away). The reset's input delay counts from the
clock source, so the bound holds the wire alone. Recovery at the final
layout: +1.60 ns.

Block pin diodes
----------------

The first route put an ``sg13g2_antennanp`` beside each slice input and
beside each gate that a slice drives (936 cells). The spine has no rows, so
legalisation put them far from their pins, and global routing ended with
8,170 tracks of overflow. The slice's abstract, written from its routed
layout, already carries each pin's gate and diffusion areas, so the router
counts them, and the diodes are gone.

Hold at the SRAM inputs
-----------------------

Without the diodes the route still ended with 4,111 tracks of overflow, with
11.7% of the die over what detailed routing can fill. The placement alone
routed (first routes 59,493 tracks short, converging to none). Trials on the
same placement:

====================================== ================= ================
Tree stage                             First routes      Over 100%
====================================== ================= ================
Tree only, no repair                   61,220            2.7%
Tree and hold repair                   94,662            11.3%
Whole stage (run ``top-cts-1``)        95,015            11.7%
Delay cell at each pin, lead 0.1 ns    91,883            11.0%
Delay cell at each pin, lead 0.4 ns    67,163            5.5%
====================================== ================= ================

Every hold miss after the tree was at an SRAM input: 870 data, mask and
address pins at -0.26 to -0.28 ns at the fast corner (hold time 0.40 ns),
and -0.49 ns at the slow corner. Repair placed its delay cells beside the
drivers, and legalisation put 341 of them in the band's bottom rows and 328
in its top rows, so that each way's copy of a net crossed the macro rows on
its own. The stage now puts one kept ``sg13g2_dlygate4sd3_1`` 15 um under
each SRAM input that misses hold, and hangs the top's SRAM clock pins
0.35 ns ahead of the flops' mean. The lead takes about 0.17 ns off the hold
that the inputs need at the fast corner and gives the SRAM reads as much
more time. Repair's hold cells fell from 1,230 to 266.

Result
------

======================= ============ ============
Figure                  fw_slice     fw_top
======================= ============ ============
Setup, slow, extracted  +1.28 ns     +0.08 ns
Hold, fast              +0.09 ns     +0.08 ns
Hold, slow              (report)     +0.23 ns
Global route overflow   0            0
Router violations       0            0
Wiring faults           0            0
Cell area (no fill)     486,566 um2  736,695 um2
Cells (no fill)         23,891       42,413
======================= ============ ============

The tree at the top (slow): flops 2.017 to 2.148 ns, SRAM clock pins 1.535
to 2.034 ns, skew over both 0.613 ns, and at the fast corner a skew of
0.315 ns. These figures count the slice's mean insertion at its clock pin,
not each slice flop. The flat check of both levels is a script of its own.

The setup slack read -0.35 ns on global routes after repair, -0.97 ns on
the first extraction and +0.083 ns after twelve rounds of repair on
extracted wires. The top took 11 minutes from synthesis to GDS on eight
threads. Figures are from the flow's own extraction, not sign-off's.
