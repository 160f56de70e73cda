Home agent integration
======================

The home agent is a hard block with 64 SRAM macros, 272.16 um by 544.32 um in its placed layout (run layout-08). The placed databases hold about 251,000 standard cells before clock tree and hold repair, eight slices of 27,366 (run layout-04) and 32,083 in the top (run layout-08), against about 204,000 in the first estimate. The accelerator carries two instances of it, one per host link. Each instance connects its link to eight fabric ports and to all four device cache clusters, and has its own configuration ring. These notes say what the parent must provide around each instance and what it receives from us. Port behaviour is specified in *Home agent interface*, and the build of the block in *Home agent plan*.

Two instances
-------------

The two instances are identical and share nothing inside the block. Each has its own ``clk``, ``rst_n``, ring, scan ports and supply pins, and the parent may place them anywhere that its clock and power plans allow.

- Every line of device memory must have exactly one home instance. A snoop filter only knows the fills and recalls that pass through it, so a line reached through both instances could be granted to a cluster by one while the other writes it without a recall. The parent must give each instance its own part of the device memory, route every host request to the instance that homes its line, and route every cluster fill to that instance as well.
- The two instances, the memory fabric and the clusters must be reset together. A core reset of one instance clears its filter, so the clusters must give up every line that it homes, and resetting the clusters for that also loses the recalls, acknowledgments and fills that they had in flight with the other instance, whose tracker entries would then never be released.
- Each cluster has its three credit channels (recall, acknowledgment, fill) to each instance, with separate queues and credits per instance. Its recall queue for each instance must hold 4 messages.
- The 16 fabric ports (8 per instance) are separate ports of the memory fabric. On each port the fabric must accept any identifier that is not outstanding on that port, and its responses have no ready.
- The fabric may answer a write only once the write is visible to every reader, the clusters' own memory paths included. A host read that follows a write to one line is issued after the write's answer, and relies on this.
- A cluster must drop its copy of a line before it asks for that line again, and must not keep data from a memory read that was in flight when it acknowledged a recall of that line. The protocol models hold the clusters to both rules (*Protocol models*, Messages model).
- Each instance needs its own ring. Node numbers 0 to 8 repeat in every instance, and nothing in a frame names the instance, so two instances on one daisy chain would both carry out a frame addressed to one node number.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and separate. Each may be asserted and released at any time, asynchronously to its clock. The block passes both edges of each pin through its own two-flop synchronizer, so a reset pulse must last at least four cycles of its clock with the clock running.

A core reset drops every request in flight. The home agent forgets what it has issued to its peers, so the link's transaction layer, the memory fabric ports of that instance and the clusters' channels to that instance must be reset together with the core, and with them the other instance (section "Two instances"). A core reset applied alone in the middle of a fabric write burst would let the fabric take the next request as the old write's remaining beats, and let late read responses match reused identifiers.

After a core reset every slice clears its filter. The clear walk ended 266 cycles after the release in the reset check of run checks-01 (record *Project checks on the placed levels*). Until all slices have finished, ``link_req_ready`` stays low, no credit is sent to the clusters and no fabric request is issued. The first request offered in the cycle after ``link_req_ready`` rises is accepted.

A ring reset alone is harmless to traffic. Frames on the ring are lost and the ring-side registers return to their reset values, while the core keeps the configuration it last received. The parent may therefore reset the ring on its own. The first frame may start in the ring cycle after the reset is released.

The ring's byte stages have no reset, so that a frame sent in that first cycle is taken in whole. The parent must therefore hold ``ring_in_valid`` low for as long as ``ring_rst_n`` is asserted.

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

The parent's clock tree ends at each instance's ``clk`` pin. Inside the block the insertion delay from that pin to any flop or SRAM is at most 595 ps, and the skew over every flop and SRAM of ``clk`` across the block is within 100 ps, both at SS with the late derate. The memory subsystem's neighbours balance their own trees against that figure. We record the measured insertion of each build with its run in ``runs/``, so the parent can balance against the real value. No insertion has been measured yet, because the top has no clock tree so far (run checks-01).

The parent's constraints must treat ``clk`` and ``ring_clk`` as asynchronous. Every crossing between them inside the block goes through a synchronizer, and the parent must add no path between the two domains through the block's pins.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its signals use M1 to M7, and M8 and M9 carry only power, so the parent routes nothing over the block.

The block is fed from C4 pads through segments of its M9 straps that lie under the pads. On each rail the feed points must be at most 50 um apart over the whole outline, 6 by 11 or 66 a rail for 272.16 um by 544.32 um. The abstract will show these segments as ``VDD`` and ``VSS`` pins on M9, and the parent's bump map must place a pad of the right rail over each of them. The M9 straps run north to south at a 25 um pitch. In the current layout each whole strap is a pin, and the segments are not yet marked.

The static IR limit is 3% per rail, split as 0.5% for a slice and 2.5% for the top, because the drops of the two levels add. The 3% counts from the pad to the cell. Any drop in the package and bumps is outside it and belongs to the parent's budget. For the drop, each ``fakeram_256x64`` draws 4 mW and each ``fakeregfile_64x64`` 3 mW, 224 mW an instance before any logic. The logic's share comes from the workload run on the final netlist. Neither that run nor the IR check of either level has run yet.

Pins and port budgets
---------------------

.. list-table:: Pins per instance
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - host link request and response, ``clk``, ``rst_n``
     - 646
     - M4, M6
   * - east
     - fabric request and response, eight ports of 307 pins, each beside its slice
     - 2,456
     - M4, M6
   * - north
     - recall, acknowledgment and fill channels of the four clusters
     - 372
     - M5, M7
   * - south
     - ring, ``ring_clk``, ``ring_rst_n``, scan and test
     - 58
     - M5, M7
   * - top face
     - ``VDD``, ``VSS`` strap segments under the pads
     -
     - M9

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

An input delay of 450 ps means the parent's logic has 450 ps from its launching clock edge to the pin, and an output delay of 450 ps that it has 450 ps from the pin to its capture flop. Every link, fabric and cluster output leaves the block from a register, and every such input goes to a register, so the block's share of these paths is wire and port buffers.

Test
----

The block has full scan with mux-D scan flops. Its chains never mix clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk``
     - one core chain of each of slices 0 to 3, then top flops
   * - ``scan_in[15:8]`` to ``scan_out[15:8]``
     - ``clk``
     - one core chain of each of slices 4 to 7, then top flops
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``ring_clk``
     - ring chains of slices 0 to 3, then top flops
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``ring_clk``
     - ring chains of slices 4 to 7, then top flops

The scan shift check on the placed layout (run checks-01) found chains of 961 to 4,244 flops, 69,756 in all. One load of the longest chain takes 42.4 us at 100 MHz. Inside the block a lockup latch follows every exit of a chain from a slice, 72 in all. ``scan_out`` leaves from the last scan flop of its chain on the rising edge, so where the parent joins a chain to flops on another clock tree it must add its own lockup latch.

In the shift mode both clocks run at 100 MHz, ``scan_en`` is high, and ``test_mode`` is high so that the resets follow their pins. Clock gates take ``scan_en`` on their test pin and are open during shift.

Hand-off views
--------------

We hand over each level, ``home_agent`` with its eight ``ha_slice`` instances and ``ha_slice`` on its own, as the views below. ``make handoff`` builds both levels from a clean checkout to GDS and collects the set of each under ``build/handoff/``, and none of it is kept in the repository. Each Liberty view is written from the routed level in a session with that corner alone, from the constraints without port drivers, and is read back by OpenSTA before the set counts as built.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the slice, and the top with the slices merged in
   * - LEF
     - abstract with the outline, the pins on their edges and the supply straps (the top's M9 straps in whole, not yet the pad segments)
   * - Liberty
     - one timing view per corner: SS (0.63 V, 100 C) for setup, FF for hold, typical for power
   * - netlist
     - gate-level Verilog of the top and the slice, scan stitched
   * - SPEF
     - extracted parasitics of each level, one file that the flow extracts for both corners
   * - SDC
     - constraints of the block boundary for the ``func`` and ``shift`` modes; the file reads the mode from ``SIGNOFF_MODE`` and sources the sign-off command's procedures for the mean clock arrival, so it needs that command's installation
   * - cell list
     - the script that writes the dont-use list from the installed kit, which the parent must apply to any logic it adds around the block

The SRAM macros have typical-only views. Every timing figure in our views that passes through a macro rests on them and is an estimate. The outline, insertion delay, area and power of each build are recorded with its run in ``runs/``.
