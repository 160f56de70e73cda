Home agent verification plan
============================

The block is verified by one self-checking testbench of the top, written from *Home agent interface*, and by a system bench with two tops (section "System case"). It drives the host link, and it models the eight fabric ports and the four clusters as the specification describes their peers. A reference model predicts every response, snoop result, recall and grant. A filter model tracks the expected entry of every way that the bench has touched, and ring debug reads compare it with the macros. The slice's sign-off runs the top bench with the slice instance ``u_slice0`` named, and every copy of the slice is exercised by the same runs. A small bench of one slice at its own ports, ``tb/ha_slice_tb.sv``, checks the response offers that the top's merge relies on (*Home agent plan*, section "Response merge"). The slice's sign-off counts it for mutants and coverage only, so it has no gate-level run.

Runs
----

Each run is one ``+test=NAME`` of ``tb/ha_tb.sv``. All of them run at both levels in sign-off's bench and gate-level checks, and in the landing checks.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus
     - Checked
   * - ``smoke``
     - ring basics, uncontended reads and writes, shared and exclusive fills with host traffic on their lines
     - link-to-fabric latency of at most 9 cycles, every response and message against the reference model
   * - ``random``
     - random host traffic and fills over a pool of lines in every slice
     - every response, snoop result and message
   * - ``same_line``
     - requests that meet on one line, with the follower taken at every cycle offset around the holder's end, fills behind writes and beside acknowledgments
     - one-at-a-time order on a line, read-after-write data, no lost wake-up
   * - ``hot_line``
     - one hot line a slice, three times the tracker deep, with fills of that line from every cluster
     - no deadlock with a full tracker, order and data on the hot line
   * - ``fill_evict``
     - fills and evictions on one set of every slice, with host traffic to the victims and to other lines of the set
     - one filter writer a set at a time, victim recalls before the new entry, waiting of host requests to a victim
   * - ``parity``
     - bad entries written through the ring debug path, a flipped tag bit, eight bad ways in one set, traffic on bad sets
     - recall from all clusters, bad ways never matched or written, ``PARITY_LOG``, refused debug writes while a slice runs
   * - ``credits``
     - full recall queues, fills at their credit limit, link stalls, slow clusters, and 24 reads to each of four to eight slices held at a stalled link until all are stored, then the link let go
     - credit limits at both ends, link backpressure, back-to-back lines of one slice, and for the held reads, each slice served exactly one round after its last line from the second round until a slice runs out, and a beat in every cycle while four or more slices hold lines
   * - ``core_reset``
     - core reset with its peers in the middle of a fabric write burst, and at power-up, then six more at random points with one slice stopped and, in two of them, a parity error logged
     - outcome after reset, ring state kept, credits after the clear walk, and ``STATUS`` of every slice and the top at 0 and ``PARITY_LOG`` not valid when read from 16 ring cycles into the reset
   * - ``ring_reset``
     - ring reset in mid-traffic, with a debug command in flight and a frame on its way
     - traffic undisturbed, ring registers at reset values, core configuration kept, a frame in the first ring cycle after release
   * - ``first_cycle``
     - a request offered from the release of reset, a fill in the first cycle after its credit, a request held through a core reset, and two ring frames back to back from the first ring cycle after a ring reset released 1 ps before or 1 ps after a ring edge
     - each is taken in the first cycle that the specification allows, and both frames are carried out whichever edge the synchronizer takes the release on
   * - ``workload``
     - every slice busy, then one slice saturated with recall-free reads
     - ``FIGURE slice_cycles_per_line`` and ``FIGURE tracker_entries`` for the throughput goal, and the activity for power
   * - ``sustained``
     - for 2,500 cycles, a host request to one slice offered in every cycle (70% reads, over 300 lines, at most six outstanding a set) and a fill of its lines from every cluster holding a credit (at most two a set), with the fabric answering 4 to 7 cycles after it takes a read and 1 to 4 after a write and the clusters answering at once, then the same load for 800 cycles over 40 lines of every slice
     - no host request or fill waits more than 1,000 cycles, which is about twice what serving the slice's work in turn takes, and the load reached the slice

``make check-entries`` repeats ``hot_line``, ``same_line`` and ``workload`` on copies of the RTL at 12 and 24 tracker entries, so that the workload run holds each count to its own line rate of ``99 / TRACKER_ENTRIES`` cycles.

Directed cases from the plan reviews
------------------------------------

Each finding of *Design review* that needs a test has one here. The cases below came from the second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - Check
   * - A fill of line X that meets an older host write of X (fabric write outstanding) and a fill of Y in X's set from another cluster, sent 1 to 8 cycles before or after it, with Y placed in a free way or evicting a slow victim
     - ``fill_evict`` (``fill_behind_write_and_set_writer``, four passes)
     - the grant of X comes after the write's fabric response, the order of the two grants is taken as the order in which the slice took the fills, X, Y and the victims end in the ways the filter model gives for that order, and a first fill that evicts is granted after its victim's acknowledgment
   * - A flipped tag bit that makes the way of line V, held exclusive, name line X of the same set
     - ``parity`` (``tag_bit_error``)
     - the host write of X recalls all four clusters and leaves the bad way as it was, and a later host read of V recalls its holder before the fabric read
   * - Credits after power-up and after a core reset
     - ``core_reset`` (``credits_after_reset``, ``recall_credits_after_reset``)
     - no acknowledgment or fill credit before the clear walk ends, exactly four of each per cluster, four recall-channel messages taken without a returned credit and the fifth only after one, and the first fill after its credit served
   * - Fabric error on one of eight outstanding reads of one slice
     - ``smoke`` (``error_among_reads``)
     - only that read's response carries the error status

System case
-----------

The accelerator carries two home agents on the same clusters and HBM, so the system bench ``tb/ha_system_tb.sv`` places two tops on RTL side by side. Each has its own host link, and the sixteen fabric ports share one memory model. The lines are split by ``la[11]``, which keeps every slice and set of both agents in use. Each link has its own tags, with bit 15 naming the agent, and one reference model predicts the responses of both links.

Each cluster has its three channels to each agent. We model it with one cluster model per agent, which holds the lines that its agent homes and sends fills only for them. The two models of a cluster share the memory image and the coherence record, which is all that two disjoint sets of lines have in common.

A run goes through the steps below, with both agents working at once.

- On lines of one slice and set in each agent, cluster 1 takes the line exclusive and writes it, a host read recalls it and must return the cluster's data, cluster 2 shares it, and a host write recalls both.
- Nine fills into one set of each agent, the ninth evicting.
- Mixed traffic, 400 requests a link with 40% writes, fills from every cluster, silent drops, cluster writes, fabric errors and stalls on the link and fabric.
- A core reset of both agents, the fabric and the clusters, taken in the middle of a fabric write burst with 2,000 more requests a link on their way.
- On each link a request in the first cycle in which it can be taken, one held from the release and one offered in the cycle after ``link_req_ready`` rises (the seed decides which link takes which), and a fill in the cycle after each agent's first fill credit.
- The directed steps again on lines held before the reset, then 300 requests a link, and a drain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Where
   * - data, status and snoop of every response beat on both links, and the link that carries it
     - reference model, at every beat
   * - no grant against another cluster's copy, no host access at the fabric past a copy that it must recall
     - coherence record, at every grant and fabric access
   * - each line served by one agent only
     - reference model, at every host request, fabric request, recall, grant and fill
   * - recalls and grants of the directed steps
     - a filter model of each agent
   * - quiet ports during reset and the clear walk, no credit before the agent's own ``link_req_ready`` rises
     - every cycle, each agent
   * - no tracker entry left busy after the reset
     - the drain: every request answered, every fill granted and every credit home at both agents

``make system`` builds the bench in Verilator, with the RTL's assertions on, and in the team's simulator, and runs each with ``+seed=1`` and ``+seed=2``. All four runs passed on the frozen RTL of 2359bd9, on the RTL of 8b6e934, which registers the response arbiter's inputs, and on the RTL of 9041370 (the landing checks of c53c66f). On the last they answer 1,519 to 1,529 host requests and grant 853 to 925 fills in 7,781 to 8,155 cycles, and 48 to 53 requests are outstanding when the reset falls. The landing checks run it as ``ci-system``.

The bench must fail on two bad cases in ``tests/cases``, and ``make system`` runs both.

- ``system_wrong_home.patch`` sends the host requests of one directed line to the agent that does not home it. The read then misses that agent's filter and returns memory older than the cluster's write, and the home rule, the coherence record, the snoop prediction and the link check all report the fault.
- ``system_one_agent_reset.patch`` leaves agent 1 out of the reset in mid-traffic. Its link stays ready through the reset, and the reset-window check reports it, followed by the fabric model taking the last beats of agent 1's write burst as writes that no host request asked for.

The following are not covered by the system bench.

- It is not part of sign-off, whose bench has one top, so it has no gate-level, coverage or mutant runs.
- The rings are held idle.
- Only one split of the lines is run, and no line reaches both agents outside the first bad case.
- A reset of one agent alone is outside the specification and runs only as the second bad case.
- The cluster models take the end of the clear walk from both agents' ``link_req_ready`` together. The two agents leave it in the same cycle in every run, and a per-agent check in the bench covers the credits.

Gate-level and four-state runs
------------------------------

Sign-off's gate-level check runs every run above on the synthesized and the final netlist of each level from three random start states and from all ones. The project's own reset check (``make check-reset``) runs the RTL top in four states, with both reset pins low from the start, and fails if any control output is still unknown after reset. The scan check (``make check-scan``) shifts a pattern through every chain of both levels on the layout netlists.

Coverage and mutants
--------------------

Sign-off's coverage check holds the runs to 90% of the RTL's lines and branches at both levels. Its mutant check draws 30 mutants over all modules and 20 in control logic, and the runs must catch 85% and 70% of them. A surviving mutant gets a better check, never a change to the design.

Mutant survivors
~~~~~~~~~~~~~~~~

We ran the mutant check on both levels with the committed draw and with the draw of seed 3, and again with both draws on the RTL of 9041370 (mutants-slice-6, mutants-top-6, mutants-top-7, mutants-slice-s3-4, mutants-top-s3-4), which numbers some mutants anew. The runs named below and their survivor lists before and after are in the record *Mutant survivors at both levels*. Each survivor was read in the mutated netlist and run in the bench. Where the specification fixes an outcome that the mutant changes, a check was added. Where it does not, the reason is given. "Timing only" means that the mutant moves a transfer within the freedom that *Home agent interface* leaves, so no check written from it can fail.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Mutant (run)
     - Change
     - Outcome
   * - slice 9 (mutants-slice-1)
     - a fabric write response is also written into the line buffer, into row 0 of the write's own slot
     - equivalent. The slot holds only that write's data, which has left for the fabric before the response comes, a write completion carries zero data, and the next read in the slot writes both rows before either is read. A host write copy delayed by that cycle is waited for by the issue.
   * - slice 12 (mutants-slice-1), top 17 (mutants-top-1), slice 13 (mutants-slice-6), top 18 (mutants-top-6)
     - a line-buffer macro reads in every cycle
     - equivalent. The fabric write-beat register and the response beat registers each take the macro output only in the cycle after their own read, so the extra reads are never used. Sign-off's rule for unused RAM reads did not finish on these levels.
   * - slice 2 (mutants-slice-2)
     - a slice's line stays offered to the response arbiter without the two-cycle pause after each offer
     - killed by the slice bench, which fails an offer in either of the two cycles after another (run mutants-slice-5). The top's merge has hidden it at the block's ports since the response column of 8b6e934, which keeps a granted slice out of three decisions. Since 9041370 the offer is held until the grant by design, so this mutant is no longer drawn.
   * - slice 26 (mutants-slice-2)
     - tracker entry 6's data-ready flag is inverted, so a write that takes its data through the line buffer issues before its copy or never
     - killed by ``smoke`` (``late_second_beat``), which sends a write with its second beat 12 cycles late from every tracker entry of every slice, so that the slice decides it before its data are whole (run mutants-slice-5)
   * - slice 94 (mutants-slice-1, mutants-slice-6), slice 8 (mutants-slice-s3-1, mutants-slice-s3-4)
     - the status copy for the ring is renewed while its handshake is in flight
     - timing only. The ring receives a newer status. Every field is a level or a sticky flag, and a status may be a few ring cycles old, so a newer value is one the design could have shown. The held-data rule of the crossing is not visible at the ports.
   * - slice 104 (mutants-slice-1)
     - the response descriptor of slot 3 is loaded in every cycle in which slot 3 is the lowest free slot
     - equivalent. It is loaded only while slot 3 is free, the allocation that takes the slot loads it again in the next cycle, and the header is read for the response before the slot is released.
   * - slice 111 (mutants-slice-1)
     - host reads no longer take the fast issue path
     - timing only. A read with nothing to wait for still issues in the next cycle through the ordinary issue select, so the latency (7 cycles) and the throughput (6.6 cycles a line) are as before. Only the order between reads of different lines that are ready in one cycle changes.
   * - slice 12 (mutants-slice-6), top 9 (mutants-top-s3-4)
     - the filter update pick's priority mask keeps one entry four places too long, or drops it four places too early, after the entry last served
     - timing only, as read from the RTL. The pick still falls back to the lowest waiting entry when no masked entry waits, so every waiting entry is served within two rounds of the pick, and only the order of updates within a round changes. No wait at the ports moves past what the ``sustained`` bound allows.
   * - top 107 (mutants-top-6)
     - tracker entry 0 of slice 1 takes every recall or grant that leaves as its own
     - killed by ``sustained`` (its load over every slice), in which entry 0 of each slice waits to send while another entry's message leaves, and the lost recall or grant hangs the request (run mutants-top-7)
   * - top 4 (mutants-top-1)
     - cluster 3's acknowledgment credit counter spends an owed credit when a place is freed in the same cycle
     - equivalent under the protocol. The four credits leave in the four cycles after the clear walk, and a place is freed only by an acknowledgment, which needs a recall of a line that a granted fill has put in the filter. None can exist that soon after a reset.
   * - top 20 (mutants-top-1)
     - the wavefront cell of cluster 1 at one diagonal ignores whether its row already has a grant (the row term, as read in the mutated netlist)
     - timing only. A slice's message may then be taken by cluster 1 in the same cycle as by another cluster. Each destination of a message may take it in any cycle, so only the delivery time changes.
   * - top 7 (mutants-top-s3-1)
     - in slice 4, a write copied from the fourth place of the input queue is taken from the place two further on while the queue's head is at place 0 or 1
     - killed by ``credits`` (``writes_queued_behind_writes``). The wrong copy marks the place of a write that goes straight to the fabric as finished, and the place is freed and written again before that write has left. The check stalls each slice's fabric port behind three such writes and a late fourth at every head place, with four reads waiting to refill the freed places, then lets the fabric take one beat in four. (run mutants-top-s3-3)
   * - top 13 (mutants-top-s3-1), top 14 (mutants-top-s3-4)
     - grant bit 5 (place 1, cluster 1) is taken as set in the free-row and free-column terms of the later diagonals
     - timing only, as read from the RTL. Place 1 can then send only to cluster 1, and cluster 1 take only from place 1, in a cycle. The rows rotate by one place a cycle, so every slice reaches place 1 within eight cycles and no message waits for good.
   * - top 16 (mutants-top-s3-1), top 17 (mutants-top-s3-4)
     - entry 0 of cluster 1's acknowledgment queue is loaded whenever the write pointer rests on it, push or not
     - equivalent under the protocol. The entry still holds a waiting acknowledgment only when all four places are full, which with four credits takes four pushes in a row, and the round robin of each slice over four clusters takes the oldest of them no later than the cycle after the fourth push. ``acknowledgment_bursts`` in ``smoke`` drives this case, sixteen acknowledgments into one slice in four cycles.
   * - top 20 (mutants-top-s3-1), top 21 (mutants-top-s3-4)
     - slice 2's acknowledgment round robin never gives cluster 1 the priority
     - timing only. Cluster 1 is still served whenever no cluster with priority asks, and no cluster has more than four acknowledgments to send, so none waits for good.
   * - top 30 (mutants-top-s3-1)
     - tracker entry 13 of slice 6 recalls an evicted line from cluster 1 as well
     - killed by ``fill_evict`` (``eviction_from_every_entry``), which starts an eviction from every tracker entry of every slice behind 0 to 14 held writes, with victims held only by clusters 2 and 3 (run mutants-top-s3-2)
   * - top 90 (mutants-top-s3-1)
     - the snoop result of one line slot of slice 6 is also written in cycles without a decision
     - not killed, and not worked out in full. The extra write takes the C-stage registers, which after the slot's own decision hold that decision until the next one, so in the cases read it repeats the same value. Whether a later decision can name the busy slot was not settled. On the RTL of 9041370, ``random`` caught it (mutants-top-s3-4), though no check aims at it.
   * - top 107 (mutants-top-s3-1), top 108 (mutants-top-s3-4)
     - one tracker entry of slice 6 leaves its filter-update wait when the update register is busy rather than when its update is loaded
     - not killed. The entry's update can then be loaded twice. The second write either repeats the first or fails its tag check and replays the request, so only timing changes, as read from the RTL and not proved.
   * - slice 0 (mutants-slice-s3-1, mutants-slice-s3-4)
     - a hit in a higher way no longer loses to a hit in a lower way
     - not killed. Two good ways of one set can hold the same tag only after a ring debug write, and the specification gives no outcome for such a set.
   * - slice 16 (mutants-slice-s3-1)
     - the victim search never reaches ways 6 and 7 by their not-recently-used bits
     - killed by ``parity`` (``victim_in_upper_ways``), which writes a full set with the bit clear in ways 0 to 5 and expects the next fill to evict way 6 (runs mutants-slice-s3-2 and mutants-slice-s3-3)
   * - slice 21 (mutants-slice-s3-1), slice 24 (mutants-slice-s3-4)
     - one line slot is never freed (slot 15 in slice 21)
     - not killed. A host request enters only while three slots are free, so 31 slots serve as well as 32 and only the moment of a wait can change. With the link stalled, every slice sent 30 or 31 reads to the fabric with and without slice 21 (``credits``).
   * - slice 22 (mutants-slice-s3-2)
     - a fill's filter lookup reads its set with bit 4 clear
     - killed by ``smoke`` (``filter_address_sweep``), in which every swept line is now taken over by the next cluster's exclusive fill, which must recall the first holder, for every set bit in both states (run mutants-slice-s3-3). ``random`` caught it by chance in mutants-slice-s3-1 but not in mutants-slice-s3-2.
   * - slice 29 (mutants-slice-s3-1)
     - a debug write also passes the debug read stage
     - timing only. The write's acknowledgment crosses one or two core cycles early, the write is in the macro before any later ring access reaches the slice, and ``DEBUG_DATA`` is loaded only by reads.
   * - slice 91 (mutants-slice-s3-1)
     - the error flag of slot 21 is written by the completions of every other slot
     - killed by ``credits``, which fills every slice's slots with reads while the link is stalled, with a fabric error on about half of them (runs mutants-slice-s3-2 and mutants-slice-s3-3)
   * - slice 99 (mutants-slice-s3-1, mutants-slice-s3-4)
     - ``DEBUG_COMMAND`` busy is cleared when any ring command crossing ends, a ``CONTROL`` write's included
     - not killed. It needs a debug command written while a ``CONTROL`` write crosses. A ``CONTROL`` write made during a core reset stays in its crossing until the clear walk ends, and a debug read written behind it then waits, but busy reads clear too early only in the few ring cycles between the two acknowledgments, which a ring read every six ring cycles cannot aim at. No check was written. The refused flag, which the same crossing could clear, is checked after a ``CONTROL`` write in ``parity``.
   * - slice 108 (mutants-slice-s3-1, mutants-slice-s3-4)
     - a filter update may start during the clear walk
     - equivalent. No update can be pending then, because the tracker is reset and the ports stay closed until the walk ends.
   * - slice 109 (mutants-slice-s3-1)
     - input queue entry 2 reloads its fast-write flag in every cycle
     - caught by ``workload`` in runs mutants-slice-s3-2 and mutants-slice-s3-3, where a fabric write carried other data than its host write, after the top's response column had changed the traffic's timing. No check aims at it.

Two points came out of this work that the specification should settle.

- A slice holds at most 30 responses while the link is stalled, because two line slots are kept for requests already in its pipeline. *Home agent interface* says that a host request waits only while every one of the 32 slots is taken. A check of 32 held responses fails on the design, so it is not in the bench.
- The outcome of a lookup that finds two good ways with the same tag, which only a debug write can make, is not specified.
