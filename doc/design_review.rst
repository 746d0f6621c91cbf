Abovyan-FW design review
========================

The plan was read against the requirements, and concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the table's own hazards. Only faults shown by a failing case are listed.
Rows 1 to 13 came from the first review of the plan, and rows 14 to 17 from
a second reading, which found them still open in the plan as then written.
The plan and the interface note were changed as the fix column says. Rows
18 to 22 are the hazards of release 1.2, a functional change made in the
metal layers of the release 1.1 layouts (plan, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 31 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - 1
     - A TCP connection opens with SYN and SYN-ACK on two slices and closes
       with FIN or RST. The request carried only the normalised key, so the
       state never moved, closed flows stayed until the idle timeout, and a
       stray ACK or RST could insert a flow.
     - high
     - The parser extracts SYN, ACK, FIN and RST. The request carries
       ``req_tcp_flags`` and ``req_swapped``, and the entry keeps the
       initiator's side.
     - ``+test=tcp``
   * - 2
     - Bucket forwarding covered only tokens, one operation deep. Lookups on
       one bucket from slices 0 and 2 in alternate slots overwrote each
       other's debit, a config write of a new rate was lost to the next
       lookup's write-back, and back-to-back refills counted 6 cycles.
     - high
     - Whole bucket rows are forwarded two deep, matched on the index,
       newest first, with a config write's row as its result. Lookups write
       only tokens and time, by bit mask.
     - ``+test=bucket``, Murphi pipeline model
   * - 3
     - ``u_bucket`` was never initialised. The first header after reset
       read power-up contents (X in simulation), so exceed and permit were
       arbitrary and X was written back.
     - high
     - ``fw_init`` writes all 512 buckets as free in the 512 cycles that
       clear the valid bits. Bucket 0 in an action means not policed.
     - ``+test=init`` (four-state part), gate-level runs from random
       memory contents at the gate-simulation stage
   * - 4
     - A rule update spans several config frames with traffic between
       them. After the first boundary write, ports between the old and new
       boundaries were permitted by a rule that neither policy had.
     - medium
     - Any boundary, vector or action write clears the commit flag, and
       headers get the default action until the commit write.
     - ``+test=config``
   * - 5
     - A SYN flood with random source ports on a tracked, policed rule. Each
       SYN exceeded and was dropped but still inserted a flow, so table and
       stash were full after about 2,056 headers.
     - medium
     - An admission counter for each group, tested in stage C, and a short
       timeout for flows that have not seen their responder.
     - ``+test=flood``
   * - 6
     - A flow's replies matched another rule (the catch-all deny, say) and
       were policed by that rule's bucket, which unsolicited traffic also
       drains.
     - medium
     - The bucket index is stored in the entry at insert and used on every
       hit. The bucket read moves to R+2, after stage C, and latency becomes
       22 cycles.
     - ``+test=reply``
   * - 7
     - At one header every 8 cycles on all four slices every slot is taken,
       so relocation and aging never ran, and a failed relocation chain
       could take every free slot.
     - medium
     - Every operation clears expired entries among the rows it read.
       Free slots and the reads of pass-through operations alternate between
       the sweep and relocation. A failed chain blocks new chains until a
       delete.
     - ``+test=workload`` (churn), ``+test=aging``, the bounded-progress
       invariants of the Murphi operation model (its liveness property did
       not finish and is unproven)
   * - 8
     - All slices are one layout, so a device on port 7 of group 2 could
       send config frames and set the top's registers and buckets.
     - medium
     - ``cfg_allow`` strap, tied high for slice 0 only.
     - ``+test=config``
   * - 9
     - At ``K`` = 32 the boundaries alone are 3,072 scan flops
       (195,000 um2) and a slice holds about 580,000 um2 of cells
       (estimate), which at 62% and aspect 1.2 puts the die over 7 mm2.
     - high
     - ``K`` is set after the first synthesis, nearest 27,000 cells, then
       lowered within 8 to 36 until the outline fits.
     - First synthesis area report and outline derivation in the plan, CI
       floorplan check (first synthesis stage)
   * - 10
     - TopMetal2 runs horizontally like the Metal1 rails, and straps cannot
       cover every 3.78 um row, so most of the top's rows had no path to the
       grid.
     - high
     - Vertical TopMetal1 straps over the top's rows join the rails to the
       TopMetal2 straps.
     - ``check_power_grid`` on both nets after the top's grid, signoff grid
       and IR checks at the sign-off stage
   * - 11
     - All wiring from the centre band to ways 0 and 1, and slice 0's
       request, crossed way 1's macros, where only TopMetal1 (239 tracks)
       runs vertically. About 549 nets (estimate) overflowed it, and the
       farthest way channel is over 1,100 um from the centre.
     - medium
     - A 180 um spine between slices and macro column carries the buses and
       holds the receive FIFOs. Buses to the ways are narrowed.
     - Global route of the placed top with its congestion map and layout
       picture. The first placement (run top-place-1) still overflowed.
       Run top-route-3 was the first without overflow, as is the release
       layout (run release-1).
   * - 12
     - Stage D held the bucket read and a multiply of nearly a full period,
       about 0.5 ns over. Splitting D put the bucket write on an even edge,
       where the next operation reads.
     - medium
     - The bucket is read at R+2, the multiply spans P1 and P2, and the row
       is written at R+7, an odd edge, with forwarding two deep.
     - Timing at the slow corner. The police paths failed at the first
       placement (run top-place-1) and met in run top-place-6 and in the
       release layout (run release-1). Murphi pipeline model.
   * - 13
     - The sizes did not fit. Slice width and strip exceeded the die width,
       the slice stack had no margin, and ``u_vec_hi`` with ``u_act``
       (1,062 um with halos) did not fit the 740 um given to them.
     - medium
     - Floorplan redone: ``u_vec_hi`` flush east on the north edge with
       ``u_act`` west of it, ``u_vec_lo`` flush east on the south edge,
       20 um die margins, outline from the first synthesis.
     - CI floorplan check, ``signoff run --early`` at each level
   * - 14
     - Slices 1 to 3 could never receive a rule set. Config frames are
       honoured only by slice 0, and the top had no path into the other
       slices.
     - high
     - A registered config-write input on the slice's east edge, driven by
       the top and addressed by slice number. Row and vector writes go into
       memory cycles that header reads leave free.
     - ``+test=config`` (rule sets written to slices 1 to 3 through
       group 0)
   * - 15
     - Headers refused a table entry (admission refused, stash full) were
       permitted without policing, so a flood of new flows passed through a
       rate limit.
     - high
     - Every miss whose verdict permits the frame is policed by its
       action's bucket, inserted or not.
     - ``+test=flood``
   * - 16
     - An idle bucket lost its refill when its refill time wrapped, because
       only headers updated a bucket.
     - medium
     - Every sweep step refills and writes back the bucket with its row
       number. Bucket time is 14 bits of 128-cycle ticks (about 2.1 million
       cycles), and a sweep of 512 steps at the line rate's 8% of free slots
       takes about 13,000 cycles.
     - ``+test=aging +wrap=2097152`` in ``make signoff`` (run
       aging-wrap-1, passes in an idle block). A sweep that refreshes no
       bucket fails it, and passes every other run.
   * - 17
     - A reset of the block alone left the MAC with wrong credits, and
       headers in flight were lost.
     - high
     - The reset rule in the interface note, section Resets. Inputs are
       ignored until the group's first credit, two credits follow the
       512-cycle initialisation, headers in flight get no verdict, and the
       MAC and buffer manager share ``rst_n`` and clear their credits and
       outstanding headers with it (a rule of integration).
     - ``+test=reset`` with credits unspent and headers in flight.
       ``+test=reset_edges`` (run reset-edges-1, passes): 23 resets that
       span exactly 4 rising edges, 22 of them falling at a random point of
       the clock period amid traffic, config writes or junk on the header
       pins. In every group a header offered from the first cycle after
       ``rst_n`` rises gets no verdict and is judged when sent again after
       the second credit, headers that end up to 8 cycles before the first
       credit or are cut off at it are ignored, and the first credit comes
       516 cycles after ``rst_n`` rises. The run also passed from eight
       random start states of every flop and memory.
   * - 18
     - The equivalence job removed every ``spare_*`` cell before comparing.
       After the ECO it would cut the spares that carry the new logic, and
       the job would judge a netlist other than the one built.
     - high
     - The job removes only spare gates whose outputs drive nothing, spare
       flops that feed only the next scan input and ties whose loads all
       go. On the release 1.1 netlists the checked copy is byte for byte
       the one before.
     - ``make eco-equiv-selftest``: one input of the first used spare moved
       to the other tie, caught at both levels (run ``eco-equiv-1``, and on
       the release 1.2 edits run ``eco1-1``).
   * - 19
     - The bench already had twelve runs, the most that sign-off takes, so a
       new run for the change could not be added.
     - medium
     - The release 1.2 cases extend the ``tcp``, ``stash``, ``aging`` and
       ``config`` runs in the patches.
     - Run ``bench-eco1-1``: the four runs fail on the release 1.1 RTL and
       pass on the patched RTL. At gate level ``config`` fails on the
       release 1.1 slice netlist and the timeout runs on the top's, and
       all runs pass on the ECO'd netlists (run ``eco1-1``).
   * - 20
     - The router, asked to route the edited nets on the filled layout,
       also moved the wires of nets that no edit touched, clock nets among
       them (11 to 1,951 other nets in stress edits).
     - high
     - Every other signal net is made special while the edited nets are
       routed, so that its wiring stands as fixed metal.
     - ``check-wiring-change``: exactly the 4 and 80 nets whose pins
       changed were rerouted, and its self-test fails on a shifted wire.
       Sign-off's frozen check with the clock tree kept (run ``eco1-1``).
   * - 21
     - A refill after the edits would remove and place fill cells, a change
       in the base layers that a metal-only change must not make.
     - medium
     - The ECO reads the filled layout and leaves the fill where it is,
       since rewiring needs no room in the rows.
     - Sign-off's frozen check with ``placement`` and ``base_layers`` kept,
       and the wiring check's cell counts (0 added, removed, moved and
       resized, run ``eco1-1``).
   * - 22
     - Between the short and the long timeout an expired entry and a
       deleted one look the same at the ports, so a case that waits for the
       sweep to delete an idle ``SYN_RCVD`` entry passes on both releases.
     - medium
     - The cases look at what only expiry changes: the initiator's ACK is
       dropped with reason ``state``, and a new flow takes the expired
       entry's way 0 row, which ``vrdG_flow_index`` shows. The sweep and
       relocation judge expiry with the ways' and the stash's own selects,
       which these cases exercise.
     - Run ``bench-eco1-1``: each of the 20 selects left as in release 1.1
       fails an extended run.

These were worked through and showed no fault:

- the 512x64 read path, with no logic before the capture flop (about
  0.3 ns of slack at the slow corner, by estimate),
- SRAM input setup and hold,
- the port budgets (about 4.0 ns left on inputs and 4.4 ns on outputs),
- pin pitch of at least 2.7 um on every edge,
- the IR drop split (18 mV in each level),
- clock insertion (about 3.5 ns by estimate, against 5.1 ns),
- the latency (22 cycles against 24).

The latency became 23 cycles once a capture register was added at each
slice's request pins for timing, and the bench measures 23 (run
``bench-mutants-1``). The pin pitch was worked through before row 14's fix,
which adds 77 pins to each slice's east edge and takes the pitch there to
about 1.8 um. The plan places those pins on two layers, and the slice's
routed layout with them has no router violation (run ``slice-route-1``).

Model checking of the table protocol added decisions to the interface note
but no new fault in the plan (see Connection table model checking). One
weakness was found by reasoning and stays open. The sweep runs only in free
slots, so with every slot taken by headers (one header every 8 cycles on all
four groups, which the line rate cannot sustain because of preamble and
gap) it stops. An idle flow in a row that no header reads can then be found
again after 1,024 flow ticks, and an idle bucket's time can wrap, which
undoes row 16's fix at that load. Reserving a slot for the sweep would cost
the 2-cycle lookup rate, so the limit is stated in the interface note,
section Flow tracking, instead.
