Design review
=============

Before design work began, the plan was checked against the requirements by working concrete cases through it cycle by cycle and recomputing its budgets: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock and power plans, and the hazards of the pipeline itself. Only faults that could be shown with a failing case were kept. Each is listed below with its severity, the fix now in *Home agent plan* (or the reason for none), and the test or run that covers it.

Severity is high for a wrong outcome, a deadlock or a layout that cannot close, medium for a wrong outcome in a rarer case or a budget whose margin is used up, and low for a budget error that still leaves margin. A finding counts as covered only once every run named for it has passed. The state column says what has run so far.

- Tests are named by their testbench run (``+test=NAME``). All eleven runs pass on the RTL at both levels, with ``TRACKER_ENTRIES`` at 15, and on the netlists of both levels in sign-off's gate-level check.
- The two protocol models (one of the messages, one of the slice pipeline) are in ``model/``. Their four runs of ``make model`` passed at commit 014dd79 (*Protocol models*).
- Layout checks are named by their run in ``runs/runs.csv``. Both levels have been routed to GDS.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - Three ways to overwrite a live filter entry of one set. A fill evicts way 5 while an older host read, still waiting for its recall, will write way 5 afterwards. Two fills to one set both take the same invalid way. A host read of the victim's line passes C, because the evicting entry holds the fill's line and not the victim's. In each case a later host access skips a recall that it needs.
     - high
     - C parks every filter writer behind a live entry that will write the same set, so writers of one set run one at a time. An evicting fill carries the victim's line into the C compare. Every filter write re-reads the set in the port cycle before it and checks the tag. A ring debug write is refused unless ``STATUS.STOPPED`` is set.
     - ``+test=fill_evict`` (fills, evictions and host traffic on one set), pipeline model
     - testbench run and models passed
   * - 2
     - Lost wake-up. The holder of line X completes in the cycle in which a new request for X is in C, C still sees the holder and parks the request behind it, and nothing wakes it. Replay deadlock. R1, W2 and R3 to X chain up, and W2's replay parks behind R3, which waits for W2.
     - high
     - C decides on the tracker's next state, so an entry released in that cycle is free and is no holder. A parked entry waits for every older live entry of its line and every older writer of its set, and a replay keeps its entry and never waits behind a younger one.
     - ``+test=same_line`` (same-line bursts with completions at every cycle offset), pipeline model
     - testbench run and models passed
   * - 3
     - Full tracker. At 16 entries the holder of one line and 15 requests parked behind it fill the tracker. A new request holds C while it waits for an entry, and the woken entry cannot pass C to replay.
     - high
     - A new request enters C only when an entry is free, and otherwise waits in I. Replays take the macro port and C ahead of new requests.
     - ``+test=hot_line`` at the built 15 entries and at 12, the smallest count, pipeline model
     - passed at 15 entries and at 12 and 24 (``check-entries`` in the landing checks), model passed
   * - 4
     - A core reset alone in the middle of a four-beat fabric write. The fabric takes the next request after the reset as the old write's remaining beats, and late read responses match reused identifiers.
     - high
     - The core must be reset together with the link's transaction layer, the memory fabric and the clusters. *Home agent integration*, section "Resets", and *Home agent interface*, section "Core reset", state this.
     - ``+test=core_reset`` (core and peer models reset in a fabric write burst), ``+test=first_cycle`` (a request offered in the first cycle that ``link_req_ready`` is high after the reset)
     - passed
   * - 5
     - A parity error on a filter read had no defined outcome. If the error clears a presence bit, a host write skips the recall and the fabric is written while a cluster holds the line.
     - medium
     - A parity error in any way of the set makes the line count as held by all four clusters. Bad ways stay out of the victim choice and are logged in ``PARITY_LOG`` (*Home agent interface*, section "Filter parity"). The first fix also rewrote a bad way whose tag matched, which finding 14 showed unsafe, and bad ways are now never matched or written by a request.
     - ``+test=parity`` (bad entries written through the ring debug path)
     - passed
   * - 6
     - A register behind a clock gate whose enable is low during reset never sees its synchronous reset. A busy tracker entry survives a reset in mid-traffic, and a gate-level run from a random start state keeps its power-up values.
     - medium
     - The clock-gate wrapper (``ha_clock_gate``) opens its gate while reset is asserted. The fix is in the RTL.
     - ``+test=core_reset`` and ``+test=ring_reset`` in mid-traffic, on RTL and on the netlist from a random start state, and the four-state simulation after reset (run checks-01)
     - RTL runs, the four-state simulation (checks-39) and the gate-level runs of both levels from random starts passed (signoff-slice-39, signoff-top-37)
   * - 7
     - The entry loop was about 100 cycles, not 98. At 16 entries that is 6.25 cycles a line, and the throughput goal (1.05 x 96 = 100.8 cycles a loop) kept less than one cycle of margin.
     - medium
     - The entry is released in the cycle its last fabric beat is captured at the port, C sees it free in that cycle, and issue may go straight from C. The loop is at most 99 cycles, a ratio of 1.031 against the goal's 1.05 at any entry count.
     - ``+test=workload``, which prints ``FIGURE slice_cycles_per_line`` and ``FIGURE tracker_entries`` for the goal
     - passed, 6.6 cycles a line at 15 entries and 4.125 at 24 (``make check-entries``), ratio 1.031 at both
   * - 8
     - A host read for ownership would give the host a writable copy that no filter bit records. A later cluster fill is then granted exclusive while the host still holds the line.
     - medium
     - The host has only read and write. *Home agent interface*, section "Request", states that the host does not cache these lines.
     - ``+test=smoke`` and ``+test=random`` (every opcode against the reference model), message model
     - testbench runs and models passed
   * - 9
     - At 35 um the west column cannot carry the roughly 1,300 vertical wires south of slice 7, the outline height left no room for channels, and M7 over the slices cannot be reached from the column.
     - high
     - The column is 55 um, with 2,500 usable tracks on M3, M5 and M7 for about 1,270 wires. The outline leaves three channels between slice pairs, planned at 5.4 um and built at 7.02 um in a 272.16 by 544.32 um outline. M7 over the slices is not counted (*Home agent plan*, sections "West column" and "Die outline").
     - placement and trial global route of the top with its congestion map (layout-08), then detailed routing
     - routed with no global-route overflow and no DRC (layout-37, layout-39), after a cell-free strip beside each slice and a route by congestion alone
   * - 10
     - Every macro input needs 50 ps of hold, and the kit's delay cells are all fractional drives, which the cell list removes. Up to 5,000 hold buffers a slice were missing from the cell and area budget.
     - medium
     - The macros' clock pins hang on their own branch about 30 ps early. The remaining one or two buffers on each of the 864 macro inputs of a slice were counted in its 24,000-cell estimate (*Home agent plan*, section "Clock tree").
     - hold of the placed and routed slice at FF, and the slice's cell count with its hold buffers
     - hold at FF passes in sign-off (+1.7 ps, signoff-slice-39). The slice holds 32,332 placed cells with its hold and port buffers, against the 24,000-cell estimate (layout-39).
   * - 11
     - Macro power alone is about 1.7 W/mm2 over the block. The earlier split gave the top 2.2% of the 3%, little for a grid that carries nearly all the current from the pads, and gave the slice 0.8%, far more than its short local paths drop.
     - medium
     - The limit is split 0.5% for the slice and 2.5% for the top, and the top is fed from M9 strap segments under pads at most 50 um apart on each rail (*Home agent plan*, section "Power").
     - IR checks of the slice and of the top
     - passes with the grid now in the flow: slice 0.45% and top 0.43% (irgrid-01, irgrid-02), where the first grid read 1.90% and 11.2% (signoff-slice-39, signoff-top-37). The slice's own check feeds its pin pieces whole, so the M6 drop from the top's vias to the ends of each piece, about 0.1% by hand, is counted at neither level
   * - 12
     - The L-stage budget of 730 ps left out the skew and clock derate between the filter macro and its capture flops.
     - low
     - Restated as 668 ps after 65 ps of skew and derate, with about 30 ps returned by the early macro clock (*Home agent plan*, section "L stage budget"). The figures rest on typical-only macro views and are estimates.
     - setup timing of the placed slice at SS with its clock tree
     - setup at SS passes in sign-off after the tree and routing, +12.4 ps over the whole slice (signoff-slice-39)

Checked and found sound
-----------------------

These items were worked through in the same way, by reading and arithmetic, and no fault was found.

- A host read that misses the filter, followed through I, L, C, T and R to its response. ``+test=smoke`` passed.
- Credit flow on the cluster channels, where no credit waits for a resource that in turn waits for that credit. ``+test=credits`` and the message model passed.
- The 7-cycle request latency against the 9-cycle limit. Every request checked in ``+test=smoke``, ``+test=first_cycle`` and ``+test=core_reset`` reached the fabric in 7 cycles.
- The pin count of each edge against the outline. Pins are placed on every edge of both levels (layout-04, layout-08).
- The tracker compare at 24 entries within the C cycle. The built tracker has 15 entries, and no run has timed 24.
- Five-bit identifiers for 24 tracker entries and 32 line slots.
- Port budgets counted from the mean clock arrival at the port registers. They are checked once the levels have clock trees.

Later work that changes the architecture gets the same check, and its findings join the table above.

Second review of the plan
-------------------------

A second review read the plan and the requirements again, with the design already built, and worked four more cases through them. Each was then run as a directed check on the design as it stood (*Home agent verification plan*, section "Directed cases from the plan reviews").

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 18 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 13
     - A fill of line X finds an older host write of X, whose fabric write is outstanding, and an older fill of Y in X's set. With one park link the fill waits for only one of them. Behind the fill of Y alone it is granted before the write ends, and behind the write alone it can pick the way that the fill of Y is evicting.
     - high
     - None needed. The built tracker keeps a wait mask of every older entry that conflicts by line, by victim or as a writer of the set, replays only when all have gone, and counts a parked request as a writer of its set.
     - ``+test=fill_evict``, ``fill_behind_write_and_set_writer`` with the fills of X and Y sent in both orders, each into a free way and over a slow eviction, each slice judged by the order its grants show
     - passed on the RTL as built
   * - 14
     - A flipped tag bit makes the way that records line V, exclusive in one cluster, name line X of the same set. A host write of X sees the bad way match, recalls X from all clusters, none of which gives up V, and rewrites the way for X. The record of V is lost, and a later host read of V misses the filter and returns stale data.
     - high
     - A bad way never matches a tag, is never a victim and is never written by a request, and stays until the ring rewrites it. Every request to its set recalls from all four clusters, and a fill that finds all eight ways bad is granted without an entry. Before the ring rewrites a bad way, the clusters must give up the set's lines (*Home agent interface*, section "Filter parity").
     - ``+test=parity``, ``tag_bit_error``
     - failed on the RTL before the fix, passes after it
   * - 15
     - The accelerator carries two home agents on the same HBM and clusters. If a line can reach both, one grants it to a cluster while the other reads or writes it without a recall. A core reset of one agent forces a reset of the clusters, which loses the other agent's recalls and acknowledgments and leaves its tracker entries busy for good.
     - high
     - Every line has exactly one home agent, for host requests and fills alike, and both agents are reset with the fabric and the clusters (*Home agent integration*, section "Two instances"). The block itself cannot see the other agent.
     - ``make system``, two agents on shared clusters and memory with a reset of both, the fabric and the clusters in a fabric write burst (*Home agent verification plan*, section "System case")
     - passed on the RTL as built in Verilator and the simulator with two seeds, and fails on both of its bad cases (a line sent to the wrong agent, an agent left out of the reset)
   * - 16
     - The starting credits of the cluster channels were not stated. If clusters start with full credits, a fill sent while the filter is still being cleared is lost. If they send their first credits as pulses, pulses sent while the agent is still in reset are lost and the first recall never leaves.
     - medium
     - None needed in the design, which already matched the specification's credit table. The specification now also states that no credit pulse is sent at reset in either direction (*Home agent interface*, section "Credits").
     - ``+test=core_reset``, ``credits_after_reset`` and ``recall_credits_after_reset``, after power-up and after a core reset
     - passed on the RTL as built
   * - 17
     - With the link stalled, a slice holds 30 host responses, while the specification said that a host request waits only once all 32 line slots are taken. A bench that counts on 32 waits for two responses that never come.
     - low
     - The specification was wrong, not the slice, which holds back two slots for the requests that it has already launched. It now states the slice's rule, a host request waits while fewer than three line slots are free (*Home agent interface*, section "Tracker and buffers").
     - ``+test=credits``, every slice sends exactly 30 reads to the fabric while the link is stalled
     - passed on the RTL as built (bench of both levels)

Changes after the review
------------------------

The build changed the plan in the ways below (*Home agent plan*, section "Departures from the first plan"). They have not yet been worked through in the same way, so no finding is recorded against them.

.. list-table::
   :header-rows: 1

   * - Change
     - What has run on it
   * - 15 tracker entries instead of 16
     - every testbench run at 15 entries, ``+test=workload`` at 6.6 cycles a line
   * - slice 210.2 by 59.4 um, top 272.16 by 544.32 um with 7.02 um channels, slices of a pair unmirrored
     - placement of both levels (layout-04, layout-08)
   * - response skid queue of 7 places
     - every testbench run, none with a measure of idle link cycles
   * - slice resets registered per unit, fabric request port as a registered skid stage
     - every testbench run, placement of the slice
   * - ring byte stages without reset, ``ring_in_valid`` low during a ring reset
     - ``+test=ring_reset``
   * - wait mask per tracker entry in place of a park link
     - ``+test=same_line``, ``+test=hot_line``, ``+test=fill_evict``
   * - each slice's ``rsp_avail`` and ``rsp_two`` registered in the column ahead of the response arbiter, so a granted slice sits out three decisions and a line reaches the link one cycle later
     - every testbench run at both levels and the two-agent bench, with the merge's assertions on beat order, grant spacing and no idle link cycle after an eligible line; the assertions fail with the stale offer left unmasked and with the queue cut to 4 places
   * - clock split by the part of the tree each level owns (top trunk 230 ps and 22 ps, slice 265 ps and 76 ps with its SRAM branch, top registers within 2 ps of the slices' span), in place of 300 / 250 ps and 40 / 40 ps
     - the clock check on layout-39 (clock-split-01, -02) and on signoff-make-01, where the block met 439 ps and 87 ps and the trunk's share was missed by 1.7 ps
   * - hold budget at the slice boundary, 25 ps at inputs from top registers and -9 ps at fabric and scan inputs, in place of zero
     - hold-budget-01 to -04, flat timing in both modes at FF (flat-01, flat-03), sign-off of both levels in signoff-make-01
   * - supply pins of the slice cut into 10.8 um pieces over continuous straps, 2 um M8 and M9 at a 6 um pitch, own M5 straps over the line-buffer macros
     - grid, IR, routing, DRC and LVS of both levels (irgrid-01, irgrid-02, signoff-make-01); the slice fed at the top's vias misses its share (irgrid-03)
   * - ``BUFx6f`` repeaters every 100 um on the top's long column nets, and the column registers beside the arbiter
     - topcol-01 to topcol-07, sign-off slack of the top in signoff-top-make-01
   * - rotating priority in the tracker's recall and grant sender and its replay, filter update and fabric issue picks, in place of the lowest entry first
     - ``+test=sustained`` at both levels, which fails on the fixed priority with a fill waiting over 1,000 cycles
   * - the slice's response offer held as a level from the cycle after the pop until the grant is seen, so that one slice can be picked every four cycles, and the merge picking only with two free places
     - ``+test=credits`` (the merge order phase, which fails on the pulsed offer), the slice bench's ``+test=offers``, and ``+test=workload`` at 12, 15 and 24 entries, 4.125 cycles a line at 24 (``make check-entries``)
   * - the core's side of the status handshake reset by the ring node's reset through its own synchronizer, and the clock gates of the held crossing registers shut in reset
     - ``+test=core_reset`` (the status phase, which fails when the handshake stops in a core reset), the crossing check of sign-off
   * - two delay stages ahead of the top's ring node, so that the first ring byte after a ring reset reaches slice 0's node a cycle after that node leaves reset
     - ``+test=first_cycle`` (the late release phase, which fails without the stages)
