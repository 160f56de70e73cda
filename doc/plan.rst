Home agent plan
===============

The home agent sits between one host link and the accelerator's HBM. Host requests enter on the west edge and are hashed by line address to one of eight identical slices. Each slice resolves coherence against the four device cache clusters, then reads or writes memory through its own fabric port on the east edge. The slices' responses are merged back onto the link. The top also switches recalls and grants from the slices to the clusters, brings the clusters' acknowledgments and fills back to the slices, and carries a configuration ring on its own clock.

We build it as two levels. The slice (``ha_slice``) is hardened once and placed eight times as ``u_slice0`` to ``u_slice7``, slice 0 at the south. The top (``home_agent``) holds the shared routing and the eight slice instances. Both levels are signed off, and timing is also run flat across them.

What is seen at the ports and in the ring registers is specified in *Home agent interface* and is not repeated here.

Data flow
---------

A host read with no contention and no recall takes this path:

- The link queue at the middle of the west column takes the header. Ingress hashes the line address to a slice, takes one of that slice's request credits and drives the registered request bus along the column.
- The slice queues the request (I), reads the filter set and decides the hit (L), compares the line against its tracker and allocates an entry (C), then issues the fabric read from that entry (T).
- The four fabric response beats are written into the line buffer. The slice offers the line to the top (R), and the response merge moves its two beats through the mux tree to the link register.

A write takes the same path with its two data beats kept beside the header in I, and leaves as four fabric write beats. A recall leaves the slice on its recall port, crosses the crossbar in the north strip and goes out on the cluster's recall channel. Acknowledgments come back down the column by slice number, and fills by the address hash.

Slice
-----

Ports
~~~~~

Every slice port is on ``clk`` unless noted. Every output that crosses to the top comes straight from a flop, and every input goes to a flop before any logic. There are two exceptions. The filter macro's address may be reached from an input through exactly one register, and ``mf_req_ready`` passes one select (see below). The boundary between top and slice therefore costs only wire and buffers.

The resets, the slice number and ``mf_req_ready`` needed more care than the first plan gave them. The first placed slice (run layout-04, record *Slice outline at the first synthesized netlist*) missed setup only on paths from ``rst_n``, which the RTL then used directly as the synchronous reset of several units across up to 207 um of the slice, and from ``mf_req_ready``, which passed 11 gates. As built:

- ``rst_n`` and ``ring_rst_n`` are each registered once per unit at the slice boundary, and ``slice_id`` once per clock domain. Every slice unit therefore leaves reset one cycle after the top's last reset register, and all slices still leave it in the same cycle.
- The fabric request port is a registered skid stage. A skid register sits beside the port register, the issue side sees only the registered skid flag, and ``mf_req_ready`` is the last select in front of the port's valid flags and one input of the gate that opens the port register's clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, already synchronized and distributed by the top, used synchronously
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, synchronous to ``ring_clk``, distributed by the top
   * - ``slice_id``
     - in
     - 3
     - slice number, a constant set by the top
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - bits 7:0 are the core chains and bit 8 the ring chain. The outputs are tied low in RTL until the chains are stitched.
   * - ``init_done``
     - out
     - 1
     - the filter clear walk that follows a core reset has finished
   * - ``req_valid``
     - in
     - 1
     - a request beat for this slice
   * - ``req_beat``
     - in
     - 1
     - 0 for a header beat, 1 for the second data beat of a write
   * - ``req_write``
     - in
     - 1
     - header beat only: 1 for a write, 0 for a read
   * - ``req_tag``
     - in
     - 16
     - header beat only: host tag
   * - ``req_line``
     - in
     - 31
     - header beat only: ``la[33:3]``, from which the slice rebuilds ``la[2:0]`` with its own number
   * - ``req_data``
     - in
     - 256
     - write data, on both beats of a write
   * - ``req_credit``
     - out
     - 1
     - pulse for one cycle when one whole request has left the input queue
   * - ``rsp_avail``
     - out
     - 1
     - a response line is offered, from the cycle after the slice takes it from its response queue until the slice sees its grant
   * - ``rsp_two``
     - out
     - 1
     - that line is two beats of read data rather than one write completion
   * - ``rsp_grant``
     - in
     - 1
     - pulse in cycle t: the slice drives the head line's beats with ``rsp_valid`` in cycle t+1 and, for a two-beat line, t+2
   * - ``rsp_valid``
     - out
     - 1
     - response beat
   * - ``rsp_hdr``
     - out
     - 32
     - response header in the link's format
   * - ``rsp_data``
     - out
     - 256
     - response data
   * - ``mf_req_valid``, ``mf_req_write``, ``mf_req_id``, ``mf_req_addr``, ``mf_req_data``, ``mf_req_last``
     - out
     - 1, 1, 5, 34, 128, 1
     - this slice's fabric request, passed by the top to its east-edge ports
   * - ``mf_req_ready``
     - in
     - 1
     - fabric request ready
   * - ``mf_rsp_valid``, ``mf_rsp_id``, ``mf_rsp_data``, ``mf_rsp_last``, ``mf_rsp_error``
     - in
     - 1, 5, 128, 1, 1
     - fabric response
   * - ``rcl_valid``
     - out
     - 1
     - a recall or grant for the crossbar
   * - ``rcl_type``
     - out
     - 2
     - 0 ``RECALL_INV``, 1 ``RECALL_SHR``, 2 ``GRANT_S``, 3 ``GRANT_E``
   * - ``rcl_dest``
     - out
     - 4
     - destination clusters, one bit each. A grant has exactly one bit set.
   * - ``rcl_line``
     - out
     - 34
     - full line address
   * - ``rcl_entry``
     - out
     - 5
     - tracker entry number
   * - ``rcl_ready``
     - in
     - 1
     - the message is taken in a cycle with ``rcl_valid`` and ``rcl_ready`` both high. The top raises it once every destination cluster has taken the message.
   * - ``ack_valid``
     - in
     - 1
     - an acknowledgment, which the slice accepts in every cycle (no ready)
   * - ``ack_cluster``
     - in
     - 2
     - the cluster that acknowledged
   * - ``ack_entry``
     - in
     - 5
     - tracker entry copied from the recall
   * - ``fill_valid``
     - in
     - 1
     - a cluster fill
   * - ``fill_cluster``
     - in
     - 2
     - the cluster that asks
   * - ``fill_excl``
     - in
     - 1
     - 1 exclusive, 0 shared
   * - ``fill_line``
     - in
     - 31
     - ``la[33:3]``
   * - ``fill_credit``
     - out
     - 1
     - pulse for one cycle when a fill has left the slice's fill queue
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring bytes on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring bytes on ``ring_clk``, from a flop

The top starts each slice with ``REQ_CREDITS`` (4) request credits and ``FILL_CREDITS`` (2) fill credits after reset. A write is two beats on the request bus. The header beat has ``req_beat`` at 0, the header fields, and the line's first 32 bytes on ``req_data``. The data beat has ``req_beat`` at 1 and the second 32 bytes. A read is one header beat, and its ``req_data`` is ignored. Beats of different requests to one slice never interleave, but a write's two beats may have idle cycles between them.

``rsp_avail`` and ``rsp_two`` are held while a line is offered. After a grant in cycle t, they describe the slice's next line from cycle t+2. In cycle t+1 they still offer the granted line, so the top grants the slice again only on flags from t+2 or later.

The fabric ports are on the slice's east edge. Every other pin, ``clk`` included, is on the west edge, where the column reaches it. Pins on both edges are on M4 and M6. The clock pin sits at the middle of the west edge.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - input queue of ``REQ_CREDITS`` requests, fed on credits from the top, with a write's data kept beside its header
   * - L
     - filter read, eight-way tag compare, parity check and hit decision, registered one cycle after the macro's clock edge
   * - C
     - line address compared against every tracker entry, park-or-allocate decision and the entry and line-slot numbers registered, in one cycle
   * - T
     - the tracker entry sends its recalls, waits for their acknowledgments, issues to the fabric and completes
   * - R
     - response queue toward the top

A request whose line is held by an older entry parks in a new entry and waits for every older live entry of that line, not only the youngest. A request that will write the filter, or that parks, also waits for every older live writer of its set, and a writer counts as one until the end of the cycle in which its filter write lands. When all of them have completed, the parked entry replays through L and C, because the filter result it read earlier may be stale. A replay keeps its entry and never waits behind a younger entry. Replays and filter updates take the single macro port ahead of new requests. The protocol models found that the first rules, one park link to the youngest holder and writers that stopped counting in their own write cycle, let two fills take one way and let a fill be granted ahead of an older host write (*Protocol models*, Counterexamples).

These rules keep the filter and the tracker consistent:

- C decides on the tracker's next state. An entry released in the same cycle counts as free and is no holder to park behind, so no wake-up is lost.
- A new request enters C only when an entry is free. Otherwise it waits in I, and a replay never waits behind it.
- A request that will write the filter (a fill, or the update after a recall) parks in C behind any live entry that will write the same set. Writers of one set therefore run one at a time.
- A fill that must evict carries the victim's line address, and C compares new requests against it too. A host request for the victim parks behind the eviction.
- Every filter write re-reads the set in the port cycle before the write, checks that the way still holds the expected tag, and writes both ways of that macro. L reads no set between the two cycles.
- A debug write of a raw filter entry from the ring is carried out only while the slice is stopped and its tracker is empty.

Snoop filter
~~~~~~~~~~~~

The filter holds 256 sets of 8 ways of 32-bit entries, 64 kbit in all, as one row across the four ``fakeram_256x64`` macros with two ways in each macro. The set is ``la[10:3]`` and the tag ``la[33:11]``. The entry format and the parity rule are given in *Home agent interface*, section "Filter parity". The macro has no write mask, so every update is a read-modify-write of both ways in one macro.

After a core reset the slice walks all 256 sets and writes them invalid, one set a cycle in all four macros at once. ``init_done`` rises when the walk ends, and the slice's ports stay closed until then.

The slice hash (``la[2:0]`` exclusive-ORed with the 3-bit fold of ``la[33:3]``) is computed by the top for requests and fills, and a slice rebuilds ``la[2:0]`` from its own number. Each bit of the slice number is an exclusive OR of 11 or 12 address bits, a tree four gates deep, which fits the ingress cycle beside the credit check.

Tracker and line buffer
~~~~~~~~~~~~~~~~~~~~~~~

The tracker has ``TRACKER_ENTRIES`` entries, set in ``ha_pkg`` within 12 to 24. Each entry holds the slice-local line address (31 bits), the request class, the filter way and state, the pending-recall and acknowledgment masks, the fabric and response state, its line slot, and for an evicting fill the victim's line address. The plan had a park link to the youngest holder. As built, each entry keeps a mask with one bit for each entry, set in C to the live entries it must wait for, and replays once all of them are released. The mask holds the entries of its line or victim line and, for a request that will write the filter or parks, every live writer of its set. Parked requests to one line therefore still replay in their order of arrival. The host tag is kept with the line slot in the response unit. We counted about 120 bits an entry. The synthesized tracker holds 2,142 flops at 15 entries (run synth-entries15). About 123 bits an entry are per-entry fields, close to the count, and about 300 flops are registers that the entries share (the recall message, the pending filter update, the replay and fast-issue paths). C compares a new line against every entry's line and victim line, 2 x 24 compares of 31 bits at the largest entry count.

The line buffer is the four ``fakeregfile_64x64`` macros used as 64 rows of 256 bits. One row holds one link beat, two rows a line, so it has 32 line slots. Slots are allocated apart from tracker entries, and a host request also waits in I while every slot is taken. A read frees its tracker entry in the cycle its last fabric beat is captured in the slice's port register, and its slot once the response has left. An entry's life therefore stays close to the fabric round trip, which sets the throughput. The write mask lets a 128-bit fabric beat write half a row.

The fabric identifier ``mf_req_id`` is the tracker entry number. Five bits cover 24 entries and 32 line slots.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

One slice sustains ``TRACKER_ENTRIES`` lines per entry lifetime. The fabric round trip is 96 cycles, from the cycle a read is accepted at the slice's fabric port to the cycle its last response beat arrives there. The entry's own loop adds three cycles.

.. list-table:: Entry loop of a recall-free read
   :header-rows: 1

   * - Cycle
     - Event
   * - k
     - C allocates the entry, registered at the end of the cycle
   * - k+1
     - issue select into the fabric request register, straight from C when no recall is due
   * - k+2
     - request accepted at ``mf_req_*``, the round trip starts
   * - k+98
     - last response beat at ``mf_rsp_*``, captured at the end of the cycle
   * - k+99
     - entry released, and C may allocate it again in this cycle

The entry is busy for at most 99 cycles, which is 99 / 16 = 6.19 cycles a line at 16 entries and 99 / 15 = 6.6 at the 15 entries that were built (see Sizes set by the first synthesis). The specification's throughput goal holds the measured line interval times the entry count to at most 1.05 x 96 = 100.8 cycles. The loop gives 99 / 96 = 1.031 at any entry count. One more cycle (100, ratio 1.042) still passes, two more (101, ratio 1.052) fail. The testbench prints ``FIGURE slice_cycles_per_line`` from a run that saturates one slice with recall-free reads, and ``FIGURE tracker_entries``.

.. list-table:: Throughput as measured by ``+test=workload``, at 15 entries in the testbench of both levels and at 12 and 24 in the entry-count check (``make check-entries``)
   :header-rows: 1

   * - ``tracker_entries``
     - ``slice_cycles_per_line``
     - ratio, against at most 1.05
   * - 12
     - 8.250
     - 1.031
   * - 15
     - 6.6
     - 1.031
   * - 24
     - 4.125
     - 1.031

The measured interval is exactly 99 / ``TRACKER_ENTRIES`` at every count, so the built loop is the planned 99 cycles and the response path keeps up with it (see Response merge).

Without recall or contention, the 9-cycle limit from the link port to the fabric port is budgeted as follows.

.. list-table:: Request latency
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 0
     - top, west edge
     - request header accepted into the link queue
   * - 1
     - top
     - hash, credit check and slice select, registered on the request bus
   * - 2
     - slice
     - input register
   * - 3
     - slice
     - filter address into the macro
   * - 4
     - slice
     - L stage result registered
   * - 5
     - slice
     - C stage decision registered
   * - 6
     - slice
     - issue select into the fabric request register
   * - 7
     - port
     - request at ``mf_req_*``

That is 7 cycles, and two are spare. A write's first fabric beat is taken from the input queue and bypasses the line buffer. The testbench checks the 9-cycle limit on every request of ``+test=smoke``, ``+test=first_cycle`` and ``+test=core_reset``, and in the landing checks each of them reached the fabric 7 cycles after link acceptance, reads and writes alike.

L stage budget
~~~~~~~~~~~~~~

The L stage starts at the filter macro's clock edge and ends at the capture flops of the hit decision. The macro view is typical only, so these figures are estimates until a characterized view exists.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1111
   * - setup uncertainty
     - -33
   * - macro clock to ``rd_out``, 218 ps in the view with the 10% derate that a typical-only view carries
     - -240
   * - capture flop setup (``SDFHx1`` needs 26 to 28 ps at SS, we keep 50)
     - -50
   * - derate on the logic, 5% of the period as an upper bound
     - -55
   * - skew and clock derate between the macro and the capture flops
     - -65
   * - left for compare, parity and hit decision
     - 668
   * - the macro clock branch, about 30 ps early (see Clock tree)
     - +30
   * - available with the early branch
     - 698

At SS a loaded gate (``NAND2x1``, ``XOR2x1`` or ``AOI22x1`` at 40 ps input slew and 5.8 fF load in the kit's LVT SS Liberty) takes 46 to 52 ps, so 668 ps holds about 13 such stages. The parity tree over 32 bits is five levels deep and runs beside the 23-bit tag compare (one exclusive-NOR level and a five-level AND tree). Combining hit and parity and selecting the way take about four more levels, about 10 in series, which leaves about three stages for the wire from the macro pins.

The placed slice has been timed only before its clock tree, with ideal clocks (run layout-04). No L-stage path was among its setup misses, which all started at input ports. The budget stays an estimate until a run with a clock tree and extracted parasitics times it.

Top
---

Link ingress and request bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A two-beat link queue sits at the middle of the west column, and ``link_req_ready`` comes from a register. Ingress hashes the line address and holds a request credit counter for each slice. It sends a header beat only when its slice has a credit, and a write's data beat follows without a credit of its own. A request without a credit waits at the head of the queue, because the host's order to one slice must be kept.

The request bus is registered once after the hash, in cycle 1 of the latency budget, and runs north and south along the column from its middle with a valid for each slice. The farthest slice pins are about 230 um from that register, which buffered wire on M5 and M7 crosses in a small part of the cycle.

Response merge
~~~~~~~~~~~~~~

The merge gives the link to one slice for a whole line, round-robin over the slices that offer a line. The arbiter sits at the middle of the column beside the link register. Each slice's ``rsp_avail`` and ``rsp_two`` are registered in the column (``column_avail`` and ``column_two`` in ``u_merge``), and the arbiter picks from these copies, so the wire up the column has one cycle and the arbitration the next (see Column repeaters). The arbiter picks ahead, so the next line is granted while the current one is still in flight.

A slice offers its next line as a level. It pops the line from its order of completion in cycle p, raises ``rsp_avail`` with the line's ``rsp_two`` in p+1, and holds both until it has seen the grant. The line buffer fetch needs three cycles (row 0, row 1, the second beat register), so the offer goes up while the line is still being fetched. A grant can come no earlier than p+2, because the top registers it from an offer it saw, and in p+2 beat 0 is already in ``rsp_data`` and row 1 is being written to the second beat register one cycle before it is driven.

.. list-table:: One slice's line, picked as early as it can be
   :header-rows: 1

   * - Cycle
     - Slice
     - Merge
   * - p
     - pops the line and reads row 0
     -
   * - p+1
     - ``rsp_avail`` and ``rsp_two`` rise, row 0 goes to ``rsp_data``, row 1 is read
     - column registers take the flags
   * - p+2
     - row 1 goes to the second beat register
     - picks the slice (cycle d)
   * - t = d+1
     - sees ``rsp_grant``
     - masks the slice
   * - t+1
     - drives beat 0, pops its next line (its new p)
     - masks the slice
   * - t+2
     - drives beat 1, offers the next line
     - masks the slice
   * - t+3
     -
     - may pick the slice again, on its next line

The flags at the slice pins describe the granted line until t+1, and the column register shows them until t+2. The arbiter therefore masks a slice in the three cycles after it picked it (``rsp_grant``, ``grant_last`` and ``grant_before_last``), and the slice is picked at most once every four cycles. That is 4.0 cycles a line, against the 99 / 24 = 4.125 that the largest entry count needs (*Home agent interface*, section "Tracker and buffers"), so the tracker loop stays the limit at every entry count (see Throughput and latency). Run ``test=workload`` gives 6.600 cycles a line at 15 entries and 4.125 at 24 (the RTL built with 24 entries as the entry-count check builds it), a ratio of 1.031 at both. Three cycles would need the slice to drop its offer in the cycle after the grant, from the ``rsp_grant`` pin through logic into ``rsp_avail`` and the line buffer's read. We keep that pin going straight into flops, because four cycles cover 24 entries.

The data travel through a registered mux tree: a register for each pair of slices, one for each half, then the link register. Every slice is the same number of registers from the link, so a line whose ``rsp_grant`` pulse is in cycle t reaches the link register in t+4 whichever slice sent it, and a line picked in d is there in d+5. Only the 22 defined header bits travel through the tree, so a beat is 278 bits.

The tree never stalls. A skid queue at the link absorbs ``link_rsp_ready``, and the arbiter holds a count of the places its granted beats hold. It adds a line's beats when it picks the line and takes each back one cycle after the beat leaves on the link, so the queue can never overflow, whatever the tree's depth. This is credit-based flow control as described in *Investigating Switch Scheduling Algorithms to Support QoS in the Multimedia Router*, section 2 (Flow Control), where the buffer needed is set by the loop and not by the length of the path.

The queue has 7 places, the link register and six behind it. The link carries one beat a cycle, so the arbiter picks nothing in the cycle after a two-beat line. A line picked in d leaves the link register in d+5 and d+6 while the link is ready, and its places count as free from d+6 and d+7. In a cycle d where the arbiter may pick, the line picked in d-1 has at most one beat, so the beats still counted are those that reach the link register in d to d+4, at most five. Seven places let the arbiter pick a two-beat line in every such cycle. It picks any line only when two places are free. A write completion would fit in the last place, but taking it there would let a stream of write completions pass over a read line for as long as the link stalls every other cycle.

With the offers held, every slice that holds a line is eligible except in the three cycles after its own pick, and the priority moves past each winner. Every slice that holds a line therefore gets one line in each round, whatever the phase of its offers. The arbiter can pick in every cycle except the one after a two-beat line. In a cycle where it may pick, at most three slices are masked, and only one when every line has two beats. The link therefore carries a beat in every cycle while four slices hold lines, or two hold read lines and sent no write completion in the three cycles before. It idles only in these cases:

- Fewer than four slices hold lines, and fewer than two of them hold read lines and sent no write completion in the three cycles before. A slice fills two link cycles in four with a read line and one with a write completion.
- A line popped in p reaches the link register in p+7 at the earliest, so the link idles ahead of the first line after a quiet spell.

The merge asserts the rules that this argument rests on:

- Every slice's beats follow its grant by one cycle, and a second beat comes exactly when the arbiter read ``column_two`` high, so no stale flag was used.
- Grants to one slice are at least four cycles apart.
- When some slice is unmasked with ``column_avail`` high in cycle d, the link register holds a beat in d+5. Either a line is picked in d, or the line picked in d-1 has a second beat that reaches the link register in d+5, or fewer than two places are free. In the last case six or more places belong to beats that are in the link queue by d+5, of which at most five can leave in d to d+4.

The slice asserts that a grant finds its line offered and out of the first fetch cycle, and never comes in the cycle after another grant.

Recall crossbar
~~~~~~~~~~~~~~~

The crossbar in the north strip moves recalls and grants from the eight slices to the four clusters with a wavefront arbiter over an 8 by 4 array, slices as rows and clusters as columns, as described in *Investigating Switch Scheduling Algorithms to Support QoS in the Multimedia Router*, section 4. Each slice's message is copied into a register at the north edge, with a mask of the clusters it still owes. A cell requests when its slice's message still owes its cluster a copy and the top holds a recall credit for that cluster. Each row and each column gets at most one grant a cycle, so each cluster receives one message a cycle. The wrapped diagonal that is served first moves on every cycle, so that every slice in turn heads every column.

A recall to several holders therefore reaches them over several cycles, one cluster at a time. The top raises ``rcl_ready`` for one cycle once the mask is empty. Each slice offers one message at a time, so messages from one slice reach each cluster in the order the slice sent them.

Acknowledgment and fill routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Acknowledgments and fills enter at the north edge into a queue per cluster and per channel, four places each. An acknowledgment goes to the slice named in it. A fill goes to the slice given by the hash of its address, and carries ``la[33:3]`` down. Each slice takes at most one acknowledgment and one fill a cycle, round-robin over the clusters that have one for it. A fill also needs one of that slice's fill credits, while an acknowledgment needs none because a slice accepts one in every cycle. This is the demand-driven round-robin over senders that have both a message and a credit, as described in *Investigating Switch Scheduling Algorithms to Support QoS in the Multimedia Router*, section 5.

The two channels have separate queues and credits, so a fill that waits can never hold back the acknowledgment that would release it.

Credit counters
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Place
     - After reset
     - Returned by
   * - request, one per slice
     - column middle, in ingress
     - ``REQ_CREDITS`` (4)
     - ``req_credit``
   * - slice fill, one per slice
     - north strip
     - ``FILL_CREDITS`` (2)
     - ``fill_credit``
   * - cluster recall, one per cluster
     - north strip
     - ``CLUSTER_CREDITS`` (4)
     - ``cl_rcl_credit``
   * - acknowledgment and fill places, one each per cluster
     - north strip
     - 0, then 4 sent to the cluster after the clear walk
     - a place freed in the top's queue
   * - response skid places
     - column middle
     - 7 beats
     - a beat leaving on the link

Four request credits cover the request loop. A credit taken in cycle 1 of the latency budget is returned when the request leaves I, in cycle 3 at the earliest. The ``req_credit`` pulse leaves the slice from a flop in cycle 4 and is counted at the end of that cycle, so the credit can be used again in cycle 5, four cycles after it was taken. Four credits then carry one request a cycle to a slice, which is the most the link can deliver.

Ring nodes
~~~~~~~~~~

The ring enters at the south edge and passes the top's node (node 8) in the south strip, then the nodes of slices 0 to 7 on their way up the column. From slice 7 it returns down the column and is registered once more in the south strip, so that ``ring_out_*`` leaves from a flop beside its pins. That register is a fixed delay, not a node. The frame and register maps are in *Home agent interface*, section "Configuration ring".

A frame may start in the first ring cycle after ``ring_rst_n`` is released, while the synchronized reset is still held for a few cycles. The top's node and its status synchronizers therefore run without reset, and so does the input byte stage of every slice node. They keep nothing from one frame to the next and fill from ``ring_in_valid``, which the sender must hold low while ``ring_rst_n`` is asserted (*Home agent interface*, section "Ring reset"). Only the exit register's valid is reset.

The first node with a reset in the byte's way is slice 0's, and its framing registers (``middle_valid``, the byte position) are the first that the reset holds. We count ring edges from E1, the edge on which the synchronizer's first flop takes the release. The reset passes five registers, so the node runs normally from E6. The first byte enters the first of six stages without reset on the edge after the release, E2 at the earliest. The six are two input delay stages and three node stages in the top, and the slice node's input stage, ahead of slice 0's framing registers. It reaches them on E8, two cycles after the node leaves reset. When the release falls just before an edge and the synchronizer takes it one edge late while the sender starts on time, the node leaves reset on E7 and one cycle of margin is left. The two delay stages exist only for this margin. Without them the byte met the reset on that late edge, slice 0 dropped the header and every node framed the stream from the address byte. Each later slice node sees the byte four cycles after the one before it, and the exit register leaves reset one cycle before the nodes.

Reset distribution
~~~~~~~~~~~~~~~~~~

Both reset synchronizers (``ha_reset_sync``) sit in the south strip, and both pass each edge of their pin through two plain flops. The kit's one flop with an asynchronous set and clear (``DFFASRHQNx1``, LVT and RVT) passes the cell list, since its longest stacks are two up and three down. We still use plain flops, because no scan flop in the kit has an asynchronous clear and every register resets synchronously, so nothing needs the assertion sooner. Each synchronizer is followed by one register in the south strip and then by one register copy for each destination (each slice, and each of the top's own units), placed near that destination. Every slice therefore enters and leaves reset in the same cycle. The path from the south strip to slice 7 is about 480 um, which one hop covers well inside a cycle, and the copies must not be merged by synthesis. Inside the slice each unit registers its reset once more (see Ports).

Clocks, resets and test
-----------------------

- Every data path is on ``clk``, 900 MHz (1111 ps). The ring nodes are on ``ring_clk``, 100 MHz and asynchronous to ``clk``. In the shift mode both clocks run at 100 MHz and keep their names.
- Configuration reaches the core through a synchronized request and acknowledge with the data held still, and status returns the same way. Synchronizers (``ha_sync``), clock gates (``ha_clock_gate``) and SRAMs (``ha_sf_ram``, ``ha_line_ram``) sit behind wrappers, so crossing and scan checks see one structure for each.
- The core's side of the status handshake is reset by the ring node's reset through a synchronizer of its own, and not by the core reset. It keeps running through a core reset and carries the reset values of the status bits to the ring. The core loads the status word only while its request and the synchronized acknowledgment are both low. That happens outside a ring reset only once the ring node has seen the request low, and inside one only while the node is itself held, because the core sees the node's reset and its release after the node does. After ``rst_n`` is asserted, the ring node holds the reset values within 14 ring cycles. The reset takes six core cycles to the status bits. A word loaded just before then is still carried, and the reset values follow in the next handshake, so at most three legs on the ring side and two on the core side pass. A leg takes up to four edges of its clock (two synchronizer flops, one more if the first flop goes metastable, and the edge that acts). *Home agent interface* gives 16 ring cycles.
- The held registers of the command crossing (the ring node's command fields, the core's result and refusal) have no reset, and their clock gates stay shut in reset, so a reset of either side leaves them still for the other side to take. A command that the core takes again after a core reset waits for the clear walk, hundreds of core cycles after the ring node has taken any acknowledgment from before the reset.
- A core reset drops every request in flight, so the link's transaction layer, the memory fabric and the clusters must be reset with the core. A ring reset alone does not disturb traffic, and the core keeps its configuration until the ring writes it again. *Home agent interface*, section "Reset", gives what each reset does at the ports.
- The clock-gate wrapper uses ``ICGx1_ASAP7_75t_L``, opens its gate while reset is asserted so that every gated register sees the reset, and takes ``scan_en`` on the cell's test pin. The gates of the crossing's held registers are tied out of reset.
- Full scan uses mux-D scan flops (``SDFHx1`` and up, LVT). Chains never mix the clock domains. Each slice has eight core chains and one ring chain. The top joins them into 16 core chains and 2 ring chains. Core chain j runs through chain j mod 8 of slices 0 to 3 for j below 8 and of slices 4 to 7 otherwise, then through the top's own core flops near its end. Ring chain 16 runs through slices 0 to 3 and ring chain 17 through slices 4 to 7.
- A lockup latch (``DLLx1``, transparent while its clock is low) follows every exit of a chain from a slice, 4 on each chain and 72 in all. They belong to the top and sit in the column beside each slice's ``scan_out`` pins.
- Once the clock tree is built, each level reorders the flops of every chain so that flops on one leaf net of the tree follow one another, and puts a lockup latch of the same kind, clocked from the launching flop's leaf net, where the chain crosses to another leaf net with its shift hold slack under the repair margin. A chain keeps its flops and its ends (record *Scan chains ordered on the clock tree*).
- With ``test_mode`` high both reset synchronizers are bypassed, so scan controls the resets from the pins.

We estimated about 720 flops a slice core chain and 3,100 a top core chain. The slice holds more flops than planned (see Sizes set by the first synthesis), and the scan shift check on the placed levels (run checks-01, record *Project checks on the placed levels*) found these lengths:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Lengths
   * - ``ha_slice``
     - 8 core, 1 ring
     - 7,855
     - 953 or 954 a core chain, 230 the ring chain
   * - ``home_agent``
     - 16 core, 2 ring, 72 lockup latches
     - 69,756
     - 961 to 4,244

Top core chain 0 holds 954 + 3 x 953 + 428 = 4,244 flops, the last 428 being its share of the top's own registers. One load of the longest chain takes 4,244 cycles, 42.4 us at 100 MHz. Every chain gave its pattern back after exactly as many cycles as it has flops.

Cell list and thresholds
------------------------

The cell-list script (``scripts/cell_list.py``) reads the installed kit at build time and writes the dont-use list that every step uses, hold repair and ECOs included. It only removes cells.

.. list-table::
   :header-rows: 1

   * - Rule
     - Examples of cells removed
   * - fractional drive
     - ``NAND2xp5``, ``INVxp67``, ``AOI21xp33``, ``ICGx2p67DC``
   * - four or more transistors in series in the kit's transistor netlist
     - ``AND4x1``, ``NAND4xp75``, ``NOR4xp25``
   * - SLVT flops, latches and clock gates
     - every sequential cell of the SLVT library
   * - buffers and inverters above x12
     - ``BUFx16f``, ``BUFx24``, ``INVx13``, ``CKINVDCx14``
   * - no transistor netlist in the kit, so the stack cannot be checked
     - the extra flops that have only a Liberty view, and the SRAM-flavoured cells
   * - signal pins in LEF but no Liberty view
     - cells that cannot be timed

Flops, latches and clock buffers are LVT. SLVT is held to at most 28% of the logical instances at each level, with fill, decap and tap cells left out of the count.

Sizes set by the first synthesis
--------------------------------

The plan derived these figures before any synthesis. The measured column gives what the build produced and the run that produced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned value
     - Measured
     - Run
   * - cells per slice
     - 24,000, hold buffers included
     - 24,564 at 16 entries, 23,851 at 15, neither with hold buffers
     - synth-slice, synth-entries15
   * - ``TRACKER_ENTRIES``
     - 16, then chosen within 12 to 24 to bring the slice nearest 24,000 cells
     - 15
     - record *Tracker entry count from the first synthesis*
   * - flops per slice
     - about 5,900
     - 7,855 at 15 entries
     - synth-entries15, and the scan shift check of checks-01
   * - cell area per slice, flops as scan flops
     - 4,008 um2
     - 4,562 um2 (24,529 cells, 16 entries)
     - record *Slice outline at the first synthesized netlist*
   * - slice outline
     - 198.5 um by 57 um
     - 210.2 um by 59.4 um
     - layout-04
   * - cells at the top
     - 12,000
     - 16,679, of which 6,916 registers
     - the netlist of layout-06 to layout-08
   * - die outline
     - 260 um by 520 um
     - 272.16 um by 544.32 um
     - layout-08

Each tracker entry costs about 700 cells, so 15 entries come 149 cells below the estimate and 16 come 564 above it. We set 15, which the plan's rule gives. Note that the rule compared synthesized counts, which hold no hold buffers, while the 24,000 estimate included them. The hold buffers of the 864 macro inputs (see Clock tree) will take the placed slice above 24,000 cells. The specification's size check reads the synthesized netlist against 1.5 times the limit file's planned cells (48,000 for the slice, 24,000 for the top), so 72,000 and 36,000.

The top came out about 4,700 cells above its estimate. As the RTL stands, the response merge alone holds 13 beat registers of 278 bits (four pair registers, two half registers, the link register and six queue places), 3,614 flops and more than half of the top's registers. The estimate did not count them in full.

Floorplan
---------

Slice area
~~~~~~~~~~

Utilization is the synthesized standard-cell area, scan flops included, over the core area less the macro outlines. It starts at 53% in the slices. The slice's core fills its outline, since it has no ring and takes its supply on straps.

The cell area is the cell count times an average cell area. We measured the average from the kit's LVT SS Liberty for a mix typical of this slice, with only cells that the cell list keeps (drives of x1 and up, at most three transistors in series). The flop share of the mix follows from the flop count below.

.. list-table:: Average cell area for the slice mix (areas from the kit's LVT SS Liberty)
   :header-rows: 1

   * - Group
     - Cells averaged
     - Mean area (um2)
     - Share of cells
     - Area per cell (um2)
   * - scan flops
     - ``SDFHx1``
     - 0.3645
     - 22%
     - 0.0802
   * - scan flops, stronger
     - ``SDFHx2``
     - 0.3791
     - 2%
     - 0.0076
   * - clock gates
     - ``ICGx1``
     - 0.2624
     - 0.5%
     - 0.0013
   * - inverters
     - ``INVx1``, ``INVx2``, ``INVx3``
     - 0.0583
     - 10%
     - 0.0058
   * - buffers, hold buffers included
     - ``BUFx2``, ``BUFx3``, ``BUFx4``
     - 0.0875
     - 15%
     - 0.0131
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 0.0875
     - 18%
     - 0.0158
   * - three-input gates
     - ``NAND3x1``, ``NOR3x1``, ``AND3x1``, ``OR3x1``
     - 0.1239
     - 6%
     - 0.0074
   * - AND-OR and OR-AND gates
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``AO21x1``, ``OA21x2``
     - 0.1208
     - 18%
     - 0.0217
   * - exclusive OR and NOR
     - ``XOR2x1``, ``XNOR2x1``, ``XOR2x2``, ``XNOR2x2``
     - 0.1677
     - 6%
     - 0.0101
   * - adders and wide gates
     - ``FAx1``, ``MAJx2``, ``AO222x2``, ``AO32x2``
     - 0.1604
     - 2.5%
     - 0.0040
   * - all
     -
     -
     - 100%
     - 0.167

The flop share comes from this count, at 16 entries:

- input queue, 4 requests of a 48-bit header and 512 bits of write data: 2,240
- input register: 306
- tracker, 16 entries of about 120 bits: 1,920
- fabric port registers, request and response: 306
- response output register: 291
- L and C stage registers, filter write path: about 400
- recall, acknowledgment and fill ports, ring node and control: about 400

That is about 5,900 flops, 24% of 24,000 cells. The exclusive-OR share covers the tag compare (184 bits), the parity trees (248 gates) and the tracker compares (992 bits at 16 entries), about 1,400 gates or 6%.

The slice area then follows:

- cells: 24,000 x 0.167 um2 = 4,008 um2
- macro outlines: 4 x (16.72 x 42) + 4 x (8.36 x 28) = 2,809 + 936 = 3,745 um2
- rows outside the macros at 53%: 4,008 / 0.53 = 7,562 um2
- slice: 7,562 + 3,745 = 11,307 um2

The first synthesis departed from this derivation in two ways. The slice holds 7,855 flops at 15 entries (run synth-entries15), 33% of its 23,851 cells rather than 24%:

.. list-table:: Flops by unit at 15 entries (run synth-entries15)
   :header-rows: 1

   * - Unit
     - Flops
     - Planned
     - Where the difference is
   * - request queue (input register and queue)
     - 2,621
     - 2,546
     -
   * - tracker
     - 2,142
     - 1,800
     - shared registers of the recall, update and replay paths
   * - response
     - 1,378
     - 291
     - host tag, write, snoop and error kept for each of the 32 line slots (640), and a 256-bit second-beat register
   * - fabric port
     - 921
     - 306
     - a 256-bit line-buffer row register, a 128-bit upper-half register and the 167-bit skid stage
   * - filter, ring node, configuration, fill queue and reset registers
     - 793
     - about 800
     -

The cells are also larger on average than the mix above. The first synthesized netlist has 4,562 um2 of cells in 24,529 cells once its flops are counted as scan flops (record *Slice outline at the first synthesized netlist*), 0.186 um2 a cell against the planned 0.167.

Slice outline and macros
~~~~~~~~~~~~~~~~~~~~~~~~

The plan made the slice 57 um tall (211 rows of 0.27 um) and 11,307 / 56.97 = 198.5 um wide, so that eight slices, both strips and three pair channels fit a 520 um outline.

With the first synthesized netlist the 211-row slice came out 219.0 um wide (run layout-01). A 2:1 top built from it would be 280.5 um by 561 um, with 19 um channels, above the 12 um that the specification allows, and the same run was crowded (135 overflowing global-route edges, 11,097 detailed-routing violations foreseen). We kept the cell area and made the slice taller. Solving the outline for the slice height gives 59.7 um, and we took 220 rows, 59.4 um:

- area outside the macros at 53%: 4,562 / 0.53 = 8,608 um2
- core: (8,608 + 3,745) / 59.4 = 208.0 um wide
- slice: 208.0 um plus two 1.08 um row margins for the edge pins, 210.2 um (run layout-04)

An even row count puts the same rail on both horizontal edges of the slice, so the two slices of a pair abut without mirroring and keep their pins on the same side and in the same order. Layout-04 saw no global-route overflow and foresaw 2,134 violations (record *Slice outline at the first synthesized netlist*).

Both macros have every signal pin on M4 along one short edge and block M1 to M4, so the 42 um filter macros stand upright with their pins on a vertical edge. Inside a slice the data flow from west to east:

- Requests and responses cross the west edge, where the input registers, the input queue and the response output register sit.
- The filter macros sit in the west half as two mirrored pairs (``MY`` and ``R0``) whose pins face a shared logic channel at least 14 um wide. The two middle macros stand back to back. All four are flush with the slice's south edge, which leaves 17.4 um of full rows above them.
- The tracker lies in the middle.
- The line-buffer macros sit in the east half in two columns of two, pins facing west toward the tracker, with a channel of at least 14 um between the columns for the second column's pins. Each column fills the slice's height but for 3.4 um between its two macros, which lies inside their 2 um halos.
- The fabric port registers line the east edge.

Row segments shorter than about 14 um beside a macro are left without tap cells, which is why every channel beside a macro is at least that wide or absent. M5 and M6 over the macros are free for routing and power.

Die outline
~~~~~~~~~~~

The outline is a 2:1 rectangle, long side north to south. It is tall because every slice must reach the east edge with its own 307 fabric pins, and the filter macros cannot turn without putting their M4 pins on a horizontal edge. Slices are stacked with slice 0 at the south. The two slices of a pair abut, and a plain channel separates the pairs. The plan mirrored the upper slice of each pair so that the rails on the shared edge were one net. With 220 rows both edges of a slice carry the same rail, so every slice is placed unmirrored (``R0``).

The floorplan script computes the outline from the slice it reads. The width is the column, the slice and the east strip, rounded up to two rows (0.54 um), and the height is twice the width. What the slices and strips leave of the height goes to the three channels, rounded down to two rows. With the 210.17 um slice of layout-08:

- width: 55 + 210.17 + 6.5 = 271.67 um, rounded up to 272.16 um
- height: 2 x 272.16 = 544.32 um
- channels: (544.32 - 30 - 18 - 8 x 59.4) / 3 = 7.04 um, rounded down to 7.02 um
- die: 0.1481 mm2

.. list-table:: Regions as placed in layout-08
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - west column
     - 55.46 wide, full height
     - link ports and registers, ingress, request bus, response merge, transport of recalls, acknowledgments and fills, clock spine, lockup latches
   * - north strip
     - 30.24 tall
     - cluster ports and registers, queues and credit counters, recall crossbar
   * - south strip
     - 17.82 tall
     - ring top node and output register, reset synchronizers, scan and test ports
   * - east strip
     - 6.53 wide
     - port buffers for the fabric ports
   * - slices
     - 210.17 by 59.4 each
     - stacked in four abutting pairs
   * - pair channels
     - 7.02 each, three
     - top power and M7 access

The slice of the RTL of 9041370 is 211.73 um wide, 2.0 um wider than release 1.1's, because the tracker's rotating picks added about 54 um2 of cells at the same 53% starting utilization. With a 6.5 um east strip the die came out 273.24 um wide, over the die-area goal (run signoff-make-06). The strip holds only the fabric ports' buffers, 307 a slice along its 59.4 um, so it now is 4.8 um, which leaves 2.64 um of rows between the core margin and the slice halo:

- width: 55 + 211.73 + 4.8 = 271.53 um, rounded up to 271.62 um
- height: 2 x 271.62 = 543.24 um
- channels: (543.24 - 30 - 18 - 8 x 59.4) / 3 = 6.68 um, rounded down to 6.48 um
- die: 147,555 um2, the die-area goal exactly

The specification holds channels to at most 12 um. Layout-08 was placed with slices from the 16-entry netlist. The 15-entry slice has less cell area (runs synth-entries15 and synth-slice), so the next top built from it will be narrower by whole 0.54 um steps, twice that shorter, with channels to match.

In layout-08 the placer gathered the recall crossbar and the cluster credit counters around the link pins in the middle of the column rather than in the north strip, and timing met that way (record *Repair during placement at both levels*). A placement region for the north units will hold them to this floorplan if the cluster links down the column turn out to need it.

West column
~~~~~~~~~~~

The column is sized by its vertical wires, not its logic. The most wires pass just south of slice 7, where the request bus, slice 7's response path and the recall, acknowledgment and fill buses of slices 0 to 6 run side by side.

.. list-table:: Wires south of slice 7, counted from the slice ports
   :header-rows: 1

   * - Group
     - Wires
   * - request bus: 305 shared bits and a valid per slice
     - 313
   * - slice 7 request credit
     - 1
   * - slice 7 response: ``rsp_valid``, ``rsp_hdr``, ``rsp_data``, ``rsp_avail``, ``rsp_two``, ``rsp_grant``
     - 292
   * - recall (47), acknowledgment (8) and fill (36) ports of slices 0 to 6, 91 each
     - 637
   * - clock, resets, ring and scan
     - about 30
   * - total
     - about 1,270

.. list-table:: Vertical tracks in 55 um (pitches from the kit's technology LEF)
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
   * - M3
     - 0.036
     - 1,527
   * - M5
     - 0.048
     - 1,145
   * - M7
     - 0.064
     - 859
   * - total
     -
     - 3,531

We count 2,500 of the 3,531 tracks (71%) as usable after power straps and local wiring, so the column runs at 1,270 / 2,500 = 51% of its usable tracks. The wires alone would fit 1,270 / (64.2 tracks/um x 0.71) = 28 um. The rest of the 55 um serves the ingress and merge logic, their local wiring and the turns into each slice. M7 over a slice is reachable only from the strips and the channels, so we do not count it.

At its west edge a slice has 736 pins (378 inputs, 358 outputs) against 1,237 tracks of M4 and 928 of M6 in 59.4 um, 2,165 in all. The pins are kept two tracks apart, so they take 68% of the 1,082 places. Its east edge has 307 pins, 28% of them.

Column repeaters
~~~~~~~~~~~~~~~~

The column's long nets run 100 to about 480 um, from the link and merge registers to the farthest slice pins and from the slices to the north strip. Left to itself, ``repair_design`` sizes every repeater to its own segment's load, so it strings x2 buffers about 50 um apart. In layout-39 the worst merge flag path ran through six of them at up to 163 ps of slew. We derive one repeater cell and one spacing instead, and the placement stage inserts them.

A stage of a long chain is one buffer, one segment of wire and the next buffer's input. ``scripts/repeater_spacing.py`` times such a stage with the kit's SS Liberty, at the input slew that the segment before it delivers, and adds the wire's distributed RC delay. The gate sees its segment as a lumped load, which overstates its delay on long segments. The wire values are the kit's layer RC, from which the flow also estimates. Extraction with the sign-off's rules gives close values on the routed top of layout-39, taken as the median over the nets longer than 60 um with at least 90% of their length on the layer, vias included (9 nets on M5, 20 on M7).

.. list-table:: Wire values
   :header-rows: 1

   * - Layer
     - Estimate (ohm/um, fF/um)
     - Extracted, layout-39 (ohm/um, fF/um)
   * - M5
     - 19.3, 0.172
     - 21.2, 0.128
   * - M7
     - 12.5, 0.147
     - 16.1, 0.145

The cell list keeps ``BUFx2`` to ``BUFx12f`` and drops ``BUFx16f`` and ``BUFx24``. Delays at SS with the estimated wire values, LVT cells, end slew in parentheses:

.. list-table:: Delay per 100 um (ps)
   :header-rows: 1

   * - Cell
     - M5, 50 um
     - M5, 100 um
     - M5, 150 um
     - M7, 100 um
     - M7, 150 um
   * - ``BUFx2``
     - 109.6 (59)
     - 91.8 (114)
     - 89.5 (179)
     - 78.2 (96)
     - 73.0 (144)
   * - ``BUFx4``
     - 99.9 (37)
     - 78.9 (71)
     - 75.9 (121)
     - 66.7 (57)
     - 60.9 (88)
   * - ``BUFx6f``
     - 66.4 (27)
     - 56.4 (59)
     - 57.4 (107)
     - 45.9 (43)
     - 43.7 (72)
   * - ``BUFx10``
     - 69.9 (23)
     - 57.3 (52)
     - 57.9 (99)
     - 46.3 (36)
     - 43.6 (63)
   * - ``BUFx12f``
     - 59.0 (22)
     - 50.5 (53)
     - 52.1 (103)
     - 39.7 (36)
     - 38.3 (64)

The upper layers' wire delay is small against a buffer's own delay at SS, so every cell has a flat optimum between 100 and 150 um. We take ``BUFx6f_ASAP7_75t_L`` every 100 um on either layer:

- It is within 12% of ``BUFx12f``, the fastest cell kept, at about half its area and input capacitance (1.16 against 2.26 fF).
- Its end slew stays under 60 ps on M5, so a segment that detours by half again still ends under 100 ps.
- The RVT cells are about 25% slower, and the x2 chain that repair left costs 110 ps per 100 um, twice as much.
- A 230 um run then takes three stages and about 130 ps, where the x2 chain took about 250 ps. With the extracted wire values the chosen stage gives 49 ps per 100 um on M5 and 48 on M7.

The placement stage finds every top net with a single driver, no port and a load more than 100 um away. It lays a chain of these repeaters toward the farthest load in each direction, and hangs every load in the top on the nearest point of its chain. Each slice that the net reaches gets a tap of the same cell beside its pins, fed from the nearest chain point, so that no chain point drives long stubs across the column to slice pins. The repairs that follow may buffer around them but do not resize or remove them, because area recovery at the clock tree once shrank them to x2 and strung new x2 buffers between them (run topcol-01).

Chains along the column run in lanes 4 um apart across its whole width, taken in turn, and their repeaters are staggered by up to three eighths of a spacing. The placer packs the column's logic into the 25 um beside the slices' pins. Straight chains therefore put the repeaters of a whole bus on one spot there, and the ECO's detailed route stalled beside slice 5 (runs topcol-02 and topcol-04). With lanes it routed clean (run topcol-05). Without taps the request bus had x2 and x3 load-slew buffers on the stubs from the lane to the eight slices' pins. With them it keeps only the load-slew buffers from its register to the first repeater and the max-length buffers on the chain segments, and the top's repair buffers fell from 10,724 to 8,901 (run taps-01).

The column registers of the merge flags (``column_avail``, ``column_two``) stand beside the arbiter logic that they feed, at the mean of their loads. The wire up the column then has the first cycle and the arbitration the second, with +410 ps and +26 ps of slack after extraction (run topcol-05). Beside the slice pins, wire and arbitration shared the second cycle and missed by 73 ps on global routes (run topcol-03).

Clock tree
----------

The ``clk`` pin is at the middle of the west edge. The trunk to the eight slice clock pins is built at the tree stage, up and down the column with its buffers at the midpoints, so that every slice pin gets the same buffers and wire. The tree builder then adds the tree to the top's own registers. The slices' timing views carry their own clock latency, and the top's tree builder takes it as the insertion delay of each slice pin. The top's registers therefore come out about one slice latency behind the slice pins, level with the slices' own registers.

The first split gave the top 300 ps and 40 ps for the pin to the slice pins and its own sinks together. Once the top's registers are balanced to the slices, they sit about 430 to 460 ps from the pin at SS, and a share that counts them with the slice pins cannot be met by any tree. We therefore split the block's targets by the part of the tree that each level owns, and hold the top's registers to the span of the slices' sinks. The table gives the budgets at SS with the late derate. The skew shares hold at SS and FF alike.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion (ps)
     - Skew (ps)
     - Measured at SS (ps)
   * - top trunk, ``clk`` pin to the eight slice clock pins
     - 230
     - 22
     - 215.8, 21.5
   * - slice, clock pin to its flops and SRAMs
     - 265
     - 76
     - 248.0, 65.8
   * - top registers, outside the span of the slices' sinks
     - none
     - 2
     - 0.0 (0.0 at FF)
   * - margin
     - 100
     - 0
     -
   * - whole block
     - 595
     - 100
     - 463.8, 87.2

The measured column is from the whole run signoff-make-02 (``make checks``), where the block's skew at FF is 57.0 ps. The trunk's skew there is 21.5 ps against 9.4 ps in run trunk-05, and in trunk-05 the top's registers led the slices' span by 10.1 ps at FF, which the tree builder's balance at SS alone explains (record *Closing the top around the slice of main*, section "Top registers at FF"). Both shares therefore have less than a picosecond to a few picoseconds of room from one build to the next. The shares come from the routed trees of both levels (run clock-split-01, record *Clock split between the levels*), and the slice's from a second routed slice of the same netlist as well (run clock-split-02). The slice's skew runs from its earliest to its latest sink over all eight copies, each counted from its own pin, so it includes the 1.3 ps by which the copies differ with the slew at their pins. The top registers' figure adds how far they stand out on both sides. The three skews then add up to at least the block's, and their shares add up to exactly 100 ps. In clock-split-01 the block kept only 4 to 6 ps of its skew, so no share had more than a few picoseconds of room, and the check judges the block as a whole as well.

- The trunk's skew is the spread of the slice pins' arrivals, from slice 5 at 191.5 ps to slice 4 at 212.1 ps in clock-split-01.
- The slice skew counts the SRAMs' early branch. The SRAMs lead the slice registers' mean by 43.6 ps at SS in the flat timing, against 37.0 ps in the slice's own routed report and 31.9 ps at its tree stage, for an aim of 30 ps. The earliest register is 29 ps after them, and the registers then spread over 41 ps. The tree stage measured 24 ps of register skew, and the rest came with routing. The second slice read 74.9 ps, with a lead of 49.5 ps. A lead held to its aim after routing would give the block 13 to 19 ps of room.
- The top's registers may take useful skew anywhere inside the span of the slices' sinks (368.9 to 460.8 ps at SS, 217.9 to 280.7 ps at FF) at no cost to the block's skew. Beyond it every picosecond adds to the block's skew, so 2 ps is all the share allows.

Skew is the latest minus the earliest arrival over every flop and SRAM of ``clk`` across the block, at each corner. The insertion limit counts from the block's clock pin to every flop and SRAM, through the partitions. Insertion is judged at SS only, since the FF figures (280.7 ps for the block) are far below it. ``scripts/clock_latency.tcl`` (``make check-clock-latency``) measures every row at SS and FF on the flat netlist with both levels' parasitics. Its two failing cases are a top clocked far past the insertion limit and a top register clocked 12 buffers after the slices' pins.

Every macro input needs 50 ps of hold in the macro views, and the kit's delay cells are all fractional drives, which the cell list removes. The macros' clock pins therefore hang on their own branch, about 30 ps before the mean arrival at the slice's flops at SS. The branch is counted in the slice's 76 ps share.

The offset shrinks at FF with the rest of the tree. Buffer delays in the kit's Liberty at FF are 0.57 to 0.59 of those at SS (``BUFx2``, ``BUFx4``), so the branch is about 17 ps early at FF. The hold at a macro input is then 50 ps plus 8 ps of uncertainty, less 17 ps, against a launch of 30 to 37 ps (``SDFHx1`` clock to output at FF). Each of the 864 macro inputs of a slice (296 on the filter macros, 568 on the line-buffer macros) needs one or two ``BUFx2`` (12 to 14 ps each at FF), where it would need three to six without the early branch. These hold buffers are counted in the slice's cell estimate. The macro's hold figure comes from a typical-only view, so this is an estimate until the placed slice is checked at FF.

Hold at the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice input goes to a register, and most are launched by a register of the top, so the hold of a boundary path follows from where the two are clocked. Each level counts its port delays from the mean clock arrival at its own registers. The top balances its registers to the slices at SS, and at FF the slices' own means spread from 228.8 ps (slice 5) to 248.5 ps (slice 4) after the ``clk`` pin (run hold-budget-01, flat timing of layout-39), so a top register can launch ahead of the slice that captures.

The budget is what the top delivers at FF, counted from the capturing slice's mean, less a margin. A top register delivers its clock-to-output and the buffered wire of the column, less whatever its clock leads that mean. The fabric inputs come from the block's own ports at the top's mean, through the east strip's port buffers, and bring almost nothing. The scan inputs come through the top's lockup latches.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Earliest at FF in layout-39 (ps)
     - Minimum input delay (ps)
   * - ``req_*``, ``fill_*``, ``ack_*``, ``rsp_grant``, ``rcl_ready``, ``rst_n``, ``slice_id``
     - 39.6
     - 25
   * - ``mf_*``
     - -2.6
     - -9
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 0.6
     - -9
   * - ring inputs
     - not measured
     - 0

Each budget keeps 6 ps under the measured figure, because hold inside a block reads 4 to 6 ps worse in flat timing than in the block's own timing. The top register's budget keeps 8 ps more for changes to the top's tree. The fabric and scan inputs take a negative budget, so the slice makes up the few picoseconds by which the top's reference can lead its own. The top is held to the budgets through the slice's views, whose hold check at each input includes the slice's buffers, and flat timing checks the pair in both modes at SS and FF.

``ring_clk`` enters at the south edge and has its own small tree to the ring nodes, built with the same cells.

Power
-----

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

- A slice has M1 and M2 rails, M5 straps and M6 straps, and the M6 straps are its power pins. The M5 straps cross the macros and land on their M4 supply bars.
- The top lays M7 straps over the slices to reach their M6 pins, with M8 and M9 above.
- The top is fed at segments of its M9 straps under C4 pads, at most 50 um apart on each rail, not along the straps' whole length. Over the 272.16 by 544.32 um outline that is 6 by 11, or 66, feed points a rail (272.16 / 50 and 544.32 / 50 rounded up).

The grid as built has M5 and M6 straps at a 5.4 um pitch in the slice and over the top's own rows, M7 pairs at 10.8 um over the top's rows and at 2.7 um over the slices, and 2 um M8 and M9 straps at a 6 um pitch. Each line-buffer macro has seven pairs of its own M5 straps. The slice's M6 supply pins are cut into 2.7 um pieces with an M7 pair centred on each, and the top is fed at the M9 segments under 16 um pads (record *Static IR drop at both levels*, runs irgrid-09 and irgrid-10).

Macro power for the drop is 4 mW a ``fakeram_256x64`` and 3 mW a ``fakeregfile_64x64``, 28 mW a slice and 224 mW over the block. Logic power comes from the workload run on the final netlist.

.. list-table:: Macro power density
   :header-rows: 1

   * - Area
     - Power (mW)
     - Area (um2)
     - Density (W/mm2)
   * - block, 272.16 by 544.32 um (layout-08)
     - 224
     - 148,142
     - 1.51
   * - one slice, 210.2 by 59.4 um (layout-04)
     - 28
     - 12,486
     - 2.24
   * - one ``fakeram_256x64``
     - 4
     - 702
     - 5.7
   * - one ``fakeregfile_64x64``
     - 3
     - 234
     - 12.8

The static drop is checked at the typical corner's 0.7 V, where 3% is 21 mV. The macros alone draw 320 mA over the block, 40 mA a slice, and about 4.8 mA for each feed point of a rail. Drops at the two levels add, so the limit is shared between them. Most of the current crosses the top's grid laterally from the feed points, over distances up to 25 um between pads on M9 and M8 and then down M7 to each slice, while inside a slice it falls from M6 pins spread over the whole slice to rails a strap pitch away. We therefore split the 3% as 0.5% (3.5 mV) for the slice and 2.5% (17.5 mV) for the top. The line-buffer macros are the densest load in a slice, and the slice's M5 straps cross them at the same 5.4 um pitch as elsewhere. Both shares are checked by the IR run of each level, the slice's fed at the top's vias over it.

Checks of our own
-----------------

The locked limits hold the periods, uncertainty, port budgets, cell counts (twice each level's estimate), IR drop, routing layers, macro power and the throughput goal. Our own scripts measure what the sign-off command does not:

- banned cells and the SLVT share in every netlist the flow writes
- insertion delay and skew through the partitions, and flat timing across them
- utilization, channel widths, the outline, pin sides, macro orientation, routing layers and the scan chains against the floorplan
- a scan shift simulation through every chain
- a four-state simulation in which no control output is unknown after reset

The outline joins the limits as a die-area goal at RTL freeze.

Flat timing times the block as one netlist with both levels' parasitics, at SS and FF in both modes, with the top's constraints. Its port delays count from the top's register nearest the mean arrival of the top's own registers, one corner at a time, which is where the top's sign-off counts from. Across the flat block ``at_mean_arrival`` would take in the slices' registers as well.

On the placed levels (run checks-01, record *Project checks on the placed levels*) the scan shift, the four-state check after reset and the cell list passed. Flat timing, an estimate with ideal clocks, met setup by 43.6 ps and missed hold by 9.3 ps before hold repair. The insertion check failed because neither level had a clock tree. Both stay open in ``signoff/pending``.

Departures from the first plan
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - First plan
     - As built
     - Reason and run
   * - ``TRACKER_ENTRIES``
     - 16
     - 15
     - nearest 24,000 cells, 23,851 against 24,564 at 16 (record *Tracker entry count from the first synthesis*). The slice issues a line every 6.6 cycles, ratio 1.031 (``+test=workload``).
   * - slice outline
     - 198.5 by 57 um, 211 rows
     - 211.73 by 59.4 um, 220 rows
     - more cell area than estimated, and room for the router (layout-01 against layout-04); 2.0 um more for the tracker's rotating picks (signoff-make-07)
   * - die outline and channels
     - 260 by 520 um, 5.4 um channels
     - 271.62 by 543.24 um, 6.48 um channels, 4.8 um east strip
     - follows from the slice (layout-08), with the east strip narrowed to hold the die-area goal (signoff-make-07)
   * - upper slice of a pair
     - mirrored
     - unmirrored
     - an even row count puts the same rail on both edges
   * - flops per slice
     - about 5,900
     - 7,855
     - per-slot response state and fabric port registers (synth-entries15)
   * - cells at the top
     - 12,000
     - 16,679
     - the response merge's beat registers (netlist of layout-06 to layout-08)
   * - response skid queue
     - 8 places
     - 7 places
     - the smallest count that leaves no idle link cycle between lines of different slices
   * - slice inputs
     - every input to a flop
     - resets registered per unit, fabric request port a registered skid stage
     - setup misses from ``rst_n`` and ``mf_req_ready`` in layout-04
   * - ring byte stages
     - reset with the ring
     - no reset, ``ring_in_valid`` held low during a ring reset, two delay stages ahead of the top's node
     - a frame may start in the first ring cycle after the reset pin is released, with a cycle of margin when the synchronizer takes the release one edge late
   * - park link
     - one link to the youngest holder
     - a mask of the older entries to wait for
     - one mask carries both rules of C, the holders of the line or victim line and, for a filter writer or a parked request, every writer of the set
   * - north units in layout
     - north strip
     - placed in the column middle
     - timing met that way (layout-08)
   * - top supply pins
     - M9 strap segments under pads
     - whole M9 straps
     - not built yet
   * - clock split between the levels
     - top 300 ps and 40 ps to the slice pins and its own registers, slice 250 ps and 40 ps
     - top trunk 230 ps and 22 ps, slice 265 ps and 76 ps over all copies, top registers 2 ps outside the slices' span
     - the top's registers are balanced to the slices' registers, and the slice's SRAM branch leads them (clock-split-01, clock-split-02)
