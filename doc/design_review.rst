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
metal layers of the release 1.1 layouts (plan, section Release 1.2). Rows 23
on are the hazards of release 1.3, a respin of every layer for power and
area with clock gating and planned SRAM clock taps. Rows 30 to 46 and 49
to 51 hold the clocking hazards and the 21 findings of a review of the changed clocking
plan by a reader new to the design, given only the requirements and the
plan, before the RTL changed; the plan took the fixes of its must-fix
findings. Rows 47 and 48 came from the first sign-off of the gated design,
and rows 52 and 53 from the spares' reachability that release 1.3 asks for.
Rows 54 to 76 are release 1.4's: the renewed testbench, the hazards of test
mode with the findings of a reading of the test-mode design by a reader new
to it (rows 56 to 60), the faults found in the request before the work
began (rows 55, 61 to 64), and those that its layouts showed. Row 77 is a
fault of the release 1.4 design found after its release.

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

   * - 23
     - Release 1.2's sources were patches on release 1.1. Once applied to
       ``rtl/`` and ``tb/`` they no longer apply, so every step that copied
       and patched the sources (the release 1.2 bench in CI, the edit
       files' check, the ECO of the release 1.1 layouts) would fail.
     - high
     - The roll-in commit applies both patches, takes in the locked
       testbench, and takes the release 1.2 steps, patches, edit files and
       configurations out of main; they stay at ``6edbe7f``. The ECO stage
       stays and CI runs it with a function-neutral test edit.
     - ``signoff lock`` passes; CI ran the ECO stage's checks with the test
       edit at ``3da0ca2`` (run ``ci-trial-11``) and passed at ``e597af4``
       (run ``ci-trial-12``).
   * - 24
     - The pin placer follows the netlist. With the rolled-in RTL it moved
       480 of the top's 600 pin shapes and the slice's pins, which are the
       gateway's and the top's interface.
     - high
     - The pins of both levels are frozen at release 1.2's: a generated
       file of ``place_pin`` calls for each level, which the floorplan
       sources.
     - The pin plan check in CI (600 of 600 unchanged) and the slice's
       abstract against release 1.2's, 321 pins and no difference (runs
       ``ci-trial-11`` and ``ci-trial-12``).
   * - 25
     - The testbench is locked for the respin, and the slice sat exactly on
       its mutant bar. Gating rewrites the enable logic from which the draw
       takes its mutants, so a new survivor could take it below the bar.
     - medium
     - Mutants ran on the first gated RTL of each level before any layout.
       A new survivor gets a test as a patch under ``tests/cases/``, shown
       on a copy of the project, and waits for the testbench's renewal.
     - Runs ``gating-fw_slice-1`` (25 of 30; the patch for the parser
       survivor takes it to 26 on a copy), ``gating-fw_slice-2`` (27 of 30
       and 18 of 20 on the packed stores) and ``gating-fw_top-1`` (28 of
       30, 20 of 20). ``make tb-patches`` stays open, listed in
       ``signoff/pending``, until the testbench is renewed from the
       patch.
   * - 26
     - An older release built from main's checkout would meet the locked
       testbench, which differs from its own.
     - low
     - Each release is built from its own commit with the lock of its own
       time (the two limits files) or none, as the README says.
     - Release 1.2 was built that way in run ``release-1-2``. Releases 1.0
       and 1.1 were not rebuilt in this respin.
   * - 27
     - A bar that cannot be met would stop every run of CI, or would be
       left out unseen.
     - medium
     - A bar missed after three well-founded attempts stays as a row of
       ``signoff/pending`` with its best figure and cause, CI shows its
       step as open, and the README says that the release is not signed
       off on it.
     - The buffer bar's step is open and listed in CI (run
       ``ci-trial-14``), with runs ``top-buffers-1`` to ``-6``.
   * - 28
     - Counting buffers by name misses delay cells, inverter pairs and the
       buffers that carry no repair name (4,995 by name against 7,696 by
       function on release 1.2's top).
     - medium
     - ``flow/buffer_count.py`` counts by the cell's Liberty function and
       by origin.
     - Run ``power-1-2``; ``buffer-count-selftest`` in CI fails on an added
       pair and buffer and on an unknown cell.
   * - 29
     - With placement no longer buffering on its own, the top's paths into
       the slices' inputs were bound only by the slices' timing views, about
       2 ns looser than the port budgets, and the config write data missed
       its 3.85 ns budget by 0.40 ns.
     - high
     - The top's layout stages bound those paths by the budgets
       (``flow/slice_budgets.tcl``).
     - Flat timing in CI: every slice port group within its budget in all
       four positions.
   * - 30
     - A register behind a gate in a slice, whose reset is synchronous, keeps
       its old state through reset unless its gate is open.
     - high
     - A slice gate whose registers all have a reset also opens in reset.
       Gates of registers without a reset follow their enable, so those
       registers keep their value through reset as before. The top's
       gates also open in reset, for simulators that start the flops at
       random.
     - The four-state reset simulations of both final netlists in CI, the
       bench's reset runs, and ``make equiv-gating`` against release 1.2's
       RTL, whose self-test removes the default action gate's reset term
       (runs ``gating-fw_slice-1``, ``gating-fw_top-1``).
   * - 31
     - A gate's enable is timed to the gate's clock pin, earlier than the
       flops behind it, and in the top's two-cycle loop a gated enable
       could become the worst path.
     - high
     - Only enables with room are gated; late terms stay as hold
       multiplexers behind the gate (the stash slots).
     - Gating setup +1.52 ns and hold +0.33 ns in the slice, +0.60 and
       +0.35 ns at the top (runs ``gating-fw_slice-1``, ``gating-fw_top-1``);
       sign-off's slack check in every mode and corner (run
       ``signoff-13-1``).
   * - 32
     - In shift mode a closed gate would stop its flops' chain.
     - high
     - Every gate's test enable is ``scan_en``.
     - The floorplan check's test enable connections, and the scan shift
       simulation through every chain of both final netlists in CI.
       ``make scan-enable-timing`` times ``scan_en`` as data, flat, to all
       622 test enables and 25,777 scan flop enables at the shift period:
       setup +4.265 ns slow, hold +0.507 ns fast (run ``scan-enable-1``).
       Release 1.4 times a ``capture`` mode at sign-off and simulates
       capture with the gates working (``make capture-sim``, row 57).
   * - 33
     - The equivalence jobs could pass a gate whose enable differs from the
       enable that it replaced, since the netlist is checked against the
       gated RTL.
     - high
     - The gated RTL is proved against release 1.2's, register by
       register, each gate taken as the enable it replaced: ``make
       equiv-gating BASE=16b0f9c`` in the slice, and ``make equiv-base
       BASE=16b0f9c`` at the top, whose inverted registers leave the first
       job unpaired.
     - Both pass, exit 0 (runs ``gating-fw_slice-1``, ``gating-fw_top-1``,
       and on the merged top in the tools notes); CI's ``equiv`` and
       ``equiv-paired`` on the gated netlists.
   * - 34
     - The top's paired self-test, open since release 1.1, had to be tried
       again on the new netlist.
     - low
     - Tried at each netlist.
     - It passed on the rolled-in netlist (run ``ci-trial-11``), and on the
       gated one the paired job again ends as 2 on the first-NAND2 copy,
       which the copy jobs catch; listed in ``signoff/pending``.
   * - 35
     - An SRAM clock pin behind a functional gate would stop the macro
       outside its timing model, and a tap far from its pin gives a long,
       slow clock wire.
     - high
     - Each SRAM clock pin has a tap of its own on the ungated tree, beside
       the pin, and the macros' capture flops are never gated.
     - ``clock-wire`` in CI: at most 100 um at every SRAM clock pin of both
       levels (20.2 um and 37.2 um at the longest, run ``ci-trial-15``); run
       ``sram-taps-1``.
   * - 36
     - The SRAMs' lead takes time from every macro input path, and a tap
       that lands early widens the skew.
     - high
     - The tap is fed from the tree net that lands the pin within 0.15 ns
       ahead of its target, from up to 450 um away.
     - Flat skew 0.668 ns within 0.7 (run ``ci-trial-15``) (it was 0.752 ns with 300 um); macro
       input paths timed at the slow corner by sign-off (run
       ``signoff-13-1``).
   * - 37
     - A register loaded from a port at either level, if gated, would put a
       gate's early clock into the port budgets.
     - high
     - Port capture registers are never gated.
     - The gated groups' tables in the plan; flat timing of every port
       budget in CI.
   * - 38
     - The slice's reset assertion reaches the gates' enables between clock
       edges.
     - medium
     - The latch samples the enable only while the clock is low, and every
       register behind a reset-opened gate is cleared again at later edges
       (plan, section Clock gating).
     - ``make reset-phase`` (row 63): the slice's reset asserted at
       random points of a cycle with the layout's delays.
   * - 39
     - The macros read and write at random during shift, since their
       enables come from scan flops.
     - medium
     - Release 1.4 holds the macros idle while shifting (row 55). Their
       contents are not part of the scan test, and a gateway that runs a
       scan test must initialise the tables again.
     - ``make macro-idle`` (row 55).
   * - 40
     - An unknown enable makes an unknown clock in four-state simulation.
     - medium
     - Every gate's enable comes from registers with a reset or is known
       through its reset term.
     - The four-state reset simulations of both final netlists in CI.
   * - 41
     - Gated branches lengthen the unshared parts of clock paths, and hold
       slack was about 0.06 ns.
     - medium
     - Gated and ungated branches are balanced together; hold repaired at
       both corners.
     - Sign-off hold +0.063 ns at the top and +0.107 ns in the slice (runs
       ``signoff-13-1``, ``gating-fw_slice-2``); flat hold in CI.
   * - 42
     - Gate placement, cloning and group size were not stated.
     - low
     - One gate per enable within a fenced unit, groups under four bits on
       their multiplexer (plan, section Clock gating).
     - The gated groups' tables; no query checks the groups' boxes.
   * - 43
     - No clock slew limit is set on the clock paths, gates and taps.
     - low
     - Liberty's limits hold on every pin, clock pins included.
     - Sign-off's electrical check; the clock check notes that no clock
       path limit is set.
   * - 44
     - Insertion, skew and recovery figures predate the gates.
     - low
     - Measured again on the gated layouts.
     - The clock check in CI; recovery at sign-off (run ``signoff-13-1``).
   * - 45
     - The power saving and the drop with every gate open were not
       measured.
     - medium
     - Power broken down before and after; drop at the workload's power.
     - Runs ``power-1-2`` and ``signoff-13-1``. The drop with every gate
       open (in reset and in shift) was not run in release 1.3; release
       1.4 runs it in shift, capture and reset (``make test-drop``, row 64).
   * - 46
     - A gate's model could pass its clock a delta late in simulation, so
       that gated flops sample values of the same edge, and the gates'
       own faults have no test.
     - low
     - The kit cell's model passes the clock by continuous logic; the bench
       passes at RTL and at gate level.
     - Sign-off's gate-level runs (24 of 24 in the slice, run
       ``gating-fw_slice-2``). The gates' stuck-at faults are not graded.
   * - 47
     - A gated store written under one gated clock per element reads as a
       memory with a write port per clock, which sign-off's RTL comparison
       cannot map.
     - medium
     - Such stores are packed arrays.
     - Sign-off's ``rtl`` check passes at the slice (run
       ``gating-fw_slice-2``).
   * - 48
     - With the top's noise repair off, a long wire into a slice input
       broke the antenna rule that the router's own check passed.
     - medium
     - A diode beside each slice input away from the west edge.
     - Sign-off's antenna check (run ``signoff-13-2``).

   * - 49
     - Sign-off's crossing and equivalence checks must follow the clock
       through the gates, or every path between gated groups reads as a
       crossing.
     - low
     - The gates are the kit's cell behind ``fw_clock_gate``, which both
       checks follow.
     - Sign-off's crossings and equiv checks pass at both levels (runs
       ``gating-fw_slice-2``, ``signoff-13-2``).
   * - 50
     - Spare flops stand on the ungated tree, so a later fix that widens a
       gated group has less room.
     - low
     - Such a fix takes a spare flop and a spare ``mux2`` as its hold
       (plan, section Clock gating).
     - Not tried; the ECO stage's test edit in CI uses a spare buffer.
   * - 51
     - Gating shrinks the logic in a frozen outline, so the starting
       utilisation falls below the 62% that the requirements give.
     - medium
     - The slice's rows that its cells don't need at 62% become a
       placement blockage; the top's regions are sized at 64%, which
       measures 62%.
     - The floorplan and utilisation checks in CI: 62.0% and 61.9% (runs
       ``slice-floorplan-13``, ``ci-trial-14``).
   * - 52
     - A metal-only ECO holds every other net's wires, and a spare output
       under another net's Metal2 wire cannot be reached: six of the
       slice's 21 MUX2 spares in release 1.2, and by the pins' own shapes
       only 71 of 209 free spare outputs in the slice and 150 of 473 at
       the top on the first layouts of release 1.3.
     - medium
     - A Metal2 obstruction over each shape of every free spare output
       from the first global route to the final stage, with the spares
       held in place meanwhile; the final layout holds no obstruction.
     - ``make spare-access`` and its self-test in CI (209 of 209, 484 of
       484 on release 1.3), two stress ECOs on the slice that route 108
       and 629 edited nets with every other net held (run
       ``spare-access-1``), and one at the top that routes 251 nets once
       antennas are cured by metal bridges alone (run ``eco-stress-2``).
   * - 53
     - Keeping the spare outputs free changed the detailed routes, and 19
       of the slice's nets broke the antenna rule at sign-off though the
       global route's repair had found none.
     - medium
     - Antenna repair on the detailed wires after the first detailed
       route, while violations remain (one round served at both levels).
     - Sign-off's antenna check at both levels (runs ``spare-access-1``,
       ``signoff-13-3``).
   * - 54
     - The locked testbench let the parser's ``tcp_q`` stuck at 1 survive:
       no UDP header carried set bits where TCP keeps its flags.
     - medium
     - The testbench was renewed from the mutant patch: every UDP payload
       byte is ``0xFF``. ``make tb-patches`` stays for the next waiting
       test, with none waiting.
     - Run ``tb-renewal-1``: the mutant is caught by ``+test=reset``, and
       the slice's draw catches 28 of 30 and 18 of 20.
   * - 55
     - A macro kept idle by its test port: the kit's model selects the
       macro's clock by ``A_BIST_EN`` (``CLK_MUX``), so a fall of the
       select while ``A_CLK`` is high clocks the macro once, and the
       Liberty gives the select no arc, so no mode times it.
     - high
     - The test port stays tied off. ``A_MEN`` is gated by ``scan_en`` in
       each wrapper, a pin with setup and hold arcs, and the gate is timed
       in ``func`` and ``capture`` (plan, section Test mode).
     - ``make macro-idle`` at both levels: an assertion on every macro of
       both final netlists at every clock edge of the shift simulation
       (``A_MEN`` and ``A_BIST_EN`` low; none of 167,706 edges at the top
       enabled, against 85,055 on release 1.3). Self-test: one macro's
       gate tied open.
   * - 56
     - A change of ``scan_en`` next to an edge reaches ``A_MEN`` inside
       its setup or hold time, and simulation can't see it: the model
       checks ``A_MEN`` only at edges where it is 1, and the benches run
       without delays. The tester's sequence gave ``scan_en`` a latest time
       but no earliest.
     - medium
     - The sequence states ``scan_en``'s window against the mean clock
       arrival, as its budget is (plan, section Test mode). Static timing
       is the only cover.
     - ``make scan-enable-timing``: setup and hold of ``scan_en`` at the
       shift period, flat, and all 21 SRAM enables required among its ends.
   * - 57
     - The macros in capture run with the enables and addresses that the
       chains load, and the reference cannot know their outputs unless
       both sides start from the same contents. Presets made at an edge
       with ``scan_en`` at 0 would be read before the reference's.
     - medium
     - Both benches preset every macro's array and output register alike
       while shifting. On the tester the outputs are unknown and a pattern
       masks them (plan, section Test mode).
     - ``make capture-sim`` at both levels: 50 random states on every
       chain, each bit against the pre-scan netlist; 1,916 top flops and
       244 slice flops follow a macro output.
   * - 58
     - In capture the synchroniser is bypassed, and a window for ``rst_n``
       from 1.0 ns after the ``clk`` pin missed removal at the
       synchroniser's own flops by 1.26 ns at the slow corner; one ending
       4.5 ns after it missed a gate's enable by 0.25 ns.
     - medium
     - ``rst_n`` is clocked in ``capture`` from 0.5 to 1.5 ns after the
       mean clock arrival, stated in the integration notes.
     - Sign-off's ``capture`` mode at the top: recovery and removal at
       both corners (run ``capture-1``).
   * - 59
     - An assertion of ``rst_n`` within a capture cycle runs through the
       flops' clears into the logic and the slices' reset, arcs that the
       timer leaves out by default. With them on, it takes up to 12.1 ns at
       the slow corner.
     - high
     - The tester asserts ``rst_n`` only after the last shift edge and at
       least 20 ns before the launch pulse, and releases it in a pulse's
       window (plan, section Test mode).
     - Run ``capture-1`` (timing with clear arcs on). Open: the
       assertion's settling within that gap is timed by no mode.
   * - 60
     - After a metal-only ECO that uses a spare flop, the pre-scan netlist
       no longer holds the design, and the capture reference would be
       wrong.
     - low
     - The reference must then come from the changed netlist
       (``CAPTURE_REFERENCE``).
     - Stated; not run on an ECO netlist.
   * - 61
     - ``rst_n`` kept its ``func`` constraint in capture, a bound on the
       pin's wire with no hold check, though in capture it drives the
       registers' clears directly, so neither recovery nor removal was
       timed.
     - high
     - A clocked window in ``capture`` with minimum and maximum delays
       (row 58); the ``func`` constraint is unchanged.
     - Sign-off's ``capture`` mode (run ``capture-1``).
   * - 62
     - The top's repair for the crosstalk bound could add buffers without
       limit and hide them in the buffer count.
     - medium
     - The cells that the bound's repair adds are named ``xtalk_*`` and
       counted apart by the same script and origin.
     - ``make buffer-count`` prints them in a row of their own.
   * - 63
     - A reset-phase bar that asked for no count and no outcome could
       neither pass nor fail.
     - medium
     - ``make reset-phase`` asserts the slice's reset at least 200 times
       per corner at random points of a cycle, with the layout's delays
       and the timing checks on, and fails on a timing-check message, an
       X at a gate's output, a register off its reset value, too few
       resets or a bench that does not pass.
     - Its self-test: a reset register without its reset.
   * - 64
     - A static test drop against a 1.5% bar at a few mV could not fail,
       and its inputs were never seen to matter.
     - medium
     - ``make test-drop`` takes each case's activity from simulation of
       the final netlists and fails on a bar, on unannotated cells and on
       missing, empty or misaligned activity.
     - Its self-test: the capture activity a hundredfold fails the top's
       VDD drop.
   * - 65
     - Crosstalk was not analysed, and the long buses across the top's
       band carry 48 to 69% of their capacitance as coupling.
     - high
     - The bound: flat timing with each net's coupling counted twice late
       and not at all early. The top's ECO stage routes the long nets on
       failing paths at double spacing and repairs on the bound's reading
       of the files. Glitches are not analysed: no noise engine is
       installed.
     - ``make crosstalk-timing`` at both corners in ``func`` and
       ``capture``; its self-test raises one path's coupling threefold.
       Met on one layout (run ``crosstalk-1``); missed by 0.196 ns at two
       ends on the current one (row 70, run ``crosstalk-2``).
   * - 66
     - Every clock net above the leaves on double spacing found no room on
       TopMetal1 between its straps, and the trunks went round on lower
       layers, up to 0.9 ns later than the tree had priced them.
     - high
     - The top's clock nets are held to Metal2 to Metal5 from the tree on.
     - ``make clock-rule`` and run ``clock-rule-1`` (global route -1.41 /
       -1.05 ns before, -0.41 / +0.02 after).
   * - 67
     - The inverter that gates the macros' enables with ``scan_en`` is
       constant in ``func``, and electrical repair passed over it: it drove
       the top's nine macros across the die with 5.5 ns of slew.
     - medium
     - The placement stage's electrical repair runs with the test ports
       free.
     - Sign-off's electrical check at the top.
   * - 68
     - Placement repair left the slice's ``rst_n`` port driving three
       inverters with no buffer.
     - low
     - The buffer that the flow puts on ``rst_n`` in the slice is kept.
     - Sign-off's ``port_buffers`` item in the slice.
   * - 69
     - The crosstalk passes reroute hundreds of nets after the route
       stage's antenna repair, and five of them broke the antenna rule on
       Metal4 at sign-off (ratios 220 to 395).
     - high
     - Up to three rounds of antenna repair and detailed routing after the
       passes, as the route stage has.
     - Sign-off's antenna check at the top (run ``signoff-14-1`` before,
       run ``signoff-15-1`` after).
   * - 70
     - The top's ECO stage times the slices by their views, which hold no
       coupling, so a path that leaves a slice through its own long wire
       can miss the bound although the stage's reading meets it: two
       slice flops to ``scan_out[4]`` and ``[5]`` missed by up to
       0.196 ns.
     - medium
     - In the crosstalk passes the top's outputs that the slices drive
       (``scan_out`` and the header credits) are held to their output
       delays and 0.35 ns for the slices' own loss under the bound.
     - ``make crosstalk-timing`` (run ``crosstalk-2`` before, run
       ``signoff-15-1`` after).
   * - 71
     - The slices take their reset as synchronous, but it came from
       ``fw_init``'s done flag, which the synchronised reset sets at once,
       and the top registers that drive the slices' write and credit
       inputs were cleared at once too: 25 setup violations at the slow
       corner with the reset asserted at random points of a cycle, and
       the bench's credit check failed in 3 of 10 seeds (run
       ``reset-phase-1``).
     - high
     - Two flops without a reset take the done flag and drive the slices'
       ``rst_n``, so it changes at a clock edge. The slice write registers
       and ``req_credit`` have no reset. The credit pins are gated by a
       register that the synchronised reset clears at once, so they still
       drop as ``rst_n`` falls (row 72). In the two
       edges between the top's reset and the slices', a slice runs on and
       the top's queues drop its requests.
     - ``make reset-phase`` at both corners (run ``reset-phase-2``); the
       request store's proof, which now assumes the specification's
       shortest reset of four cycles.
   * - 72
     - The credit pins need a gate that the top's reset clears at once,
       since the slices' reset now comes two edges later. Written as logic
       it was rebuilt in the spine, and beside the ports it costs 0.165 ns
       of the slices' 3.4 ns output budget, which slice 3's credit, clocked
       0.18 ns after slice 0's, then misses by about 0.03 ns.
     - medium
     - Kit-cell gates, kept beside the ports' buffers from placement on. A
       register in their place does not fit the 10 um port rows. The miss
       is listed in ``signoff/pending``.
     - ``make flat-timing`` (runs ``top-credit-1``, ``top-credit-2``).
   * - 73
     - The reset, scan-enable and test-mode nets, constant in ``func``,
       carried 39 to 52% of their capacitance as coupling at the top, far
       above the clock nets above the leaves (0.1%).
     - medium
     - Every net of the three trees that feeds a buffer, an inverter, the
       reset bypass or a slice pin is routed at twice the layers' spacing
       (``static_double_space``); the nets at the flops' pins keep the
       default rule, as the clock's leaves do.
     - ``make coupling-report`` (runs ``static-rule-1``,
       ``static-rule-2``).
   * - 74
     - The tree stage's hold margin of 0.1 ns padded up to 806 scan data
       pins that met hold, and the buffer count then ran over release
       1.3's 5,527.
     - medium
     - The tree stage mends only the ends that miss hold at the top (the
       SRAMs' inputs keep their own delay cells): 5,551, still 24 over,
       and listed. A route-stage margin of 0.03 ns left the crosstalk
       bound 0.41 ns short.
     - ``make buffer-count`` (run ``top-hold-2``).
   * - 75
     - The slice's abstract gives each input's gate area with the layer at
       which the slice's own wiring first reaches the gate. The flow's
       antenna check counts the gate from that layer up, while sign-off's
       counts it from the pin's layer, so one Metal4 net into
       ``u_slice1/cfg_wr_data[42]`` passed the flow at ratio 882.99 and
       failed sign-off.
     - high
     - After the crosstalk passes, the ECO stage counts each slice input's
       gate area on every layer, and its antenna rounds cure what that
       reading finds. The passes keep the abstract's own reading, since a
       copy read from the floorplan on moved them (five passes instead of
       two).
     - Sign-off's antenna check at the top (runs ``antenna-lef-1``,
       ``top-antenna-2``, ``top-antenna-3``, ``top-leaves-1``).
   * - 76
     - The tree builder sized each slice's clock leaf as its clustering
       gave, and clocked ``u_slice3`` 0.18 ns after ``u_slice0``. The four
       slices share one set of port budgets, and slice 3's credit missed
       its 3.4 ns by 0.027 ns (row 72).
     - medium
     - The ECO stage sizes each leaf that drives a slice's clock pin alone
       for the earliest arrival, on the routed layout after the crosstalk
       passes, where that gains at least 0.02 ns (row 78). Sized in the
       tree stage, the leaves moved the passes, which diverged. Slice 3's
       credit now needs 3.308 ns.
     - ``make flat-timing`` (runs ``top-antenna-1``, ``top-leaves-1``).
   * - 77
     - A config frame writes boundary 5 of field 3 in slice 2, and
       ``rst_n`` falls in the cycle after the arbiter takes it into stage
       G. The clear reaches ``g_verdict``, ``g_kind``, ``g_key`` and
       ``odd`` at different times, and the slice write registers, which
       have no reset, sample the decode while it settles: a valid for
       slice 0 with part of slice 2's address and data. The slices'
       reset falls an edge later, so the slice stores that value in a
       boundary or rule row, which reset keeps, and it is used from the
       next commit on.
     - high
     - A slice takes a write from its pin registers only while its own
       reset is high. The first ``slice_rst_q`` flop samples the done
       flag gated with the synchroniser's last stage, ahead of the reset
       tree, so every edge that samples a partly cleared decode also
       samples the reset, and the slices drop that write.
     - ``make reset-write`` (runs ``reset-write-1``, ``reset-write-2``).
   * - 78
     - The ECO stage sized ``u_slice2``'s clock leaf from ``buf_8`` to
       ``buf_16`` for 0.008 ns of earlier clock at the pin. An earlier pin
       takes the same time off the slice's early output margin, and
       ``req_valid`` came out 0.005 ns short of the slice's minimum output
       budget at the slow corner.
     - low
     - A leaf leaves its as-built cell only where another cell clocks the
       pin at least 0.02 ns earlier. Every leaf of the reset mend's top
       kept its cell, and ``req_valid`` keeps +0.013 ns.
     - ``make flat-timing`` (runs ``top-reset-3``, ``top-leaves-2``).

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
