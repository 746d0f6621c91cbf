Top congestion: ways, queues and the reset held in their regions
=================================================================

We listed the nets that cross the row of the bucket macro in the placed top
of run ``top-place-8``, grouped by the register or unit that drives them
(through any buffers). 1,420 nets crossed it:

=================================================== ==========
Nets across the bucket row (y = 1,800 um)           Count
=================================================== ==========
Way registers and read words, way to band and back  459
Receive queues 0 and 1 (both entries)               365
Unnamed band logic                                  256
Reset and scan enable trees                         102
Other named registers and ports                     238
=================================================== ==========

Fencing each way's registers, with the unnamed logic that only they feed or
that only feeds them, in a channel sized for them did not help on the flat
netlist (first try below). Synthesis had merged the ways' forwarding and
victim selects with the band's hit select and with the neighbouring way, so
each way still had about 290 nets out and 660 in. The crossing rose to
2,362 nets and the overflow to 133,830.

Four changes went into this run:

- ``fw_way`` and ``fw_req_rx`` carry ``keep_hierarchy``, so synthesis
  builds them as units and only their ports leave them. The RTL is otherwise
  unchanged.
- The floorplan fences each way (its cells and the top-level logic that only
  it feeds, or that only feeds it) between its two read strips, and sizes
  the channel from that area at 62% with one spare row. The channel is now
  125.8 um instead of 90 um, and the band, which holds only what is left,
  is 542.5 um tall instead of 632.9 um.
- Before global placement, the scan enable and every net of the reset tree
  get one buffer in each fenced region for the loads in it, kept through
  repair. Before this the trees' leaves for the channels stood in the band,
  and 462 of their nets crossed the bucket row.
- Cells that placement and repair add join the fenced region that they
  stand in, or lie within 15 um of. A split tie cell moves to its pin first,
  since repair leaves it where the first one stood, about 350 of them in
  the band for the north macros alone. The read-register move now also
  takes the pair of inverters that synthesis put on each read net outside
  the way, and puts the state macros' registers 13.78 um past the macro edge,
  since at 11 um they fell short of the strip in the wider channel.

What crosses now is what the units' ports need: each queue's head, the key
to the ways, the victim bus and the ways' results.

=================================================== ==========
Nets across the bucket row (y = 1,729 um)           Count
=================================================== ==========
Receive queues 0 and 1 (heads)                      300
Way results and victim bus                          155
Key to the ways                                     132
Unnamed band logic                                  32
Reset and scan enable                               18
Other named registers and ports                     209
=================================================== ==========

::

  Layer     Resource  Demand  Usage   Total Congestion
  Metal2    459114    105145  22.90%  0
  Metal4    526346    172178  32.71%  0
  TopMetal1  89837     28039  31.21%  0
  Total    2395614    551290  23.01%  0
  [INFO GRT-9011] Tightest area (2001.6, 1656.0) (2030.4, 1684.8) um: 120% of
  what detailed routing can fill; 2.8% of the die is above 100%.

=============================== =============== ================ ===============
Figure                          top-place-8     ways fenced,     this run
                                                flat netlist
=============================== =============== ================ ===============
Setup WNS, TNS                  +0.25, 0 ns     +0.24, 0 ns      +0.17, 0 ns
Hold WNS (ideal clocks)         -0.42 ns        -0.45 ns         -0.48 ns
Cell area                       687,008 um2     not taken        691,874 um2
Starting utilisation            62.1%           not taken        60.4%
Nets across the bucket row      1,420           2,362            846
Global route wirelength         7.89 m          9.99 m           4.96 m
Global route usage              37.8%           48.3%            23.0%
Global route overflow           26,888          133,830          0
Worst gcell                     434% at         1,849% at        120% at
                                (1901, 1714)    (1627, 979)      (2002, 1656)
Die area above 100%             20.3%           27.4%            2.8%
=============================== =============== ================ ===============

The worst setup paths are the way reads at +0.17 ns (``u_way0_key`` into
``u_way0/key_word_q[25]``), and recovery is at +1.19 ns. ``check-floorplan``
and ``check-slack`` pass, the bench passed (``lock,design,bench``) and
``make equiv`` proved the placed netlist equal to the RTL. The slice was
placed again with the new scripts and its placement is identical
(+1.21 ns).

Other tries, not kept:

- With the flat netlist, the fenced channels also lost every buffer and
  tie cell that repair put in them, since these have no group and were
  legalised in the band (setup at -0.89 ns, then -1.82 to -3.12 ns when new
  buffers joined the group of their loads wherever they stood).
- New buffers over a macro joining the region of their loads within 220 um
  put the fanout tree of ``u_top_cfg.odd`` into the channels, and setup fell
  to -2.18 ns.
- Between the last two steps, one run gave no overflow at -0.03 ns, and the
  next, with the inverters moved, 4,864 with the tie cells still in the band.

The 2.8% of the die that the router's estimate puts above what detailed
routing can fill lies in the band's top rows under the bucket macro, where
its pins and read registers sit. Starting utilisation fell to 60.4%, since
the channels are rounded up to whole rows and the read strips are half
full. Not run: clock tree, hold repair, detailed routing.
