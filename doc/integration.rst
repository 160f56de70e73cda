Home agent integration
======================

The home agent is a hard block of 271.62 um by 543.24 um with 64 SRAM macros, built as eight hardened slices (``ha_slice``, 211.734 um by 59.4 um) stacked under a top (``home_agent``). The signed-off layout of release 1.2 (run signoff-make-08, tag ``release-1.2``) holds 31,087 cells in each slice and 37,191 in the top, 285,887 in all, the 64 macros included. The accelerator carries two instances, one per host link. Each instance connects its link to eight fabric ports and to all four device cache clusters, and has its own configuration ring. These notes say what the parent must provide around each instance and what it receives from us. Port behaviour is specified in *Home agent interface*, and the build of the block in *Home agent plan*.

Every figure names the run that made it. Run signoff-make-08 is the signed-off build of release 1.2, whose ``make handoff`` set is the one to integrate. It gave the same layouts and figures as signoff-make-07, so figures that name either run hold for it. Figures that name an earlier run were not measured again on it. Run handoff-01 is the hand-off set that ``make handoff`` wrote from the routed databases of layout-39, rebuilt at commit 27f958c, and run clock-split-01 timed the same layouts flat. Run handoff-02 is the hand-off set of both levels laid out again at commit 0af25fa, with the slice's slew repair and the power grid of runs irgrid-01 and irgrid-02 in the flow.

Two instances
-------------

The two instances are identical and share nothing inside the block. Each has its own ``clk``, ``rst_n``, ring, scan ports and supply pins, and the parent may place them anywhere that its clock and power plans allow.

Line ownership is as *Home agent interface* states it in section "Two home agents":

- Every line of device memory has exactly one home instance. The host's requests and the clusters' fills for a line must all be sent to that instance.
- The parent may split the lines by any function of the line address ``la``, because each instance hashes the lines it receives onto its own eight slices. A split by one tag bit keeps every slice and filter set of both instances in use. A split that follows the slice hash would leave half of each instance's slices idle.
- An instance handles a line that the other one homes exactly as one of its own, since it cannot tell them apart. Its filter then records grants that the home's filter never sees, and neither instance recalls the copies that the other granted. The line loses coherence and nothing reports it, so this routing is a fault of the parent.
- Slice and entry numbers repeat in both instances, so a cluster must return each acknowledgment on the channel of the instance whose recall it answers.
- Because a line has one home, requests on the two links never meet on a line, and their order across the links is free.

The parent must also provide the following around each instance.

- Each cluster has its three credit channels (recall, acknowledgment, fill) to each instance, with separate queues and credits per instance. Its recall queue for each instance must hold 4 messages.
- The 16 fabric ports (8 per instance) are separate ports of the memory fabric. On each port the fabric must accept any identifier that is not outstanding on that port, and its responses have no ready.
- The fabric may answer a write only once the write is visible to every reader, the clusters' own memory paths included. A host read that follows a write to one line is issued after the write's answer, and relies on this.
- A cluster must drop its copy of a line before it asks for that line again, and must not keep data from a memory read that was in flight when it acknowledged a recall of that line. The protocol models hold the clusters to both rules (*Protocol models*, Messages model).
- Each instance needs its own ring. Node numbers 0 to 8 repeat in every instance, and nothing in a frame names the instance, so two instances on one daisy chain would both carry out a frame addressed to one node number.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and separate. Each may be asserted and released at any time, asynchronously to its clock, and the two may be released in either order. The block passes both edges of each pin through its own two-flop synchronizer, so a reset pulse must last at least four cycles of its clock with the clock running. A reset reaches the logic through five registers after the pin, so the outputs of a domain hold their reset values from the sixth edge of its clock after the pin is asserted. At power-up they may hold any value until then, and the parent must ignore them. Every slice enters and leaves reset in the same cycle.

A core reset drops every request in flight and clears the filters. The home agent forgets what it has issued to its peers, so the link's transaction layer and the memory fabric ports of that instance must be reset together with its core. The clusters must be reset as well, because they must give up every line that the cleared filters no longer record. A cluster reset in turn drops the recalls, acknowledgments and fills that the cluster had in flight with the other instance, whose tracker entries would then never be released. Both home agents are therefore reset together with the fabric and the clusters. A core reset applied alone in the middle of a fabric write burst would let the fabric take the next request as the old write's remaining beats, and let late read responses match reused identifiers.

After a core reset every slice clears its filter by writing all 256 sets invalid. The clear walk ended 266 cycles after the release in the reset check of run checks-01 (record *Project checks on the placed levels*). Until every slice has finished, ``link_req_ready`` stays low, no credit is sent to the clusters and no fabric request is issued. The first credits may be sent in the cycle in which ``link_req_ready`` rises, and the first request offered in the cycle after it rises is accepted. The ring keeps running through a core reset, and from 16 ring cycles after ``rst_n`` is asserted every slice's ``STATUS`` reads ``INIT_DONE``, ``STOPPED`` and ``PARITY`` as 0, so software can see the reset over the ring.

A ring reset alone does not disturb traffic. Frames on the ring are lost and the ring-side registers return to their reset values, while the core keeps the configuration it last received until the ring writes it again. The parent may therefore reset the ring on its own. The ring's byte stages have no reset, so that a frame sent in the first ring cycle after the release is taken in whole, with a ring cycle to spare when the synchronizer takes the release one edge late, and the parent must hold ``ring_in_valid`` low for as long as ``ring_rst_n`` is asserted.

In functional use ``test_mode`` and ``scan_en`` must be held low. With ``test_mode`` high the reset synchronizers are bypassed and the resets follow their pins directly.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - middle of the west edge
     - 900 MHz (1111 ps)
     - 100 MHz
   * - ``ring_clk``
     - south edge
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

The parent's clock tree ends at each instance's ``clk`` pin. The top's trunk runs up and down the west column to the eight slice clock pins, through buffers placed at the midpoints between the pins and kept to M6 and M7. The top's tree builder takes each slice's view latency as the insertion delay of its pin, so the top's own registers sit level with the slices' registers. Inside each slice the SRAM clock pins hang on their own branch ahead of the registers, because every macro input needs 50 ps of hold and the kit offers no delay cell on the cell list. The figures below are late arrivals from the ``clk`` pin, derates included, on the flat netlist with both levels' extracted parasitics (``make check-clock-latency`` in run signoff-make-02).

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - the eight slice clock pins, latest and spread
     - 215.8, 21.5
     - 147.4, 17.5
   * - a slice's flops and SRAMs after its pin, latest and spread over all eight
     - 248.0, 65.8
     - 146.4, 39.7
   * - every flop and SRAM of the slices, from the ``clk`` pin
     - 376.6 to 463.8
     - 236.8 to 293.9
   * - top registers, from the ``clk`` pin
     - inside the slices' span
     - inside the slices' span
   * - whole block, insertion and skew
     - 463.8, 87.2
     - 293.9, 57.0

The block meets its targets of 595 ps of insertion and 100 ps of skew. The SRAMs lead the slice registers' mean by 37.3 ps at SS and 17.7 ps at FF.

The memory subsystem's neighbours balance their trees against these sinks, which lie 377 to 464 ps after the ``clk`` pin at SS and 237 to 294 ps at FF (run signoff-make-02). The port budgets count from the mean clock arrival at the block's registers, midway between early and late, which is 413.7 ps at SS, 301.2 ps at TT and 237.1 ps at FF (the hand-off constraints of run signoff-make-02). A neighbour whose own tree puts its registers at that arrival sees the budgets below unchanged. We record the insertion of each build with its run, so the parent can balance against the measured value.

The parent's constraints must treat ``clk`` and ``ring_clk`` as asynchronous. Every crossing between them inside the block goes through a synchronizer, and the parent must add no path between the two domains through the block's pins.

Pins
----

The pins of both levels below are counted from the hand-off abstracts of run handoff-02. Signal pins sit on the horizontal layers M4 and M6 on the west and east edges and on the vertical layers M5 and M7 on the north and south edges.

.. list-table:: Pins of ``home_agent``, 271.62 um by 543.24 um
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - host link request and response, ``clk`` and ``rst_n`` in the middle
     - 646
     - 371 on M4, 275 on M6
   * - east
     - fabric request and response, eight ports of 307 pins, each beside its slice
     - 2,456
     - 1,080 on M4, 1,376 on M6
   * - north
     - recall, acknowledgment and fill channels of the four clusters
     - 372
     - 221 on M5, 151 on M7
   * - south
     - ring, ``ring_clk``, ``ring_rst_n``, scan and test
     - 58
     - 35 on M5, 23 on M7
   * - top face
     - ``VDD`` and ``VSS``, 2 um straps running north to south, a pair every 6 um
     - 45 straps a rail
     - M9

.. list-table:: Pins of ``ha_slice``, 211.734 um by 59.4 um
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - request bus, response, recall, acknowledgment and fill transport, ``clk``, ``ring_clk``, resets, ring, scan, ``slice_id``, ``init_done``
     - 735
     - 429 on M4, 306 on M6
   * - east
     - the slice's fabric port, passed through the top's east strip to the top's pins
     - 307
     - 183 on M4, 124 on M6
   * - top face
     - ``VDD`` and ``VSS``, pieces of 2.7 um along the straps (the last of each strap 5.076 um)
     - 836 pieces a rail
     - M6

The abstract of each level blocks every layer that it uses over its whole outline, from the threshold layers up to M6 in the slice and M9 in the top.

The slice's supply pins are its M6 straps, which the top reaches from its M7 straps above them. Sign-off's IR check feeds a hardened block at one point in the middle of each of its pin shapes. With whole straps as pins, each slice's current entered the top's grid at 11 points a rail on one column, although in silicon it enters over the whole slice through the M5 straps every 5.4 um (record *Static IR drop at both levels*). The slice's M6 supply pins are therefore cut into pieces of 2.7 um, the pitch of the M7 pairs that the top lays over the slices, so that the check spreads the current as the layout does. The metal under the pieces stays continuous, and the top centres a pair of M7 straps on every piece, joined to its M8 straps. The slice's own IR check feeds it at those crossings, 847 points a rail (``signoff/ha_slice_power.toml``). Fed so, it read 0.744% with 10.8 um pieces under the top's core pitch (run irgrid-03) and 0.493% with the 2.7 um pieces (run irgrid-09), against its 0.5% share. The current of each line-buffer macro runs along the M6 to the nearest via, so a coarser M7 pitch over the slice breaks the share. The slice abstract of run signoff-make-02 carries the 2.7 um pieces.

Port and partition budgets
--------------------------

The port budgets below are the external share of the cycle at each interface. They count from the mean clock arrival at the block's port registers, with a setup uncertainty of 33 ps and a hold uncertainty of 8 ps. The minimum input and output delays are zero, so the parent's paths must also meet hold with the pins changing right at the clock edge.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - Ports
     - Input delay (ps)
     - Output delay (ps)
   * - ``link_*``
     - 450
     - 450
   * - ``mf_*``
     - 560
     - 560
   * - ``cl_*``
     - 610
     - 610
   * - ``ring_in_*``, ``ring_out_*``
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out``
     - 40% of the clock's period
     - 40% of the clock's period

An input delay of 450 ps means the parent's logic has 450 ps from its launching clock edge to the pin, and an output delay of 450 ps that it has 450 ps from the pin to its capture flop. Every link, fabric and cluster output leaves the block from a register, and every such input goes to a register, so the block's share of these paths is wire and port buffers.

Inside the block the slice's constraints split each path between a slice and the top. Every slice port is registered, and the split holds for setup in the functional mode.

.. list-table:: Setup budgets at the slice's pins after 33 ps of uncertainty
   :header-rows: 1

   * - Slice ports
     - Outside the slice (ps)
     - Inside the slice (ps)
   * - request bus, response, recall, acknowledgment, fill, control, core scan chains
     - 778, for the top's register, up to 230 um of buffered wire in the west column and the skew between the levels
     - 300, for clock to output or setup, a port buffer and up to 60 um of wire
   * - fabric port
     - 620, the top's 560 ps and 60 ps for the east strip's port buffer and wire
     - 458
   * - ring and ring scan chain, on ``ring_clk``
     - 6,900 of the 10 ns period
     - 3,067

Inside the block the hold of each boundary path is split as well. The slice takes a minimum input delay that the top must deliver at FF, counted from the capturing slice's mean clock arrival (*Home agent plan*, section "Hold at the slice boundary", runs hold-budget-01 to hold-budget-04):

.. list-table::
   :header-rows: 1

   * - Slice inputs
     - Minimum input delay at FF (ps)
   * - ``req_*``, ``fill_*``, ``ack_*``, ``rsp_grant``, ``rcl_ready``, ``rst_n``, ``slice_id``
     - 25
   * - ``mf_*`` and ``scan_in[0]`` to ``scan_in[7]``
     - -9
   * - ring inputs
     - 0

The block's own ports keep a minimum delay of zero, so the parent's paths must meet hold with the pins changing right at the clock edge. The boundary figures below come from layout-39, before these budgets.

The boundary paths of the routed levels were timed through the slice views and flat (run handoff-01, record *Hand-off views of layout-39*). Worst slack over the eight slices, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - top into a slice, flat
     - -16.4 (slice 7, ``req_data[189]``)
     - -3.6 (slice 4, from ``mf_rsp_id[22]``)
   * - slice out to the top, flat
     - -57.9 (slice 2, ``rsp_two`` into the response merge)
     - 19.0 (slice 5)

Both misses belong to layout-39. On the layouts of run signoff-make-02 sign-off's timing through the slice views and the flat timing of the pair both pass (+18.8 ps setup at SS, +2.2 ps hold at FF flat), and the boundary comparison was not run again on them.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its signals use M1 to M7, and M8 and M9 carry only power, so the parent routes nothing over the block.

The block is fed from C4 pads through segments of its M9 straps that lie under the pads. The M9 straps are 2 um wide and run north to south, a VSS and VDD pair every 6 um, and each whole strap is a pin of the abstract. The pad size and pitch behind our feed points are an assumption for the chip's bump plan, not taken from it. We assume a 16 um pad of each rail at most 50 um apart over the whole outline, 6 by 11 or 66 a rail, each centred on a strap of its rail and feeding every strap of that rail that lies wholly under it (three straps for most pads). The top's IR check must be run again once the bump map is known. Inside each slice the supply metal is continuous. Its M6 straps run the slice's full width, and only the pins of its abstract are cut into pieces, for the reason given under Pins.

The static IR limit is 3% per rail, split as 0.5% for a slice and 2.5% for the top, because the drops of the two levels add. The 3% counts from the pad to the cell, at the typical corner's 0.7 V. Any drop in the package and bumps is outside it and belongs to the parent's budget. Sign-off feeds the top at points every 2 um along the straps under the assumed pads (``signoff/home_agent_power.toml``, written by ``scripts/power_sources.py`` from the top's DEF).

For the drop, each ``fakeram_256x64`` counts 4 mW and each ``fakeregfile_64x64`` 3 mW, 224 mW an instance, on top of what its typical-only view gives at the workload's activity. A line-buffer macro thus counts about 8 mW (record *Static IR drop at both levels*).

.. list-table:: Workload power at the typical corner, functional mode, 900 MHz
   :header-rows: 1

   * - Level
     - Power (mW)
     - Run
   * - one slice, bench workload
     - 63.3
     - irgrid-01
   * - top's own cells
     - 10.6
     - signoff-top-37
   * - block, each slice counted at 63.5 mW
     - 518.0
     - irgrid-02

The top's run counts each slice at the power of a slice run (``macro_mw.ha_slice`` in the top's configuration), so the block's figure rests on the slice's bench workload. The macros' share rests on their typical-only views.

Test
----

The block has full scan with mux-D scan flops (``SDFHx1`` and larger, LVT). Its chains never mix clocks. Each slice has eight core chains and one ring chain, and the top joins them into 16 core chains and 2 ring chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk``
     - core chain j of each of slices 0 to 3 for ``scan_in[j]``, then top flops
   * - ``scan_in[15:8]`` to ``scan_out[15:8]``
     - ``clk``
     - core chain j - 8 of each of slices 4 to 7 for ``scan_in[j]``, then top flops
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``ring_clk``
     - ring chains of slices 0 to 3, then top flops
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``ring_clk``
     - ring chains of slices 4 to 7, then top flops

The scan shift check on the routed levels of run handoff-01 loaded and unloaded every chain with no bit wrong. It found 18 chains with 69,390 flops and 72 lockup latches, from 961 flops on a ring chain to 4,218 on a core chain. A slice core chain holds 952 or 953 flops and a slice ring chain 230. One load of the longest chain takes 42.2 us at 100 MHz.

A lockup latch (``DLLx1``, transparent while its clock is low) follows every exit of a chain from a slice, 4 on each chain and 72 in all. Latches of the same kind also stand inside each slice and among the top's own flops, where a chain crosses between leaf nets of the clock tree (557 in a slice and 357 at the top in runs chain-06 and chain-07). ``scan_out`` leaves from the last scan flop of its chain on the rising edge, so where the parent joins a chain to flops on another clock tree it must add its own lockup latch.

In the shift mode both ``clk`` and ``ring_clk`` run at 100 MHz, ``scan_en`` is high, and ``test_mode`` is high so that the resets follow their pins. Clock gates take ``scan_en`` on their test pin and are open during shift. The scan ports take 40% of their clock's period from the tester.

Note that OpenSTA passes no clock edge through a clock gate whose test pin is held high, so in the shift mode it leaves the registers behind the clock gates untimed and reads hold too well. In run handoff-01 it read 6.6 ps of hold in the slice's shift mode at FF, where the router's timer, which times those registers, read 1.5 ps. The shift mode must be timed in a tool that propagates the clock through an open gate.

Hand-off views
--------------

We hand over each level, ``home_agent`` with its eight ``ha_slice`` instances and ``ha_slice`` on its own. ``make handoff`` builds both levels from a clean checkout to GDS and writes the set of each into ``build/handoff/LEVEL``, and none of it is kept in the repository. Everything is written from the routed databases, so a rebuilt layout gives a new set with its own figures.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the level's layout, the top with the slice's layout merged in
   * - ``LEVEL.lef``
     - abstract with the outline, the signal pins on their edges and layers, the supply pins, and an obstruction over the whole outline on every layer that the level uses
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views of the functional mode at SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold and TT (0.7 V, 25 C) for power
   * - ``LEVEL.v``
     - gate-level netlist, scan stitched, with fill and tap cells, which have no timing view and which a timer links as empty cells
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted parasitics, written with the netlist so that their net names agree
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and shift modes, standard SDC in ps and fF

Scan does not change the ports, because the scan ports are declared in the RTL, so one netlist serves both modes. The kit has one set of extraction rules, so the three parasitics files of a level hold the same extraction.

Each Liberty view is written from the routed level in a session with that corner alone, from the constraints without port drivers. A driving cell on the clock port would otherwise be counted into every arc of the view. The views hold the functional mode. Every slice port is registered, so the slice's arcs do not pass through the SRAMs.

The kit holds no layout for either SRAM, so ``fakeram_256x64`` and ``fakeregfile_64x64`` are empty cells in both GDS files, placed where the macros stand. The parent must merge the layouts of both macros under these cell names before DRC, LVS and tape-out. The line buffer's ``fakeregfile_64x64`` also has a Verilog model in the kit whose ports differ from its abstract (``addr_in`` and ``clk`` where the abstract has separate read and write ports), so the kit gives nothing for it beyond its abstract and Liberty view. Our bench uses its own model (``tb/models/fakeregfile_64x64.sv``), and an integrator's simulation must do the same.

Constraints
~~~~~~~~~~~

The committed constraints count the port budgets from the mean clock arrival at the block's registers, through procedures of the sign-off command. The hand-off constraints stand alone. ``scripts/handoff_sdc.tcl`` reads the committed constraints on the routed database with all three corners loaded, picks the register whose arrival is nearest the mean at every corner, and writes every port delay with ``-reference_pin`` on that register's clock pin. The file's head gives the register and the arrivals, and the reason for each exception is in ``constraints/LEVEL.sdc``. The numbers of run handoff-01 are below, late and early arrivals averaged.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Reference register
     - Mean arrival, SS / TT / FF (ps)
     - Reference register, SS / TT / FF (ps)
   * - ``home_agent``, ``clk``
     - ``u_ack.g_slice[6].u_arbiter.priority_mask[3]``
     - 414.8 / 304.1 / 241.5
     - 414.8 / 304.1 / 241.4
   * - ``home_agent``, ``ring_clk``
     - ``u_ring.g_init_sync[2].u_sync.second_stage``
     - 369.3 / 280.2 / 229.4
     - 370.7 / 281.5 / 231.0
   * - ``ha_slice``, ``clk``
     - ``u_response.two``
     - 225.0 / 165.3 / 131.5
     - 225.1 / 165.3 / 131.3
   * - ``ha_slice``, ``ring_clk``
     - ``u_ring_node.frame_value[14]``
     - 134.3 / 99.3 / 79.3
     - 134.4 / 99.3 / 79.2

A parent whose tools cannot take ``-reference_pin`` may add the reference register's arrival of the corner to each delay instead.

Read-back
~~~~~~~~~

``make handoff`` passes only when every file reads back alone. In run handoff-01:

- the router's timer read each level and mode from the hand-off netlist, parasitics and constraints, and its worst setup and hold slack at SS, TT and FF equalled the routed database's to the 0.01 ps printed, the top's included (-61.5 ps setup at SS and -3.6 ps hold at FF in the functional mode), and so did run handoff-02, whose slice abstract has the supply pin pieces;
- OpenSTA read every Liberty view in a session of its own without a warning and found the abstract's pins in each, and it read each level's netlist and parasitics with each mode's constraints, the constraints without a warning;
- OpenSTA's worst slack differs from the router's, by up to 20 ps in the top's functional setup at TT, because its delay calculation gives some cells other delays, and in the shift mode by the clock gates (section "Test").

The top's boundary paths through the slice views were compared once with flat timing, the slice's netlist and parasitics under every slice (run handoff-01, record *Hand-off views of layout-39*). In the functional mode the slack through the views lies within 4.6 ps of flat slack. The views are optimistic by up to 3.5 ps on hold from a slice into the top and by up to 3.3 ps on setup into a slice. Run handoff-02 read within 3.8 ps, and at most 2.8 ps optimistic. The views are written in the functional mode only, so in the shift mode they keep arcs that ``scan_en`` blocks, and read setup out of a slice up to 241 ps worse than flat at the 10 ns shift period.

Typical-only SRAM views
-----------------------

The kit gives both SRAMs a typical view only, which the flow reads at every corner with 10% of derate. Everything that passes through a macro therefore rests on it and is an estimate:

- the filter read, tag compare and hit decision in one cycle, and the line-buffer reads, at SS;
- hold at every macro input, 50 ps in the view, at FF, and the hold buffers and the SRAMs' early clock branch sized from it;
- the macros' clock pin load in the slice's clock latency;
- the macros' power in the workload power and in the IR drop, on top of the 4 mW and 3 mW of the requirements.

The slice's Liberty views do not rest on the SRAM views, because every slice port is registered, but their clock latency includes the SRAMs' pin load.
