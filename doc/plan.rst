Abovyan-FW plan
===============

Abovyan-FW is the stateful packet firewall of the vehicle central gateway,
built as one block, ``fw_top``, on IHP SG13G2 at 130 MHz (7.69 ns). Four
identical hardened slices (``fw_slice``, instances ``u_slice0`` to
``u_slice3``) each screen the headers of one 10 Gb/s port group. A slice
parses a header, classifies it against its rule set and sends a request east
to the top. The top looks the flow up in a four-way cuckoo table of 2,048
entries with an eight-entry stash, follows its TCP state, polices it with one
of 512 token buckets and sends the verdict to the buffer manager. The block
holds 21 SRAM macros, three in each slice and nine at the top.

Ports, protocols, register maps and the outcome of every collision are fixed
in the interface note, and this note does not repeat them.

Slice
-----

A slice takes one header every 8 cycles at most. Its units, from west to
east:

================== ==========================================================
Unit               Work
================== ==========================================================
``fw_hdr_rx``      Registers at the west pins, beat counter, header credits
``fw_parser``      Ethernet, up to two VLAN tags and IPv4 into the normalised
                   key, ``req_swapped`` and the TCP flags, and recognition of
                   config frames
``fw_range``       Four fields against ``K`` boundaries each, held in
                   clock-gated flops, giving four interval indexes
``fw_rule``        Four reads of ``u_vec_lo`` and ``u_vec_hi``, AND of the
                   four 128-bit rows, priority encoder, action read from
                   ``u_act``
``fw_slice_cfg``   Sends every honoured config frame east as a config write
                   request, and applies the writes arriving on ``cfg_wr_*``
``fw_req_tx``      Request register at the east pins, request credits
================== ==========================================================

Config writes
~~~~~~~~~~~~~

Only slice 0 has ``cfg_allow`` tied high, so group 0's management port is
the only source of configuration. Every write that slice 0 honours goes to
the top, its own slice writes included. The top applies writes to its
registers and buckets and passes slice writes to the addressed slice on that
slice's east-edge input (``cfg_wr_valid``, ``cfg_wr_addr[11:0]``,
``cfg_wr_data[63:0]``), registered on both sides of the boundary. So group
0's management port configures all four slices (the interface note, section
Config frames).

This input is a change from the plan as first written, in which slice 0
wrote its own memories and slices 1 to 3 could never receive a rule set
(the design review, the case of rule sets for slices 1 to 3).

- A slice write leaves from the stage G register (R-1). The slice write
  registers in ``fw_top_cfg`` take the address, the data and a valid for
  each slice at R and drive one bus down the spine to all four slices. The
  slice's pin registers take the write at R+1, and the slice applies it
  only while its ``rst_n`` is high.
- Boundaries and slice registers are written at R+2. A vector or action
  row waits in a two-entry queue for the next cycle that the slice's header
  reads leave free. A header reads the vector macros in 4 of its 8 cycles,
  so a row is written by R+8 at the latest. Two writes can arrive in
  back-to-back slots, hence the two entries. A commit waits until the queue
  is empty.
- The config frame's verdict is sampled at R+8. A header whose first beat
  enters after that reads the vector macros ten or more edges later, so it
  always sees the write.

Top
---

======================== ====================================================
Unit                     Work
======================== ====================================================
``fw_req_rx``            A two-request FIFO for each slice, placed against
                         that slice in the spine, with credit return
``fw_arbiter``           Round robin over the slices, then relocation and
                         aging in free slots
``fw_hash``              Four 9-bit candidate rows from the 104-bit key
``fw_way`` (x4)          A way's key and state macros, capture registers at
                         their pins, key compare, age compare on its own
                         copies of the flow time and timeouts, write data
``fw_stash``             Eight entries in flops, searched on every lookup
``fw_flow_update``       Hit, insert and delete decisions, forwarding of way
                         rows, TCP state, last-seen time
``fw_police``            ``u_bucket``, refill multiply, cap, conform test and
                         debit
``fw_relocate``          Stash relocation chains
``fw_age``               Deletion of expired entries, aging sweep
``fw_init``              Clears all 2,048 valid bits and writes all 512
                         buckets as free, in 512 cycles after reset
``fw_top_cfg``           Top registers, flow and bucket time, bucket
                         writes, the slice write bus
``fw_verdict``           Output registers of the four verdict groups
======================== ====================================================

Pipeline
~~~~~~~~

The top starts one operation every two cycles: a lookup, a pass-through, a
config write, a relocation step or an aging sweep step. Every macro is read
on even edges and written on odd edges, so a single-port macro serves one
read and one write in each slot. R is the even edge at which the ways
sample their address, and each stage ends at the edge given.

===== ====== ===============================================================
Stage Ends   Work
===== ====== ===============================================================
G     R-1    Grant register
H     R      Hash, addresses to the eight way macros
M     R+1    Way read (about 6.5 ns at the slow corner), 512 bits captured
             in flops at the macro pins with no logic in between
C     R+2    Key compare in each way, stash search, way rows substituted
             from the two previous operations, hit, insert or delete,
             bucket index to ``u_bucket`` (the entry's on a hit, the
             action's on a miss)
D     R+3    TCP state and last-seen update with the previous operation's
             state forwarded, bucket row captured
P1    R+4    Bucket row substituted from the two previous operations,
             elapsed time, first half of the refill multiply
P2    R+5    Second half of the multiply, way words written from registers
             at R+5
P3    R+6    Token add, cap at the burst, conform test and debit with the
             previous operation's tokens forwarded, verdict
W     R+7    Bucket row written from registers (tokens and time by bit
             mask, the whole row for a config write)
===== ====== ===============================================================

An operation reads the ways at R and the bucket at R+2, before the two
operations ahead of it have written them at their R+5 and R+7. Forwarding is
therefore two deep for way rows and for whole bucket rows. Bucket rows are
matched on the index with the newest winning, and a config write's row
counts as its result.

Membership (insert, delete, relocation, aging) is decided only in stage C,
and contents (state, tokens) only in D and P3. The rate, burst and refill
time that P1 takes from an earlier operation are known when that operation
issues, and the tokens are needed only in P3. Every forwarded value is
thus in a register before the stage that uses it, and no combinational path
runs from one operation's result into the next one's. Back-to-back headers
of one flow use this forwarding, and the second header of a new flow finds
the entry that the first inserted.

An aging sweep step reads one row of all four ways and, in the same
operation, refreshes the bucket with that row number (refill and time, no
debit). Every miss whose verdict permits the frame is policed by its
action's bucket, whether or not a flow was inserted.

Flow time and timeouts
~~~~~~~~~~~~~~~~~~~~~~

Each way judges the age of its entries in stage C against its own copies of
the flow time and of the long and short timeouts, so the compare reads no
wire from the centre band. The registers in ``fw_top_cfg`` stay, and the
stash and the flow update, which sit beside them, read them as before. The
copies change at the same edges as those registers, so nothing changes at
the ports.

- ``fw_top_cfg`` decides a cycle ahead whether the flow time advances, from
  the tick count and the ``TICK`` value that the next edge will leave. The
  result is the flop ``flow_step``, which advances the band's flow time and
  reaches every way with no logic behind it. Each way counts its own flow
  time on it.
- A ``TIMEOUT`` write raises ``timeout_write`` in stage C, at the edge where
  the band's registers take it, and each way takes the data from its own
  stage C key. The signal is a short decode of stage C registers in the
  band and has the whole cycle to reach the ways.
- Assertions in ``fw_top`` require every way's copies to equal the band's
  registers in every cycle after reset. One in ``fw_top_cfg`` requires
  ``flow_step`` to be high exactly when the tick count has reached
  ``TICK``, which keeps the band's flow time as it was.

We count in step rather than register a copy of the flow time or move the
compare. A registered copy lags the band's by a cycle after every tick, and
the compare would need the step signal anyway to correct for that. Moving
the compare beside ``fw_top_cfg`` would bring three sources of every way
into the band, or take a stage of its own. Stages, latency and forwarding
stay as above. The copies cost 28 flops and a 10-bit incrementer in each
way, about 400 cells in all at synthesis (run record ``rtl-copies-1``).

Latency
~~~~~~~

Latency runs from the edge that samples a header's last beat at the west
pins to the edge at which the buffer manager can sample its verdict. The
specification allows 24 cycles without contention.

========== =======================================================
Edge       Event
========== =======================================================
0          Last beat registered in ``fw_hdr_rx``
1          5-tuple registered
2          Boundary comparisons registered
3          Interval indexes registered, first vector read
4 to 7     Vector rows captured and ANDed
8          Priority encoder drives the action read
9          Action captured
10         Slice request register
11         Request captured in ``fw_req_rx`` beside the slice
12         Written into the receive FIFO
13         Grant (G)
14 or 15   Way read edge R, by slot parity
R+6        Verdict registered in P3
R+7        Verdict output register, at most 22
R+8        Sampled by the buffer manager, at most 23
========== =======================================================

The request is captured in a plain register at the slice's east pins and
written into the FIFO a cycle later, so that the FIFO's write enables do not
follow the slice's output across the boundary. That costs one of the two
cycles of margin, and the bench's latency run measures 23 (run
``bench-mutants-1``).

Memories
--------

============ ======================= ============== ================ ==================
Level        Instances               Macro          Size (um)        Use
============ ======================= ============== ================ ==================
``fw_slice`` ``u_vec_lo``,           256x64         784.48 x 118.78  Rule vectors, bits
             ``u_vec_hi``                                            63:0 and 127:64
``fw_slice`` ``u_act``               256x16         236.80 x 118.78  Actions
``fw_top``   ``u_way0_key`` to       512x64         784.48 x 191.34  Connection table
             ``u_way3_key``,
             ``u_way0_state`` to
             ``u_way3_state``
``fw_top``   ``u_bucket``            512x64         784.48 x 191.34  Token buckets
============ ======================= ============== ================ ==================

The macros are the kit's RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_1P_256x16_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist, behind
the wrappers ``fw_sram_256x64``, ``fw_sram_256x16`` and ``fw_sram_512x64``,
which tie the BIST inputs off and ``A_DLY`` to 1. Clock gates stand behind
``fw_clock_gate`` (sg13g2_slgcp_1) and the reset synchroniser behind
``fw_reset_sync``.

Floorplan
---------

The die is a rectangle 1.2 times as tall as it is wide, at most 7 mm2. The
outline is fixed at RTL freeze from measured areas, as derived below.

- The slices are all in R0, so they share one pin order, with headers west
  and the top interface east. They stack down the west edge, 10 um inside
  it, with slice 0 north, 30 um plain channels between them and 20 um
  margins north and south.
- Inside a slice, the header logic lies along the west edge and the range
  unit, which holds most of the cells, fills the area west of and between
  the macros. ``u_vec_hi`` is flush with the east and north edges in R0,
  pins facing south, with ``u_act`` west of it. ``u_vec_lo`` is flush with
  the east and south edges in MX, pins facing north. The rule logic lies
  between them, and the request registers and the east pins on the edge
  between the two macros.
- West of the slices a column of rows, 10 um wide, holds a buffer beside
  every header pin, the credit ports included, and nothing else. Each
  slice's credit register drives its port through that buffer, 14 um from
  the slice's pin.
- The east strip, about 1,000 um wide, holds a 176 um vertical spine against
  the slices and the macro column east of it. The spine holds each slice's
  ``fw_req_rx``, the slice write registers and the buses that run north and
  south, because Metal1 to Metal4 are blocked over the macros.
- The macro column is unrotated. Each way's key macro (R0, pins down) faces
  its state macro (MX, pins up) across a channel, which holds the way's
  capture registers and compare. Ways 0 and 1 are north and ways 2 and 3
  south. The plan's 90 um channel held only about half of a way's cells, so
  the rest, and the wires to them, went to the centre band and across the
  macros. Each channel is now sized from its way's own cells at 62%
  (125.8 um, run record top-route-3), and ``fw_way`` and ``fw_req_rx`` are
  kept whole in synthesis so that each can be fenced as a unit.
- The centre band holds ``u_bucket``, the central pipeline, the stash, the
  verdict registers and the east verdict pins. The farthest way channel is
  about 1,180 um from the die centre.
- Buses to the ways are kept narrow. The key and rows are sent once, an
  insert takes its key from that copy, each way returns only hit, valid and
  state, and a victim's key for relocation returns on one shared bus. The
  flow time and timeouts reach the ways as two single wires.
- The top's cells go into regions sized for 62% from the first synthesis
  (the receive FIFOs in the spine, the way channels and the centre band).
  The rest of the strip is under placement blockage and stays routing
  channel. Without the regions the placer would spread the top's cells over
  about twice the area that they need at 62%, and lengthen the stage C and
  P paths.

Sizes and margins
-----------------

Outline
~~~~~~~

- Width W and height 1.2 W with 1.2 W\ :sup:`2` at most 7 mm2 give at most
  2,415 x 2,898 um.
- Slice stack. 2,898 um less two 20 um margins and three 30 um channels
  leaves 2,768 um, so each slice is 692 um tall.
- East strip. A 512x64 macro with 10 um halos is 805 um wide. With the
  180 um spine and a 15 um margin to the east pins the strip is 1,000 um.
- Slice width. 2,415 um less the 10 um west margin and the strip leaves
  1,405 um, so a slice is at most about 1,400 um wide. ``u_vec_hi`` and
  ``u_act`` need 1,062 um with halos along the north edge.
- Slice capacity. 1,400 x 692 um is 968,800 um2. The three macros with halos
  take about 259,000 um2, and at 62% the remaining 710,000 um2 hold about
  440,000 um2 of cells.
- Macro column. A way pair is 2 x 191.34 + 90 um plus halos, 493 um. Four
  pairs and the margins leave a centre band about 887 um tall, of which
  ``u_bucket`` takes 211 um. With the channels sized from the measured way
  cells (125.8 um) the band is 542.5 um tall.
- Top's area. The spine, way channels and centre band leave about 1.36 mm2
  open to cells. The top's estimated 24,000 cells fill about a third of it,
  so regions of about 0.7 mm2 at 62% are enough (estimate, to be redone from
  the first synthesis).

Utilisation is 62% in the slices and in the top's regions, measured over the
area open to cells at each level by the floorplan check.

Pins
~~~~

A slice's east edge has 238 pins: 147 request outputs, ``req_credit``, the
77 config write inputs, and clock, reset, test and strap pins. Between the
two vector macros 434 um of the edge is free, which gives a pitch of about
1.8 um. Before the config write input was added it was 2.7 um. We place
these pins on Metal3 and Metal5 alternately, so each layer carries a pin
every 3.6 um, about eight tracks. The west edge carries 81 pins per slice,
and the top's east edge 156 verdict pins in the centre band, both above
4 um pitch. The top's clock enters at the middle of its east edge and the
reset 10 um below it, where the band's rows reach the edge, so the reset
synchroniser stands 38 um from its pin. The scan and test pins are on the
south edge, under the spine.

From release 1.3 on the pins of both levels are frozen where release 1.2
has them, since the gateway's integration and the top's slice positions
rest on them. ``flow/pin_freeze.py`` writes one ``place_pin`` call per
signal pin from release 1.2's final layouts into ``flow/pins_fw_slice.tcl``
and ``flow/pins_fw_top.tcl``, which the floorplan sources. The pin plan
check and the slice abstract's comparison with release 1.2's show that
nothing moved.

Port budgets
~~~~~~~~~~~~

The header inputs have 3.46 ns of input delay and the verdict and credit
outputs 3.08 ns of output delay, from the mean clock arrival. With 230 ps of
uncertainty that leaves 7.69 - 3.46 - 0.23 = 4.0 ns from the west pins to
the first register, and 7.69 - 3.08 - 0.23 = 4.4 ns from the last register
to the east pins. Every port is registered next to its pin, so these paths
are a flop, a buffer and a short wire, well under 1 ns at the slow corner
(estimate), and most of the margin is left to cover the 0.7 ns of skew.

Partition budgets
~~~~~~~~~~~~~~~~~

The slice's west ports face the block's pins, with the top's port buffer
between. The header inputs take the block's 3.46 ns plus 0.34 ns. Once
every header port had a buffer, flat timing found the top's buffer, its wire
and its reference flop up to 0.24 ns over 3.46 ns (run ``flat-timing-4``),
against 2 to 47 ps without buffers (run ``flat-timing-1``). The credit
output takes the block's 3.08 ns plus 0.32 ns, the same allowance, for the
top's port buffer and its 14 um wire, so the slice keeps 4.06 ns for its
credit register and the wire to its west pin. In release 1.0 the credit
output had 4.6 ns, because the credit ran round the slice to a register in
the spine and back (3.44 ns in run ``flat-timing-4``). The scan ports take 55% of the 20 ns shift period,
because the top keeps 40% for its own scan ports and its wires to the
slices' scan pins cross the die (up to 9.6 ns flat against 8 ns, run
``flat-timing-1``).

The slice's east ports are registered on both sides of the boundary, and
the top's registers sit in the spine (each slice's ``fw_req_rx`` against
it, and one set of slice write registers for all four). The path across the
boundary is then alike in all four positions, and one set of slice budgets
holds everywhere.
We split the period evenly, with 3.85 ns of output delay on the request
outputs and 3.85 ns of input delay on ``req_credit`` and ``cfg_wr_*``. That
leaves each side 3.6 ns for a flop and a short wire after uncertainty.

SRAM read paths
~~~~~~~~~~~~~~~

The slow Liberty gives the 512x64 macro's data 6.42 to 6.66 ns after its
clock. With 5% derate and 230 ps of uncertainty, 7.69 - 1.05 x 6.66 - 0.23
leaves 0.47 ns, and after the capture flop's setup about 0.35 ns remains for
the wire (estimate). The data must go straight into a flop beside the pin,
and the macro's clock must not arrive after that flop's. The 256x64 macro
(5.2 ns) and the 256x16 (5.0 ns) leave room for the AND of vector rows and
a little decode.

IR drop
~~~~~~~

The static IR drop limit is 3% of the supply (36 mV) per rail. A slice's drop
adds to the top's, so each level gets 1.5%, 18 mV.

Choice of K
-----------

``K`` sets most of a slice's area, and may lie between 8 and 36. It is fixed
after the first synthesis by this rule:

- Take the ``K`` that comes nearest 27,000 cells per slice.
- Lower it, within 8 to 36, while the outline at 62% and aspect 1.2 would
  not fit in 7 mm2.

The boundaries take 96 flops for each step of ``K`` (two 32-bit and two
16-bit fields). They need no reset and use only Q, so after the scan swap
each is an sg13g2_sdfrbpq_1 at 63.50 um2 (from sg13g2_dfrbpq_1 at
48.99 um2), 6,096 um2 per step and 195,000 um2 at ``K`` = 32. Mapped to
sg13g2_dfrbp_1 (52.62 um2) they would become sg13g2_sdfrbp_1 (68.95 um2),
6,619 um2 per step, so the scan swap keeps the Q-only footprint. The
comparators and the index count come on top of the flops.

By estimate a slice at ``K`` = 32 held about 580,000 um2 of cells with
every flop at its scan size, against the 440,000 um2 that the outline
allows, which put ``K`` near 14. The first synthesis measured a much
smaller slice (run ``slice-synth-k``):

============================================== =============== ======================
Quantity                                       Estimate        Measured
============================================== =============== ======================
Cells per slice at ``K`` = 32                  27,000          19,000 to 19,900
Cell area per slice at ``K`` = 32, scan flops  580,000 um2     468,300 um2
Cell area per step of ``K``, scan flops        8,000 um2       8,700 um2
Cells per slice at the chosen ``K``            27,000          18,414
Cells at the top, slices excluded              24,000          no run record
Chosen ``K``                                   14              28
Die (W x H)                                    2,415 x 2,898   2,414.92 x 2,896.96
Slice outline (W x H)                          --              1,405.44 x 691.74
============================================== =============== ======================

No ``K`` within 8 to 36 reaches 27,000 cells, so the first rule gives 36.
The largest slice that the 7 mm2 die allows leaves 702,853 um2 open to
cells, which holds 435,800 um2 at 62%. With scan flops the slice measures
about 450,000 um2 at ``K`` = 30 and 432,900 um2 at 28. At 29 it would hold
about 441,600 um2, which was interpolated and not synthesized. So ``K`` = 28
is the largest that fits, at 61.6% starting utilisation.

The planned sizes are corrected to about 18,400 cells per slice and about
29,000 at the top. The top's first synthesis has no run record, so the
table gives no measured count for it. The top's count includes the per-way
copies of the key, row and write word that synthesis keeps (about 3,700
cells, an estimate), which the first estimate did not count. The cell
counts come from the flow's synthesis at the slow corner with every RTL
register kept, macros included, before scan, clock tree and repair.

Clocks and modes
----------------

=========== ======= ================= =============================================
Mode        Clock   Period            Use
=========== ======= ================= =============================================
``func``    ``clk`` 7.69 ns (130 MHz) Functional, ``scan_en`` and ``test_mode`` low
``shift``   ``clk`` 20 ns (50 MHz)    Scan shift, ``scan_en`` and ``test_mode`` high
``capture`` ``clk`` 7.69 ns (130 MHz) At-speed capture (release 1.4), ``scan_en``
                                      low, ``test_mode`` high
=========== ======= ================= =============================================

Uncertainty is 230 ps for setup and 50 ps for hold in every mode. Setup and
hold are checked at the slow corner (1.08 V, 125 C), and hold also at the
fast corner (1.32 V, -40 C), with 5% OCV. There are no asynchronous
clocks, and ``rst_n`` is the only asynchronous input; in ``capture`` it is
timed as a clocked input (section Test mode).

Clock tree
~~~~~~~~~~

- ``clk`` enters at the east centre. A trunk runs west through the centre
  band to the spine, then north and south along it, with taps at each
  slice's clock pin (the middle of its east edge) at matched latency.
- Insertion is at most 5.1 ns and skew at most 0.7 ns at every flop and
  macro clock pin, measured flat across both levels by our own script. The
  estimate is about 3.5 ns of insertion.
- Every SRAM clock pin has a tap of its own: a clock buffer placed beside
  the pin, with at most 100 um of wire to it, fed from the level of the
  register tree that clocks the macro ahead of the flops' mean arrival by
  its lead, 0.35 ns at the top and 0.1 ns in the slice. The 512x64 read
  leaves about 0.35 ns (section SRAM read paths), and the lead moves that
  time from the address and write paths, which start at ungated flops of
  stage H or C with more room, to the read. Every macro input path is timed
  with the lead at the slow corner, at both levels and flat, and hold at
  the macro pins at the fast corner.
- The taps and the macros' capture flops stand on the ungated tree, since
  the SRAMs' timing models know no gated clock and each macro's own enables
  decide whether it works in a cycle. The capture flops load every read
  and are never gated, so a read's launch and capture share the tree down
  to the tap.
- Gated and ungated branches are balanced together to the same skew
  target, the clock gates included. The slices' clock pins stay on the
  ungated trunk.

Clock gating
~~~~~~~~~~~~

Most registers hold their value in most cycles. A slice takes one header
in eight cycles, and the top starts one operation every two cycles and
writes most of its state only on a hit, an insert or a config write. In
release 1.2 the flops took 37.1 mW of the top's own 95.4 mW and 11.6 mW of
each slice's 22.0 mW at the typical corner, most of it in their clock pins,
and 4,775 of the top's 6,390 flops and 1,592 of each slice's 4,850 load on
an enable (the power breakdown, run ``power-1-2``). Registers with a load
enable are therefore clocked through ``fw_clock_gate`` at both levels, one
gate for each enable, so that a group's flops and the tree behind its gate
see no edge while the enable is low.

- A gate is a latch-based gate with a test enable (sg13g2_slgcp_1). Its
  enable is sampled while the clock is low, so it must settle before the
  gate's clock rises. The gate's clock pin sits earlier in the tree than
  the flops behind it, by the depth of the tree behind the gate, and the
  enable has that much less time than the registers' data. Synthesis and
  placement time the gates with an ideal clock, so the enables get a
  setup margin of 0.5 ns there, the depth of a two-level tree behind a
  gate. The clock-gating checks come from the cell's Liberty: setup at the
  slow corner, hold at both corners, in both modes, with 5% OCV.
- An enable is gated only where it has that room. In the top's two-cycle
  loop, enables that come from the way results late in stage C, or from the
  hit and the state update in stage D, can be the worst path once gated.
  Those keep their multiplexer, or the register is gated on an earlier
  condition that covers every write, and the late term then stays as the
  register's hold multiplexer behind the gate.
- Registers loaded from a port at either level, such as the slice's header
  and config capture registers and the top's request capture registers,
  are never gated, so the port budgets keep a flop, a buffer and a short
  wire on each side. An enable may come from such a register one cycle
  later.
- The top's registers take the synchronised reset on their clear pins,
  which needs no clock, but every top gate is also open while that reset
  is asserted, for the simulators' sake (see the top's table below). The
  slices take their reset as synchronous. A slice
  gate whose registers all have a reset is also open while the slice's
  reset is asserted, so every register behind it is cleared as before. A
  gate whose registers have no reset (the boundaries, the header beats)
  follows its functional enable alone, which reset holds low, so those
  registers keep their value through reset as in release 1.2. The slice's
  reset is a register output of the top, released at a clock edge, and
  its assertion can reach a gate between edges. The latch samples it only
  while the clock is low, and every register behind a reset-opened gate is
  cleared again at the following edges, so a short pulse at the assertion
  changes nothing that reset does not clear.
- In shift mode every gate is open through ``scan_en`` on its test enable,
  so each chain shifts through gated flops as through the others. In
  capture mode the functional enable decides.
- SRAM clock pins, the macros' capture flops and the synchronisers' flops
  are never gated.
- A gate drives its group within one fenced unit. A group of more than
  eight flops gets a tree behind its gate, and groups under four bits stay
  on their multiplexer, where a gate saves less than its own power.
- Gated registers stay the registers of the RTL, so the equivalence jobs
  pair them and prove each gate as the register's enable. A gated group
  that a later ECO must widen takes a spare flop on the ungated tree with a
  spare ``mux2`` as its hold, since spare flops are not gated.

The slice's gated groups, beside the boundaries of ``fw_range``:

================== ================================ ===== ========================== =====
Unit               Registers                        Flops Enable                     Reset
================== ================================ ===== ========================== =====
``fw_hdr_rx``      ``beat1_tail``                   32    beat 1 accepted            no
``fw_hdr_rx``      ``beats[2]`` to ``beats[6]``,    320   beat i accepted            no
                   one gate each
``fw_hdr_rx``      ``frame_len``, ``frame_port``    14    first beat accepted        no
``fw_parser``      key and request fields           156   ``header_done``            no
``fw_rule``        ``rule_q``, ``any_q``            8     ``stage[7]``               no
``fw_slice_cfg``   write queue entry 0              74    write taken or push into   no
                                                          entry 0
``fw_slice_cfg``   write queue entry 1              74    push into entry 1          no
``fw_slice_cfg``   ``default_action``               16    default write              yes
``fw_req_tx``      header half of each queue slot,  610   enqueue into the slot      no
                   five gates
``fw_req_tx``      result half of each queue slot,  120   result into the slot       no
                   five gates
``fw_req_tx``      request registers                146   ``send``                   no
================== ================================ ===== ========================== =====

That is 23 gates over 1,570 flops. The capture registers at the header and
config inputs, ``vector`` and ``action_q`` at the macros' read pins, and the
small control groups (beat counter, queue pointers, commit flags, 22 flops)
stay on the free clock.

The top has 82 gates with 4,768 flops behind them. Every top gate is also
open while the synchronised reset is asserted. The clear needs no clock on
silicon, but a simulator that starts its flops at random can hold the reset
low from the first instant with no falling edge, and then clears a gated
register only at an edge of its gate.

================= ============================== ====== ============================
Unit              Registers                      Flops  Enable
================= ============================== ====== ============================
``fw_top``        ``newer_key``                  104    ``odd``
``u_arbiter``     stage G register               164    ``odd``
``u_wayN``        stage C inputs, newer write    259    ``odd``
``u_wayN``        ``flow_time``                  10     ``flow_step``
``u_wayN``        ``timeout_long``, ``_short``   18     ``timeout_write``
``u_req_rxN``     ``entry``, 8 gates of 36       288    ``write_copy`` (registered)
``u_stash``       key, bucket, initiator, per    114    fill condition without the
                  slot                                  relocation checks
``u_stash``       state, last seen, per slot     13     the same, or the touch
``u_flow_update`` stage C inputs                 190    ``odd``
``u_flow_update`` stage D inputs                 72     not ``odd``
``u_police``      stages P1 and P3               218    ``odd``
``u_police``      stages D, P2 and W             228    not ``odd``
``u_top_cfg``     ``tick``, timeouts, each       24, 18 decoded write
                  group's admission registers    25
``u_top_cfg``     ``flow_time``, ``bucket_time`` 10, 14 ``flow_step``, count at 127
``u_top_cfg``     ``slice_wr_addr``, ``_data``   76     ``slice_write``
``u_verdict``     ``s3``, ``s5``                 64     ``odd``
``u_verdict``     each group's outputs           38     ``load``
``u_age``,        ``sweep_row``, ``row``         9, 9   ``sweep_issue``, ``busy``
``u_init``
================= ============================== ====== ============================

The request capture registers (``incoming``, ``write_copy``), the macros'
capture flops (``key_word_q``, ``state_word_q``, ``read_q``), the older
write registers, which load on every edge, and the synchroniser stay on
the ungated tree.

Reset
-----

- ``rst_n`` is synchronised in ``fw_reset_sync``, which asserts at once and
  releases two edges after ``rst_n`` rises. In test mode the pin drives the
  reset directly.
- The top's registers take the synchronised reset. ``fw_init`` then runs
  for 512 cycles, clearing one row of every way and writing one bucket as
  free in each cycle.
- The slices are held in reset until the initialisation has finished, and
  take their reset as synchronous. That reset changes only at a clock edge:
  two flops without a reset (``slice_rst_q``) sample ``fw_init``'s done
  flag, gated with the synchroniser's last stage, so the slices' reset
  falls at the second edge after the top's and rises two edges after the
  initialisation ends. The top's registers that the slices sample (the
  slice write registers in ``fw_top_cfg`` and each receive queue's
  ``req_credit``) have no reset, so that they too change only at an edge.
- Those slice write registers can sample the write decode while the top's
  clear spreads through the reset tree, so for up to two edges after
  ``rst_n`` falls they can hold part of a write. The gate takes the reset
  to the first ``slice_rst_q`` flop ahead of the tree, so every edge that
  samples a partly cleared decode also samples the reset. The slice takes a
  write from its pin registers only while its own reset is high, so such a
  write reaches neither the boundaries nor the rule memories, which reset
  keeps. Each header credit passes a kit
  AND gate beside its port, enabled by a register (``credit_enable``) that
  the synchronised reset clears at once and that follows the done flag,
  so the credit pins drop as soon as ``rst_n`` falls. Each slice then
  returns two credits to its group.
- In the two edges between the top's reset and the slices', a slice runs
  on: the top's receive queues, in reset, drop its requests, and a result
  may wait in its request store, which its reset then clears. The request
  store's proof (coverage exclusion in both sign-off configurations) holds
  after a reset of at least four cycles and while both are out of
  reset.
- The synchronised reset reaches the top's flops through a planned tree.
  Synthesis' buffers on it are removed after the first global placement,
  and each region's feed buffer and every net with more than eight loads
  gets a tree balanced by load count. Each buffer stands at the member
  nearest the middle of its part, so none is legalised far from its loads,
  and a buf_16 drives each net's branches. At the slow corner release 1.0's
  reset reached its last flop 5.41 ns after the synchroniser's clock,
  through strings of up to 35 buffers, with 1.70 ns of recovery slack. The
  tree reaches its last flop in 4.00 ns, with 3.04 ns of recovery slack
  (run ``release-1-1``).
- The minimum assertion, what reset clears and the rule of integration for
  the MAC and buffer manager are in the interface note, section Resets.

Scan
----

- Full scan with clock gating, shifted at 50 MHz. Flops are swapped for
  scan flops after the floorplan, and the chains are stitched by location
  after the first global placement.
- Each slice has four chains and the top has four, 20 at the block's ports.
  Chains 0 to 3 are the top's, and slice ``s`` has chains ``4s+4`` to
  ``4s+7``.
- Every register behind ``fw_clock_gate`` (section Clock gating) has the
  gate's test enable driven by ``scan_en``, so it shifts like every other
  flop.
- ``scan_en`` reaches every flop, so it gets a buffer tree of its own.

Test mode
---------

Release 1.4 adds an at-speed capture mode and keeps the macros idle while
the chains shift. This section is the design of test mode at both levels;
the RTL follows it.

Modes
~~~~~

=========== =========== ============= ==========================================
Mode        ``scan_en`` ``test_mode`` Clock and use
=========== =========== ============= ==========================================
``func``    0           0             7.69 ns; the gateway's own operation
``shift``   1           1             20 ns; the chains load and unload
``capture`` 0           1             7.69 ns; a launch and a capture pulse
=========== =========== ============= ==========================================

``scan_en`` and ``test_mode`` are the top's ports and reach each slice on
its own ports. Every mode holds them constant, by case analysis in its
SDC. Their changes between modes are timed as data at the shift period
(below).

The tester's sequence
~~~~~~~~~~~~~~~~~~~~~

The budgets of the test ports, like every port's, count from the mean clock
arrival at the registers, which the slow corner puts 2.2 to 2.4 ns and the
fast corner about 0.9 ns after the ``clk`` pin. One pattern:

1. ``test_mode`` rises with ``clk`` low, at least one shift period before
   the first shift edge, and stays high for the whole scan test.
2. ``scan_en`` rises from 0 to 8 ns (40% of the shift period) after the
   mean clock arrival of a rising edge, the shift mode's input budget, and
   the next rising edge comes a whole shift period, 20 ns, after that edge.
3. The chains shift at 20 ns, 1,598 edges for a full load, with ``rst_n``
   high.
4. After the last shift edge ``scan_en`` falls within the same window. The
   launch pulse comes at least 20 ns after the last shift edge, and the
   capture pulse 7.69 ns after the launch pulse.
5. ``scan_en`` rises again within the window after the capture edge, and
   the first shift edge of the unload comes at least 20 ns after the
   capture edge.

A pattern that tests the reset asserts ``rst_n`` only in the gap after the
last shift edge, at least 20 ns before the launch pulse, and releases it
from 0.5 to 1.5 ns after the mean clock arrival of the launch or the
capture pulse. A clear takes up to 12.1 ns to settle through the logic at
the slow corner (run ``capture-1``), longer than the period, so no
assertion falls in an at-speed cycle.

Every change of ``scan_en`` therefore falls in a window that the shift
mode's budget and period time, and ``make scan-enable-timing`` times it as
data, flat, to every gate's test enable, every scan flop's enable and every
macro's enable, at the shift period. The capture mode times only the path
from the launch edge to the capture edge, with ``scan_en`` at 0.

Macros idle while shifting
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the 21 macros read and wrote at random while the chains
shifted, since their enables come from scan flops (design review, row 39).

- Each SRAM wrapper takes ``scan_en`` and drives the macro's ``A_MEN``
  with ``(read | write) & !scan_en``. The kit's model and Liberty act on
  ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN`` and ``A_BM`` only while
  ``A_MEN`` is 1, so these stay as they are.
- The test port stays tied off: ``A_BIST_EN``, ``A_BIST_MEN``,
  ``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_CLK`` at 0. The test port is
  not used, for two reasons read in the kit's views. The model selects the
  macro's whole interface, its clock included, by ``A_BIST_EN``
  (``CLK_MUX = A_BIST_EN ? A_BIST_CLK : A_CLK``), so a fall of
  ``A_BIST_EN`` while ``A_CLK`` is high makes a rising edge on the
  macro's internal clock and clocks it once. The Liberty gives
  ``A_BIST_EN`` no timing arc, so no mode would time that change.
- ``A_MEN`` has setup and hold arcs against ``A_CLK`` in the Liberty. In
  ``func`` and ``capture`` (``scan_en`` 0) the added gate is timed as part
  of the enable's path. In ``shift`` the case analysis holds ``A_MEN`` at
  0. A change of ``scan_en`` reaches ``A_MEN`` within the window of the
  tester's sequence, and ``make scan-enable-timing`` times it against the
  macro's clock at the shift period, at the slow and fast corners. A
  change while ``clk`` is high is harmless: the macro samples ``A_MEN``
  only at the rising edge.
- While shifting, a macro's output holds the data of its last access
  before the shift. No flop takes it, since ``scan_en`` selects every
  flop's scan input.
- An assertion bound to every macro of both final netlists fails the
  gate-level shift simulation at any rising ``A_CLK`` with ``scan_en`` 1
  and ``A_MEN`` or ``A_BIST_EN`` 1.
- The simulations run without delays, and the kit's model checks
  ``A_MEN`` only at an edge where it is 1, so a late fall or an early rise
  of ``A_MEN`` next to an edge would pass in simulation. Static timing is
  the only cover for these pins: ``make scan-enable-timing`` requires all
  21 enables among the ends of ``scan_en``.

The macros in capture
~~~~~~~~~~~~~~~~~~~~~

At the launch pulse each macro runs with the enables, address and data
that the chains loaded, so it may read, or write a random word at a random
address. At the capture pulse a flop that takes a macro's output gets the
data of the launch pulse's read, or, where the macro was not read, the
output of its last read before the pattern.

- On the tester the contents are unknown after power-up and after any
  earlier pattern, so a pattern must treat every macro output as unknown
  at the capture edge (the pattern generator's model of the macros is a
  black box, its outputs X), unless the same pattern wrote the word.
  The contents are lost after a scan test: the gateway resets the block,
  and the initialisation writes every table row again.
- In simulation the bench presets every macro's array and output register
  to the same random values in the netlist under test and in the
  reference, so every captured bit is compared, those behind the macros
  included, and the bench counts the patterns in which a macro was read at
  the launch pulse.

The capture reference is the netlist that synthesis writes before scan
insertion, with the same state deposited into its registers by name and
the same two pulses applied, with no chain involved. Its registers carry
the same names as the final netlist's. The final netlist's spare flops
have their data tied low and are expected to capture 0. The macros are
preset while the chains shift, since every edge with ``scan_en`` at 0 runs
them. After a metal-only ECO that uses a spare flop the reference no
longer holds the design, and must be taken from the changed netlist.

Reset in capture
~~~~~~~~~~~~~~~~

With ``test_mode`` high, ``fw_reset_sync``'s bypass drives the top's reset
tree from the ``rst_n`` pin: the clear pins of the top's flops, the gates'
enable terms and ``u_init``'s ``done`` flop, which two flops sample to
drive the slices' ``rst_n``. The slices take that reset as a synchronous
one in every mode, and hold their header credit's clear off while
``test_mode`` is high.

- In ``capture`` ``rst_n`` is a clocked input: the tester changes it only
  from 0.5 to 1.5 ns after the mean clock arrival, given as
  ``set_input_delay -max`` and ``-min`` on ``rst_n``, so that recovery and
  removal are both timed at both corners, from the pin through the bypass
  and the reset tree. The synchroniser's own flops, still cleared by the
  pin, set the window's start, and the gates' enable terms its end (run
  ``capture-1``). The slice's ``rst_n`` keeps its ``func`` budget in
  ``capture``.
- In ``func`` and ``shift`` ``rst_n`` keeps its release 1.3 constraint, a
  bound on the pin's wire with the synchroniser taking the crossing. In
  ``shift`` the tester holds ``rst_n`` high, or the chains clear.

What the capture SDC leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``capture`` SDC is the ``func`` SDC with ``test_mode`` at 1 and
``rst_n`` clocked. It sets no false or multicycle path. The ports keep the
budgets of ``func``, and the scan ports theirs at the mode's period.

Equivalence
~~~~~~~~~~~

The equivalence jobs hold ``scan_en`` and ``test_mode`` at 0, where the
macros' new gate passes the functional enable and the bypass selects the
synchroniser. They prove the functional mode only.

Power in test
~~~~~~~~~~~~~

Shift at 50 MHz with random chain data toggles about half the flops at
each edge with every gate open (``scan_en`` on each test enable) and the
macros idle. At-speed capture with a random state is the block's worst
case for activity: gates open at random, and macros may read and write.
Reset opens every top gate, and the initialisation that follows writes
every way and bucket row. The static drop of the three cases, each with
activity from a gate-level simulation of the final netlists, is held to
the bars of ``func``.

Spare cells
-----------

Spare gates allow a late logic fix in the metal layers alone. They stand
in groups of twelve, chosen for the fixes that are likely in this logic,
which is mostly compares, muxes and enables of registers:

=================== ===== ==================================================
Cell                Count Typical use
=================== ===== ==================================================
``inv_2``           2     Polarity of an enable or select
``nand2_2``         2     Added term of a condition
``nor2_2``          2     Added term of a condition
``a21oi_2``         1     Gating a condition with an override
``o21ai_1``         1     Gating a condition with an override
``mux2_2``          1     A new source for a register or a field
``xor2_1``          1     A compare bit, an inverted bit
``buf_4``           1     Driving a rerouted net
``sdfrbpq_1``       1     A register, clocked and on a scan chain
=================== ===== ==================================================

Each group also has a tie-low cell for the gates' inputs and a tie-high for
the flop's reset. The gates and ties are kept through repair. The flop is
left free, so that the tree clocks it and the stitch puts it on a chain. A
register that an ECO adds is then balanced and scan-tested with no change
to the tree or the chains, at the cost of 21 clocked flops in each slice
and 49 at the top. Spares are
named ``spare_REGION_NN_KIND_K`` and the final reports list them by
region.

Every region where logic stands gets groups: the slice's core, each way
channel, each queue box and the centre band. A region's groups sit on a
grid whose pitch starts at 200 um and shrinks until the region holds 1.1%
of its cells at placement. Repair then adds cells, so the floorplan check
asks for 1% of each region's cells after repair. A grid cell is at most the
pitch on each side, so a point in it lies within the pitch, Manhattan, of
the grid point. The flop stands up to 12 um from its group's point and
legalisation moves it a few more, so every register lies within 225 um of a
spare flop.

An ECO holds every other net's wires, so a spare output under another net's
Metal2 wire cannot be reached. From the first global route to the final
stage, each free spare output carries a Metal2 obstruction over its own
shapes and the spares stay in place; the final layout holds no
obstruction. Every free spare output is then reachable (``make
spare-access``, run ``spare-access-1``).

=============== ====== ======== =========== ============ =================
Region          Groups Pitch    Spare cells Share        Farthest register
=============== ====== ======== =========== ============ =================
Slice core      21     190 um   252         1.04%        197 um
Way channel     4 each 200 um   48 each     1.7%
Queue box       3 each 200 um   36 each     2.2%
Centre band     21     155 um   252         1.2%
Top, all        49              588         1.3%         207 um
=============== ====== ======== =========== ============ =================

The figures are from run ``release-1-1``. The channels and queue boxes
hold more than 1% because the pitch, not the share, decides there.

Power grid
----------

- Slice. Metal1 rails and a grid on Metal5 and TopMetal1, with Metal5
  straps across the SRAMs' Metal4 supply pins. Signals route on Metal1 to
  Metal5.
- Top. Horizontal TopMetal2 straps run over the whole die, are fed where
  they meet the outline and land on the slices' TopMetal1 straps. The
  Metal1 rails also run horizontally, so vertical TopMetal1 straps over the
  top's own rows (spine, way channels, centre band) join the rails to
  TopMetal2. Signals route up to TopMetal1.
- The top's macros get Metal5 straps across their Metal4 supply pins,
  joined to TopMetal1 in the macros' halos, so most TopMetal1 tracks over
  the column stay free for the vertical buses.

Verification
------------

The specification (this plan and the interface note) and a reference model
come before the RTL. The top-level testbench is written from the
specification, independently of the RTL, and checks every verdict against
the model. The slices are tested where they stand, by the top's testbench.

=================== =========================================================
Run                 Drives and checks
=================== =========================================================
``+test=workload``  All four slices at one header every 8 cycles, with flow
                    churn of ten times the table size. Prints
                    ``FIGURE cycles_per_lookup`` (steady state, at most 2.0)
                    and gives the activity for power
``+test=latency``   Single headers without contention. Prints
                    ``FIGURE verdict_latency_cycles``, the largest seen, at
                    most 24
``+test=reset``     Resets in mid-traffic at the minimum length, with credits
                    unspent and headers in flight, and a header in the first
                    cycle allowed after
``+test=init``      One header on every slice in the first slot after the
                    credits, with no configuration. Every ``vrd*`` bit is
                    known and exceed is 0
``+test=config``    Multi-frame rule changes under traffic, rule sets written
                    to slices 1 to 3 through group 0, config frames refused
                    on groups 1 to 3
``+test=tcp``       Handshake, data, FIN from each side and RST across two
                    slices, entry deletion and reuse, a bare ACK that misses
``+test=bucket``    A config write then lookups on that bucket in the next two
                    slots, one bucket from slices 0 and 2 in alternate slots,
                    all four slices on one bucket
``+test=flood``     SYN flood with random source ports. A legitimate flow is
                    tracked, the flood ages out, and refused headers still
                    drain the bucket
``+test=reply``     Replies on another slice while a third floods the
                    catch-all rule. They debit the flow's bucket and never
                    exceed
``+test=aging``     Table and stash filled, idle past the timeout, then new
                    flows at 10% load, each tracked within one sweep, and an
                    idle bucket across its time wrap
``+test=stash``     Rows filled on purpose with keys from the hash's null
                    space, stash overflow, lookups of every key one bit away
                    from a live flow's, relocation chains, a failed chain
                    held until a delete
=================== =========================================================

The table protocol is model-checked in Murphi before the top's RTL is
written, at two ways of two rows, a stash of one, three keys and two
buckets. One model works at the level of operations (lookup, insert,
relocate, age, bucket config write), and an operation that a state does not
expect is an error. The other follows the pipeline from stage C to W cycle
by cycle, with only the forwarding stated above. They check that a key is
never in two places, that a tracked flow is never lost, that flow state and
bucket rows follow their operations in order, that relocation ends and that
aging makes progress. ``make model`` runs them outside CI, and each
counterexample becomes a case in one of the runs above.

Our own scripts cover what the sign-off command does not:

- a scan shift simulation through all 20 chains
- a short four-state simulation in which no control output is unknown
  after reset
- flat timing of both levels with extracted parasitics, including clock
  insertion and skew at every flop and macro clock pin
- the floorplan check in CI (utilisation, keep-outs, pin sides, macro
  orientation, chains, routing layers)

CI runs the sign-off command's lock, design and bench checks, the flow at
full size through detailed routing at every level with an equivalence check
of its last netlist, ``signoff run --early`` on every level, and the
floorplan check.

RTL freeze
----------

The RTL is frozen at commit ``8d7e3b0`` ("RTL assertions: disabled while the
unit's reset is low"), the last change to ``rtl/`` before the freeze. From
here on an RTL change needs a reason from a report, a review or a failing
test, and CI runs coverage as well.

Commit ``e4feb6b`` was the first change since, and gives each way its own
copies of the flow time and timeouts (section Flow time and timeouts). Its
reason is the report of sign-off run ``top-signoff-3``, which missed setup
at the slow corner by 0.905 ns. The worst paths started at
``u_top_cfg.timeout_short``, ``timeout_long`` and ``flow_time`` in the centre
band, ran out to the age compare in the way channels and came back to
``u_bucket``'s address and ``u_flow_update``, and the wire to way 0 and back
took about 2 ns of them. Stages, latency and forwarding are unchanged, and
so is everything at the ports (run record ``rtl-copies-1``).

Release 1.1 changes the RTL for the reasons below, with the figures before
and after in run record ``rtl-1-1``.

- The header credit leaves from the slice. The top's credit register stood
  in the spine, and the credit ran from the slice's west pin round the
  slice to it and back to the port row, up to 3.44 ns of wire (run
  ``flat-timing-4``). Each ``hdrG_credit`` is now driven by its slice's own
  credit register. The slice's ``rst_n`` clears that register
  asynchronously, because the credit must drop as soon as the block's
  ``rst_n`` falls, and ``fw_init``'s done flag, which drives it, falls at
  once with the synchronised reset. ``test_mode`` holds the clear off,
  since in scan shift that flag is a scan flop. The first credit reaches
  the pins one cycle earlier than before, 515 cycles after ``rst_n`` rises
  (bench run ``reset_edges`` in run ``rtl-1-1``).
- Only register bits that something reads are stored. Synthesis removed 30
  register bits of the top that nothing reads, and the top's paired
  equivalence job then ended without an answer, because those bits of the
  reference had no partner (tools notes, section Equivalence). They were
  bits 15:14 of the action in the four request queues, in
  ``u_arbiter.g_action`` and in ``u_flow_update.c_action``, and bit 62 of
  ``u_police.p1_config`` and ``u_police.read_q``. The top now carries 14
  action bits from each slice's ``req_action``, whose port keeps its 16
  bits, so the slice's pins and views stay as they are. The bucket rows'
  reserved bit 62 is no longer kept, and the free bit has a register of
  its own in both places. In the slice, ``u_hdr_rx`` keeps only bytes 12 to
  15 of beat 1, since the parser reads nothing before byte 12. Reserved
  fields stay reserved and are written as 0.

The outline at the freeze follows from the measured cell areas at 62%
starting utilisation (run ``measure-1``, cells after the scan swap, before
placement adds buffers):

====================== ===================== ================= =============== ========================
Level                  Cells at the start    Open to cells     Utilisation     Run
====================== ===================== ================= =============== ========================
``fw_slice``           432,957 um2           702,853 um2       61.6%           ``measure-1``
``fw_slice``, gated    403,911 um2           651,545 um2       62.0%           ``slice-floorplan-13``
``fw_top`` (regions)   641,329 um2           1,061,152 um2     60.4%           ``measure-1``
====================== ===================== ================= =============== ========================

- Slice. At 62% the slice's cells need 698,300 um2 open to cells. With its
  three macros and their 10 um halos this gives 1,405.44 x 691.74 um
  (972,199 um2), 0.7% more open area than 62% asks, which is the rounding of
  the height to the stack below.
- Die height. Four slices of 691.74 um, two 20 um margins and three 30 um
  channels: 4 x 691.74 + 2 x 20 + 3 x 30 = 2,896.96 um.
- Die width. The 10 um west margin, the slice (1,405.44 um), the 180 um
  spine, the 512x64 macro (784.48 um) with its two 10 um halos and a 15 um
  margin to the east pins: 2,414.92 um. The port rows later took 4 um of
  the spine into the west margin (14 um), and the outline stayed.
- Die area and aspect: 6,995,927 um2 (within 7 mm2) and 1.1996.
- Top. The way channels are sized from each way's measured cells at 62%
  with one spare row, the receive queue boxes from each queue's cells, and
  the centre band from the rest, so the top's regions open 1,061,152 um2 to
  641,329 um2 of cells.

Release 1.0
-----------

Release 1.0 is the design of commit ``a5e5eac``. ``make signoff`` from a
clean checkout of that commit gave ``SIGNOFF PASS`` for ``fw_slice`` and
``fw_top`` and passed every check of the project's own, and ``signoff run
--release`` passed at both levels on the same build (run ``release-1``).
Setup slack at the slow corner was +1.278 ns for the slice and +0.178 ns
for the top, and hold slack at the fast corner +0.065 ns and +0.071 ns.

Release 1.1
-----------

Release 1.1 adds spare cells, keeps the header credit at the west edge,
stores only the register bits that are read, builds the reset as a planned
tree, drives the channel crossings from kept buffers and times routed
layouts on sign-off's own parasitics. The README lists each change with its
reason and figures. Release 1.1 is the design of commit ``53cae6e``.
``make signoff`` from a clean checkout of that commit gave ``SIGNOFF PASS``
for ``fw_slice`` and ``fw_top`` and passed every check of the project's
own, and ``signoff run --release`` passed at both levels on the same build
(run ``release-1-1-final``). Setup slack at the slow corner is
+1.143 ns for the slice and +0.191 ns for the top, and hold slack at the
fast corner +0.062 ns and +0.061 ns.

Release 1.2
-----------

Release 1.2 changes two behaviours, as the interface note sets out. A TCP
flow in ``SYN_RCVD`` takes the short timeout, so that SYNs which the
responder answers and the initiator never completes free their entries
after the short timeout and cannot fill the table and the stash at the
admission rate. A config frame is honoured only when it carries no VLAN tag
(``L`` = 14), since a tagged frame can reach port 7 from a VLAN other than
the management one.

The change is made in the metal layers of the release 1.1 layouts, with the
spare cells, as a late fix to a hardened block is made. The RTL, model and
testbench changes are the patches in ``eco/``, which ``make eco-src``
applies to a copy of the frozen sources, so ``make`` still builds the
release 1.1 layouts byte for byte. The edits are found in the release 1.1
final netlists by ``eco/find_edits.py``, which writes them into
``eco/fw_slice.tcl`` and ``eco/fw_top.tcl`` as pin moves:

- The timeout select has 20 copies, three in each way (the memory row, the
  newer and the older write) and one in each stash slot. Synthesis made the
  long select in each as a NAND2 of ``!state[0]`` and ``state[2] xnor
  state[1]``. In release 1.2 the long select is also low for ``SYN_RCVD``
  (1), which is the same NAND2 with ``!state[0]`` replaced by
  ``!(state[0] & state[2])``. That input moves onto a spare ``mux2``
  (``state[0] ? state[2] : 0``, where the gate inverts its input) or a
  spare ``nand2`` (where it does not).
- The slice's config decision reads the length register ``config_len_q``,
  which is written every cycle beside the register of ``L`` = 14. Its data
  input moves onto a spare ``mux2`` that passes the length test only
  untagged, so a tagged config frame is refused as a short one is.

The ECO script of each level reads the released, filled layout, makes the
same pin moves, and routes only the nets whose pins changed while every
other net is held as fixed metal. No cell is added, removed, moved or
resized, and the fill stays. The slice's new views keep the release's pins
and obstructions, and the top's ECO runs with them. Each level has a
sign-off configuration of its own for release 1.2 (``signoff/NAME_eco1.toml``)
with the same limits, a ``[frozen]`` table against the release 1.1 layout
and goals of no cell change and at most the 4 and 80 rerouted nets that the
edits give.

Release 1.2 is the design of commit ``6edbe7f``. ``make signoff`` from a
clean checkout of that commit rebuilt release 1.1 byte for byte, applied
both ECOs, gave ``SIGNOFF PASS`` for both levels of both releases and
passed every check of the project's own (run ``release-1-2``). Setup slack
at the slow corner stays +1.143 ns for the slice and +0.191 ns for the top,
and hold slack at the fast corner +0.062 ns and +0.061 ns. The paths
through the edited gates keep at least +0.571 ns (run ``eco1-1``).

Since release 1.2 the sources hold its function. Its patches are applied to
``rtl/`` and ``tb/``, and its patches, edit files and sign-off
configurations stay at commit ``6edbe7f``, from which release 1.2 is still
built. The layouts that the sources now give are full-layer layouts with
release 1.2's function.

Release 1.3
-----------

Release 1.3 respins every layer for power and area and keeps release
1.2's function, outline, pins and budgets. It is the design of commit
``a7f3d79`` (run ``release-1-3``). Its bars are at most 165.0 mW
assembled, at most half of release 1.2's top buffers by function (3,848),
at most 100 um of routed clock wire to each SRAM clock pin, and at least
+0.15 ns of setup at the top and +0.50 ns in the slice. Clock gating
(section Clock gating) brought the assembled power from 183.32 mW to
119.98 mW, the planned taps brought the SRAM clock wire to at most 37.2 um,
and the setup bars hold (top +0.206 ns, slice +1.112 ns at sign-off).
The buffer bar is missed after three attempts at 5,527: the fanout limit
and the SRAM input hold alone set a floor of about 3,965 (run
``top-buffers-2``), and the bar stays listed in ``signoff/pending``, as
does the test that waits for the locked testbench's renewal. Every free
spare output is kept reachable for a metal-only ECO (section Spare
cells).

Release 1.4
-----------

Release 1.4 respins every layer for production test and signal integrity
and keeps release 1.3's function, outline, pins, pin plan and budgets. It
is declared on the layouts of commit ``6e3fb44`` (README, section Release
1.4 against its bars), after a first declaration on ``85eae09``. The SRAMs stay idle while shifting, a ``capture``
mode joins the sign-off configurations (section Test mode), and the clock
nets above the leaves and the trunks of the reset, scan-enable and
test-mode trees are routed at twice the layers' spacing. Both levels meet
a bound on crosstalk's delay: flat timing with each net's coupling counted
twice late and not at all early meets setup at the slow corner and hold at
the fast one in ``func`` and ``capture`` (+0.061 and +0.026 ns, runs
``release-1-4`` and ``release-1-4-2``). The top's ECO stage meets it by routing the long nets of
the failing paths at double spacing and repairing, with an allowance for
the slices' own loss under the bound on the outputs that they drive. The
slices' reset now changes only at a clock edge (section Reset), which
cleared the reset-phase check at both corners (run ``reset-phase-2``). The
gate that holds the credit pins low through the slices' later reset put
slice 3's credit 0.027 ns over its output budget on the first declaration's
layout, and one top net broke the antenna rule at sign-off only. The top's
ECO stage now sizes the slices' clock leaves after the crosstalk passes
(slice 3's credit needs 3.308 of its 3.4 ns, run ``top-leaves-1``) and
counts the slices' input gates on every layer in its last antenna rounds,
as sign-off reads the abstract (run ``top-antenna-3``). The buffer bars
(release 1.3's 3,848 and release 1.4's 5,527, against 5,551) and the test
that waits for the testbench's renewal stay listed in
``signoff/pending``.
