Abovyan-FW interface
====================

Abovyan-FW screens the headers of four port groups and returns one verdict
for each header. This note gives what is seen at the block's ports and in
its programmer-visible registers, enough to verify from. The floorplan,
pipeline and sizes are in the plan. It describes release 1.2 and the
releases after it, which keep its function, and says where release 1.1
behaved otherwise.

There is one clock, ``clk`` (7.69 ns, 130 MHz), and one reset, ``rst_n``.
Every port is synchronous to ``clk`` except ``rst_n``.

Block ports (``fw_top``)
------------------------

``G`` is the port group, 0 to 3. Every input and output is registered next
to its pin.

Header inputs (west)
~~~~~~~~~~~~~~~~~~~~

=================== ===== ====== =============================================
Port                Dir   Width  Meaning
=================== ===== ====== =============================================
``hdrG_valid``      in    1      A beat is on ``hdrG_data``
``hdrG_first``      in    1      This beat is beat 0 of a header
``hdrG_data``       in    64     Eight bytes of the frame, first byte in 63:56
``hdrG_len``        in    11     Frame length in bytes, valid with beat 0
``hdrG_port``       in    3      Ingress port within the group, with beat 0
``hdrG_credit``     out   1      One-cycle pulse, one header credit returned
=================== ===== ====== =============================================

Verdict outputs (east)
~~~~~~~~~~~~~~~~~~~~~~

All verdict outputs are registered and change together. They are
meaningful only in the cycle in which ``vrdG_valid`` is high. The buffer
manager cannot stall them.

====================== ===== =================================================
Port                   Width Meaning
====================== ===== =================================================
``vrdG_valid``         1     One-cycle pulse, one verdict
``vrdG_permit``        1     Forward the frame (1) or drop it (0)
``vrdG_reason``        3     Why, see the reason table
``vrdG_class``         3     Traffic class from the header's action
``vrdG_rule``          7     Matching rule, 0 when ``vrdG_rule_hit`` is 0
``vrdG_rule_hit``      1     A committed rule matched the header
``vrdG_flow_hit``      1     The header found its flow in the table
``vrdG_new_flow``      1     The header inserted a flow
``vrdG_flow_index``    12    Where the flow is, see below; 0 when neither
                             ``vrdG_flow_hit`` nor ``vrdG_new_flow`` is set
``vrdG_exceed``        1     The header failed its bucket's conform test
``vrdG_seq``           8     Header number within the group, modulo 256
====================== ===== =================================================

``vrdG_flow_index`` is ``{0, way[1:0], row[8:0]}`` for a table entry and
``{1, 8'd0, slot[2:0]}`` for a stash entry.

Clock, reset and test (south, ``clk`` and ``rst_n`` east centre)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ================================================
Port             Dir   Width  Meaning
================ ===== ====== ================================================
``clk``          in    1      Main clock
``rst_n``        in    1      Asynchronous reset, active low
``scan_en``      in    1      Scan shift enable, 0 in functional mode
``test_mode``    in    1      Test mode, 0 in functional mode
``scan_in``      in    20     Scan chain inputs
``scan_out``     out   20     Scan chain outputs, tied low in the RTL
================ ===== ====== ================================================

Slice ports (``fw_slice``)
--------------------------

The header ports are those of the block without the group digit
(``hdr_valid`` and so on). The east ports face the top level.

=================== ===== ====== ==============================================
Port                Dir   Width  Meaning
=================== ===== ====== ==============================================
``req_valid``       out   1      One-cycle pulse, one request
``req_kind``        out   2      0 lookup, 1 pass-through, 2 config write,
                                 3 refused config frame
``req_key``         out   104    Normalised flow key, or config address and data
``req_swapped``     out   1      The source pair was the higher one
``req_tcp_flags``   out   4      ``{SYN, ACK, FIN, RST}``, 0 when not TCP
``req_action``      out   16     The header's action
``req_rule``        out   7      Matching rule
``req_rule_hit``    out   1      A committed rule matched
``req_len``         out   11     Frame length
``req_credit``      in    1      One-cycle pulse, one request credit returned
``cfg_wr_valid``    in    1      One-cycle pulse, one config write for this slice
``cfg_wr_addr``     in    12     Write address within the slice
``cfg_wr_data``     in    64     Write data
``clk``             in    1      Main clock
``rst_n``           in    1      Synchronised reset, active low, used
                                 synchronously except that it clears the
                                 header credit register at once
``scan_en``         in    1      Scan shift enable
``test_mode``       in    1      Test mode, holds off the credit register's
                                 clear by ``rst_n``
``scan_in``         in    4      Scan chain inputs
``scan_out``        out   4      Scan chain outputs, tied low in the RTL
``cfg_allow``       in    1      Strap: this slice honours config frames
=================== ===== ====== ==============================================

``cfg_allow`` is tied high for slice 0 only. Slice ``s`` carries the
block's scan chains ``4s+4`` to ``4s+7``.

Header protocol
---------------

A header is the first 64 bytes of a frame, sent as eight beats of 64 bits.
Beat ``i`` carries bytes ``8i`` to ``8i+7``, with byte ``8i`` in bits 63:56.
Beat 0 has ``hdrG_first`` high and carries ``hdrG_len`` and ``hdrG_port``.
Beats may be separated by idle cycles (``hdrG_valid`` low). Bytes at and
beyond ``hdrG_len`` are ignored, so a short frame still takes eight beats.

Credits count whole headers. The MAC may start a header only while it holds
a credit, and spends the credit with beat 0. The slice returns a credit by a
one-cycle pulse on ``hdrG_credit``.

- After reset and the table's initialisation the slice pulses
  ``hdrG_credit`` twice, and the MAC then holds two credits.
- The slice returns a header's credit at most 6 cycles after its last beat
  while at most two headers of the group, this one included, are without a
  verdict. Beyond that it can return the credit later, when the top has
  taken the group's queued requests.
- Credits issued since reset, less headers started, never exceed 2.
- With the top keeping up, the slice accepts one header every 8 cycles
  without a gap.

A beat with ``hdrG_first`` high in the middle of a header, or a header sent
without a credit, is a protocol error. The block's behaviour is then
undefined, except that it never hangs the other groups.

Verdicts
--------

Every header gets exactly one verdict, in the order of the group's headers.
``vrdG_seq`` counts the group's verdicts from 0 after reset. Without
contention (no header of another group in the block between this header's
first beat and its verdict) the verdict is sampled by the buffer manager at
most 24 cycles after the edge that samples the header's last beat (the
plan's latency table gives 23). The group's own headers, at one every 8
cycles, keep the latency within 23 cycles.

======== ============== ======================================================
Code     Reason         Meaning
======== ============== ======================================================
0        ``rule``       The action of a matching rule, with no flow tracked
1        ``default``    No committed rule matched, so the default action
2        ``flow``       The header hit a tracked flow, or inserted one
3        ``untracked``  The rule asked for tracking, but the stash was full
                        or the group's admission counter refused a new flow
4        ``state``      A TCP header that its flow's state does not allow
5        ``config``     A config frame, accepted or refused
======== ============== ======================================================

``vrdG_permit`` is the action's permit bit for ``rule``, ``default`` and
``untracked``, 1 for ``flow`` and 0 for ``state`` and ``config``. It is
forced to 0 when ``vrdG_exceed`` is 1. ``vrdG_class`` is the action's class
(0 for ``config``). ``vrdG_exceed`` is 0 for headers that no bucket polices.
A config frame is still classified as a frame whose addresses, ports and
protocol are all 0, so its ``vrdG_rule`` and ``vrdG_rule_hit`` are that
lookup's. A header that exceeds its bucket still inserts its flow and still
moves the flow's TCP state, since policing follows the table's decision.

Header parsing
--------------

The slice reads the frame as Ethernet II. Bytes 12 and 13 give the
EtherType. If it is 0x8100 or 0x88A8, a 4-byte tag follows and the next
EtherType is 4 bytes later. At most two tags are read. ``L`` is the offset
after the last EtherType (14, 18 or 22).

- EtherType 0x88B5 makes a config frame (next section).
- EtherType 0x0800 is IPv4 when the version is 4, the IHL is at least 5 and
  ``hdrG_len`` is at least ``L + 20``. The protocol is byte ``L+9``, the
  addresses are bytes ``L+12`` to ``L+19``, and the L4 header starts at
  ``P = L + 4 * IHL``.
- The header has L4 ports when it is IPv4, not a fragment (MF is 0 and the
  fragment offset is 0), the protocol is TCP (6) or UDP (17), and bytes
  ``P`` to ``P+3`` lie below both 64 and ``hdrG_len``. A TCP header also
  needs its flags byte, ``P+13``, below both 64 and ``hdrG_len``.
  Otherwise it is treated as having no L4 ports.
- Any other frame is classified with both addresses, both ports and the
  protocol taken as 0.

Without L4 ports, both ports are 0 and ``req_tcp_flags`` is 0. The TCP
flags are bits 1 (SYN), 4 (ACK), 0 (FIN) and 2 (RST) of the flags byte.

The key is ``{addr_a, addr_b, port_a, port_b, protocol}`` (32, 32, 16, 16
and 8 bits), where ``(addr_a, port_a)`` is the lower of the pairs
``{source address, source port}`` and ``{destination address, destination
port}``, compared as 48-bit numbers. ``req_swapped`` is 1 when the source
pair was the higher one. Equal pairs give ``req_swapped`` 0.

Rule lookup
-----------

Four fields are classified: 0 source address, 1 destination address,
2 source port, 3 destination port. Field ``f`` has ``K`` boundaries
``B[f][0..K-1]`` (32 bits for addresses, 16 for ports). The interval index
of a value ``v`` is the number of boundaries ``b`` with ``b <= v``, so it
lies in 0 to ``K`` whether or not the boundaries are sorted.

The vector memories hold 256 rows of 128 bits (bits 63:0 in ``u_vec_lo``,
127:64 in ``u_vec_hi``). Row ``{f[1:0], index[5:0]}`` has bit ``r`` set when
rule ``r`` accepts that interval of field ``f``. The four rows are ANDed,
and the lowest set bit is the matching rule. The action memory holds 256
actions of 16 bits, at row ``{l4_present, rule[6:0]}``.

========= ======= =========================================================
Bits      Field   Meaning
========= ======= =========================================================
0         permit  Forward the frame
1         track   Track the flow (headers with L4 ports only)
10:2      bucket  Token bucket; 0 means not policed
13:11     class   Traffic class
15:14     --      Reserved, write 0
========= ======= =========================================================

A slice's rule set is committed or not. While it is not committed, or when
no rule matches, the header gets the slice's default action register and
``rule_hit`` is 0. A write to a boundary, a vector row or an action row
clears the commit flag, and a write to the commit register sets it. Reset
clears it, so verdicts never depend on memory contents left from power-up.

Flow tracking
-------------

Requests of kind lookup are searched in the connection table and the
stash. The outcome, for a header whose action is ``A``:

- **Hit** on a valid, unexpired entry: the TCP rules below apply. The
  entry's last-seen time is set to the flow time. The header is policed by
  the entry's bucket. Reason ``flow``, ``vrdG_flow_hit`` 1.
- **Miss**, ``A.permit`` and ``A.track`` set, and the header may open a flow
  (any UDP header, or a TCP header with SYN set and ACK, FIN and RST clear):
  the flow is inserted if the group's admission counter has a token and a
  place is free. It goes into the lowest-numbered way whose candidate row
  is free (not valid, or expired), else into the lowest free stash slot. It
  gets ``A.bucket``, the initiator side ``req_swapped``, state ``SYN_SENT``
  (TCP) or ``UDP_NEW`` (UDP) and the flow time. Reason ``flow``,
  ``vrdG_new_flow`` 1. If no token or no place is left, nothing is
  inserted and no token is spent. Reason ``untracked``.
- **Miss** with ``A.permit`` and ``A.track`` set, by a TCP header that may
  not open a flow: dropped, reason ``state``, not policed.
- **Miss** otherwise: reason ``rule`` or ``default`` as the slice found.

Whenever the verdict's permit would be 1 after a miss (``rule``,
``default`` or ``untracked``), the header is policed by ``A.bucket``.
So a flood that admission control refuses still drains its rule's bucket.
Pass-through requests (no L4 ports) never touch the table. They get reason
``rule`` or ``default`` as the slice found, and are policed by ``A.bucket``
when permitted, like a miss.

A header is from the initiator when its ``req_swapped`` equals the entry's
initiator side, else from the responder.

Candidate rows
~~~~~~~~~~~~~~

A key's candidate row in way ``w`` is a 9-bit XOR hash of the key: bit
``j`` is the parity of ``key & M[w][j]``. The 104-bit masks come from the
64-bit xorshift step ``x ^= x << 13; x ^= x >> 7; x ^= x << 17``. For way
``w``, ``x`` starts at ``0x9E3779B97F4A7C15 + w``. For ``j`` from 0 to 8,
one step gives mask bits 63:0 and a second step gives bits 103:64 (its low
40 bits). The 36 masks are linearly independent, so keys that differ by a
vector of their null space share all four rows, which a testbench can use to
fill rows on purpose. For example ``M[0][0]`` is
``0xb9026e6076dc1b77ae0bf34dad``.

=============== ====================================== ===============
State           Header that moves it                   Next state
=============== ====================================== ===============
any             RST                                    ``CLOSED``
``SYN_SENT``    responder with SYN and ACK             ``SYN_RCVD``
``SYN_RCVD``    initiator with ACK, without SYN        ``ESTABLISHED``
``ESTABLISHED`` FIN from the initiator                 ``FIN_I``
``ESTABLISHED`` FIN from the responder                 ``FIN_R``
``FIN_I``       FIN from the responder                 ``CLOSED``
``FIN_R``       FIN from the initiator                 ``CLOSED``
``UDP_NEW``     responder                              ``UDP_OPEN``
=============== ====================================== ===============

Every other header that hits leaves the state as it is and is permitted.
The codes are ``SYN_SENT`` 0, ``SYN_RCVD`` 1, ``ESTABLISHED`` 2, ``FIN_I``
3, ``FIN_R`` 4, ``CLOSED`` 5, ``UDP_NEW`` 6, ``UDP_OPEN`` 7.

An entry is expired when its state is ``CLOSED``, or when its age (flow
time less last-seen time, modulo 1024) is at least its timeout. The short
timeout applies in ``SYN_SENT``, ``SYN_RCVD`` and ``UDP_NEW``, where the
TCP handshake is not complete or the responder has not been seen, and the
long timeout in ``ESTABLISHED``, ``FIN_I``, ``FIN_R`` and ``UDP_OPEN``.
Release 1.1 gave ``SYN_RCVD`` the long timeout, so a SYN that the responder
answered and the initiator never completed held its entry until the long
timeout. An expired entry counts as free. A header that finds only an
expired entry misses, so a SYN after a close opens the flow again and any
other TCP header after a close is dropped with reason ``state``.

Expired entries are deleted by every operation among the four rows that it
reads, by the aging sweep, and in the stash by every operation. The sweep
visits rows 0 to 511 in order, one row of all four ways a step, and in the
same step refreshes the token bucket of that number (refill and time, no
debit), so no bucket's time can wrap. Free operation slots, and the table
reads of pass-through operations and refused config frames, carry sweep
steps and relocation steps in turn. A relocation step passes the turn to
the sweep, and a sweep step passes it to relocation. The sweep takes
relocation's turn while the stash is empty or the chain is blocked. An
honoured config operation carries a sweep step, and relocation keeps its
turn. A sweep step refreshes its bucket in a free slot and under a config
frame, refused or honoured, that is not a bucket write. It skips the
refresh under every pass-through, policed or not, and under a bucket write.

The sweep needs free slots. With every slot taken, as when all four groups
send one header every 8 cycles without a pause, it stops, and a flow that
is idle in a row that no header reads can be found again after 1,024 flow
ticks, and an idle bucket's time can wrap. The port groups' line rate
cannot hold that load for long, because every frame also carries its
preamble and gap. At the port groups' line rate (minimum frames with
their 20 bytes of preamble and gap) about 8% of slots are free, so a sweep
takes about 13,000 cycles (estimate), far inside the 1,024-tick flow time
and the 16,384-tick bucket time.

A relocation step takes the stash entry in the lowest occupied slot, or,
once its chain has swapped, the chain's slot until the chain ends. It reads
the entry's four candidate rows. If one is free, the entry moves there and
the slot is cleared. Otherwise the entry swaps with the entry of way
``n mod 4``, where ``n`` counts the steps of this chain, and the victim takes
the stash slot. After 8 swaps the chain has failed, and no relocation step
starts again until an entry somewhere has been deleted. The swap count
starts again at 0 when the chain's stash slot empties or the chain fails.
A stash slot that is cleared and refilled in one write has not emptied, so
the chain goes on with the new entry and its count. When another operation
deletes or replaces the entry of a running chain, whether the next
relocation step still takes that slot is free. A step whose slot no longer
holds the flow that it was granted for, by the time its rows are read, does
nothing but delete expired entries. A flow keeps its state, bucket and times
when it moves. Its ``vrdG_flow_index`` changes.

Admission control
~~~~~~~~~~~~~~~~~

Each group has a token counter for new flows. It holds at most the group's
burst setting and gains one token every ``interval`` cycles. An insert spends
one token. With ``interval`` 0 (the reset value) admission is unlimited.
The counter is empty after reset. An ``ADMIT`` write keeps the count, cut to
the new burst. A period that is running ends at its old length. When the
interval was 0, the first token comes at once.

Token buckets
-------------

A bucket row is 64 bits. Times count bucket ticks of 128 cycles from the end
of reset, modulo 16,384.

======== ======== ============================================================
Bits     Field    Meaning
======== ======== ============================================================
13:0     time     Bucket time of the last refill
33:14    tokens   Tokens, in 1/16 byte
45:34    burst    Bucket size, in 16-byte units
61:46    rate     Refill, in 1/16 byte per tick
62       --       Reserved, write 0
63       free     1: not policed, every header conforms
======== ======== ============================================================

For a header policed by bucket ``b`` at bucket time ``t``: elapsed is
``t - time`` modulo 16,384. The tokens become
``min(tokens + elapsed * rate, burst * 256)``. The header conforms when that
is at least ``16 * hdrG_len``, and its tokens are then debited. The time
becomes ``t``. A header that does not conform has ``vrdG_exceed`` 1 and is
dropped, and the bucket keeps its refilled tokens. A free bucket is refilled
and its time set like any other, but it is never debited and always
conforms. Bucket 0 is always free: writes to it are
ignored. The initialisation writes every bucket as free, with tokens,
burst, rate and time 0.

The bucket time used for a header is that of the cycle 5 cycles before its
verdict leaves the block. The flow time and the admission counter that a
header uses are those of the cycle before the one whose bucket time it uses.
A testbench should accept either outcome where one tick's refill changes it.

Config frames
-------------

A config frame has EtherType 0x88B5 (after any tags). Bytes ``L`` and
``L+1`` hold a 16-bit write address and bytes ``L+2`` to ``L+9`` hold 64
bits of data, both with the first byte most significant. It is honoured only
when the slice's ``cfg_allow`` is high, ``hdrG_port`` is 7, the frame has no
VLAN tag (``L`` is 14) and ``hdrG_len`` is at least ``L + 10`` (24 bytes).
Any other frame on that EtherType is refused, a tagged one included: it
changes nothing. Both get a verdict with reason ``config`` and permit 0.
Release 1.1 also honoured a frame with one or two tags when ``hdrG_len``
was at least ``L + 10``. The tag test was added because a tagged frame can
reach port 7 from a VLAN other than the management one.

Every honoured write goes to the top level, which applies it or passes it to
the addressed slice on ``cfg_wr_valid``. So the management port of group 0
configures all four slices and the top.

============ ========== =================================================
Address      Target     Data
============ ========== =================================================
``00ssbb..`` slice      ``ss`` is the slice number; the low 12 bits go to the
                        slice as ``cfg_wr_addr``, decoded below
``01..``     top        register ``addr[3:0]``, table below
``10..``     bucket     row ``addr[8:0]`` takes all 64 data bits
``11..``     none       ignored
============ ========== =================================================

Slice addresses (``cfg_wr_addr[11:0]``):

=============== ================ ==============================================
Bits 11:10      Target           Index and data
=============== ================ ==============================================
0               boundary         field ``[7:6]``, boundary ``[5:0]`` (ignored at
                                 ``K`` = 28 and above, commit flag included),
                                 value in data bits 31:0 (15:0 for ports)
1               vector row       ``[8]`` 0 for bits 63:0, 1 for 127:64, row
                                 ``[7:0]``, 64 data bits
2               action row       row ``[7:0]``, data bits 15:0
3               slice register   ``[1:0]`` = 0 commit (data ignored), 1 default
                                 action (data bits 15:0), others ignored
=============== ================ ==============================================

Top registers:

====== ============== ======= =================================================
Number Name           Reset   Data
====== ============== ======= =================================================
0      ``TICK``       65535   Bits 23:0: cycles per flow tick, less one
1      ``TIMEOUT``    see     Bits 8:0 long timeout, 24:16 short timeout, in
                              flow ticks; reset 300 and 20
2-5    ``ADMIT0-3``   0       Group ``n-2``: bits 15:0 interval in cycles
                              (0 unlimited), 23:16 burst
others --             --      Ignored
====== ============== ======= =================================================

The flow time is a 10-bit count of flow ticks from the end of reset. A
``TICK`` write leaves the cycle count running. The next flow tick comes when
the count reaches the new value, at once if it already has.

Ordering
--------

- **One flow, back to back.** Headers of one flow, from one group or from
  several, are processed in the order of the top's operations, each seeing
  the previous one's insert, state and last-seen time. The second header of
  a new flow hits the entry that the first inserted. The order between
  groups is that of the arbiter (round robin) and is otherwise free.
- **One bucket from several groups.** Debits apply in operation order, each
  seeing the previous ones, whatever the groups.
- **Config write against lookups.** A write to a top register or bucket
  applies to every operation after the config frame's own. A slice write
  applies before any header whose first beat enters that slice after the
  config frame's verdict reads the rule memories or boundaries, so such
  headers see it. Earlier headers may see the old or the new value. While a rule change is in progress the
  commit flag is clear, so such headers get the default action.
- **Relocation or aging against a lookup.** Both are operations in the same
  pipeline, so a lookup sees a moved or deleted entry as it is after every
  earlier operation. A flow that is relocated is found before and after the
  move, never in two places and never in none.
- **Stash full.** The header's rule verdict stands, marked ``untracked``,
  and it is policed by its action's bucket.
- **Admission refused.** As for a full stash.

Resets
------

``rst_n`` is asynchronous. It is synchronised inside the block: the top's
registers are cleared as soon as it falls, and the slices take a reset that
two flops give them at the second clock edge after it, as a synchronous
one. The minimum assertion is 4 cycles of ``clk``.

- ``hdrG_credit`` is low while ``rst_n`` is low, from the moment it falls,
  and stays low until the slices are out of reset.
- While ``rst_n`` is low and until the group's first credit after it, the
  header inputs are ignored and no verdict is sent.
- After ``rst_n`` rises the table and buckets are initialised for 512
  cycles. Each slice then pulses ``hdrG_credit`` twice.
- Reset clears the control registers, the top registers, the commit flags,
  the default actions (to 0, a drop), the flow and bucket times, the
  admission counters, the stash and every table entry and bucket (through
  the initialisation). Boundaries and rule memories keep their contents,
  which are unused until the next commit, and every request field is known
  while the commit flag is clear.
- Headers in flight at reset get no verdict. The MAC and the buffer manager
  share ``rst_n`` with the block: on reset the MAC clears its credit count
  and the buffer manager drops every header of the group that has no
  verdict yet. A MAC that keeps its credits across the block's reset would
  hold four after it, so this is a rule of integration.
- A write to a boundary or a rule memory whose verdict the buffer manager
  has sampled is kept through a reset. A slice write whose frame gets no
  verdict is applied whole or not at all.
- The first header may start in the cycle after the second credit pulse.
