Partition hold budget
=====================

Every slice input is captured by a register, and at the top most of them are launched by one, so the hold of a boundary path depends on where the two registers are clocked. Each level counts its port delays from the mean clock arrival at its own registers. The slice took every input at a minimum input delay of 0 from that mean, which at FF costs about 60 ps of hold buffers on each west-edge input (record *Hold repair on the slice's port inputs*). The top balances its registers to the slices at SS, so at FF the two means drift apart by a few picoseconds. On layout-39 that left the top 3.5 ps short of hold on ``mf_rsp_id[22]`` into slice 4 (signoff-top-39), and flat timing read -6.4 ps inside slice 4 (checks-39).

What the top delivers
---------------------

Flat timing now reports the earliest arrival at each group of slice inputs, counted from the mean clock arrival at that slice's own registers, as the slice's ``-min`` input delay counts it. On layout-39 (run hold-budget-01, the databases of layout-39 rebuilt at 27f958c):

::

  flat_timing: func FF slice core inputs arrive at least 0.6 ps after their slice's mean register arrival, at u_slice0/hold7628/A
  flat_timing: func FF slice fabric inputs arrive at least -2.6 ps after their slice's mean register arrival, at u_slice0/hold7541/A

The 0.6 ps were a scan input, which that run still counted with the core inputs. The same measure, taken port by port in a flat session of its own at FF:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Launched by
     - Earliest at FF (ps)
     - Budget (ps)
   * - ``req_*``, ``fill_*``, ``ack_*``, ``rsp_grant``, ``rcl_ready``, ``rst_n``
     - a top register in the column, through its clock-to-output and the buffered wire
     - 39.6 (``req_line``), 41.2 (``fill_line``), 41.4 (``rst_n``), 51.5 (``req_data``)
     - 25
   * - ``mf_*``
     - the block's fabric ports, at the top's mean arrival, through the east strip's port buffers
     - -2.6 (``mf_rsp_data``), 2.1 (``mf_rsp_last``), 2.3 (``mf_rsp_id``)
     - -9
   * - ``scan_in[0]`` to ``scan_in[7]``
     - the chain before them, through the top's lockup latches
     - 0.6
     - -9

The slices' own means lie 228.8 ps (slice 5) to 248.5 ps (slice 4) from the ``clk`` pin at FF, so a top register can launch ahead of the slice that captures. The core inputs keep most of their launch and wire even so. The fabric inputs bring only a port buffer and some wire from the top's mean, and still reached a slice up to 2.6 ps before its own mean. Each budget leaves 6 ps below what was measured, because hold inside a block reads 4 to 6 ps worse in flat timing than in the block's own timing. The top register's budget leaves 8 ps more for changes to the top's tree. The ring inputs keep 0, and were not measured.

The budgets stand in ``constraints/ha_slice.sdc`` and as the input minimums of the slice's ``[[timing.port]]`` entries. The top is held to them through the slice's views, whose hold check at each input reflects the buffers that the slice put there, so the top's sign-off fails any input that comes earlier. Flat timing checks the pair at SS and FF in both modes.

The -6.4 ps inside slice 4
--------------------------

That miss was the same fabric path as the top's. Flat timing read the top's constraints with ``at_mean_arrival`` over every register of the flat block, slice registers included, which moved the port reference. Counted from the top's own registers, as the top's sign-off counts, the same databases read -3.1 ps there in both modes (run hold-budget-01), against -3.5 ps at the top's sign-off. The rest of the difference is the port reference's corner (see *Timing correlation between the flow and sign-off*).

We also compared the slice's clock pin as its own timing models it with what the top drives. The slice's SDC drives ``clk`` from a ``BUFx8``, which gives 15 ps of slew at FF and 36 ps at SS. The top's tree reaches the slice pins at 20 to 24 ps at FF and about 39 ps at SS (slice 2). A ``BUFx4`` in its place moved the slice's worst setup, on the ``slice_id`` crossing, from +17.1 to -1.8 ps at SS in a trial timing of layout-39's slice, so the driver stayed, and the difference is covered by the 6 ps kept in each budget.

Hold buffers
------------

Counted by ``scripts/hold_buffers.tcl`` on the final databases. A buffer counts as a port input's when the net it pads is driven from an input port through buffers alone, as a shift path's when it reaches only scan inputs, and as functional otherwise.

.. list-table::
   :header-rows: 1

   * - Level, class
     - layout-39
     - hold-budget-02/03
   * - slice, port inputs
     - 968
     - 855
   * - slice, of these on inputs from top registers
     - 512
     - 229
   * - slice, of these on fabric inputs
     - 394
     - 561
   * - slice, shift paths
     - 3,454
     - 3,404
   * - slice, functional paths
     - 166
     - 159
   * - top, port inputs
     - 2,692
     - 1,616
   * - top, of these on fabric inputs into the slices
     - 1,221
     - 37
   * - top, shift paths
     - 3,890
     - 4,525
   * - top, functional paths
     - 975
     - 2,680

Each slice now pads its inputs from top registers with 283 fewer buffers, 2,264 over the block, and no functional hold buffer of the top pads a net into a slice, before or after. The fabric inputs moved from the top's east strip into the slices: the top put 1,184 fewer buffers there and each slice 167 more, 1,336 over the block. A slice input's buffers are built once and placed eight times, while the east strip is 6.5 um wide.

Both levels of hold-budget-02 and -03 were built from main at 8aeb606, which also repairs slew at the slice's tree stage and gives the top's response flags a register stage. The top's shift and functional counts moved with those changes, and we made no run that separates them.

Flat timing at FF
-----------------

Run hold-budget-04 timed the slice of hold-budget-02 under the top of hold-budget-03 flat (``make check-flat-timing``), both modes at SS and FF:

::

  flat_timing: func FF slice core inputs arrive at least 31.6 ps after their slice's mean register arrival, at u_slice4/hold8543/A
  flat_timing: func FF slice fabric inputs arrive at least 1.3 ps after their slice's mean register arrival, at u_slice7/hold8163/A
  flat_timing: func FF slice scan inputs arrive at least 21.1 ps after their slice's mean register arrival, at u_slice0/hold8098/A
  flat_timing: shift FF setup 972.5 ps at u_slice4/u_ring_node.debug_data[16]$_DFF_P_/D (u_slice4), hold 5.8 ps at u_slice2/u_fabric.row_buffer[3]$_DFF_P_/SI (u_slice2)
  flat_timing FAIL: setup -13.5 ps at SS in func (top) (worst setup -13.5 ps, worst hold 5.8 ps over func/shift at SS/FF, on ha_slice final.odb home_agent final.odb)

.. list-table::
   :header-rows: 1

   * - Flat hold (ps)
     - hold-budget-01 (layout-39)
     - hold-budget-04
   * - func, FF
     - -3.1 (``u_slice4/u_fabric.response_id[2]``)
     - +5.8 (``u_slice2/u_fabric.row_buffer[3]``, a scan input)
   * - shift, FF
     - -3.1
     - +5.8
   * - func, SS
     - +17.6
     - +20.3
   * - shift, SS
     - +17.6
     - +6.3 (a top register)
   * - earliest core input after its slice's mean, FF
     - 39.6
     - 31.6 (budget 25)
   * - earliest fabric input, FF
     - -2.6
     - +1.3 (budget -9)
   * - earliest scan input, FF
     - 0.6
     - 21.1 (budget -9)

Hold passes flat in both modes, and every input group arrives inside its budget with 6.6 ps or more to spare. The fabric path into slice 4 that missed is now padded inside the slice. The top's own sign-off on hold-budget-03 passes every slack item at +14.6 ps setup and +8.4 ps hold (run signoff-hold-budget-03), where its final stage read +15.6 ps and +8.4 ps. The slice's own sign-off reads +26.3 ps setup and +5.9 ps hold on hold-budget-02 (run signoff-hold-budget-02), and its sdc, constrained and exceptions groups pass with the new port minimums.

The flat run fails setup at 2 output ports of the top, worst ``scan_out[14]`` at -13.5 ps in the functional mode at SS, where the top's own final timing reads +22.1 ps on the same path. The launch is the same in both (489.5 ps at the launching register's clock pin). The difference is in the capture: both reference registers sit within 1 ps of the top registers' mean (451.7 ps, mid of early and late), but the router's timer, which runs flat timing, counts the output delay from the reference pin's early arrival (418.9 ps) with 27.4 ps of pessimism removed, while OpenSTA, which sign-off runs, counts it from the late arrival (481.7 ps). An output port of the top therefore reads about 35 ps worse flat than at sign-off. The -41.1 ps of run topcol-05 is also at an output port (``cl_rcl_entry[1]``) and may have the same cause, which we did not check. Flat timing would have to run in OpenSTA to judge output ports as sign-off does, and we did not make that change.

Not checked
-----------

- The budgets rest on one layout of each level. The top of hold-budget-03 predates the column repeaters and merge placement of run topcol-05, whose tree puts the top's registers up to 19 ps after the slices' span. Later top registers bring the inputs later, which only adds to the margin, but that top was not timed with these slices.
- The ring inputs' hold was not measured, and they keep a budget of 0.
- The shift-mode hold of the slices' scan inputs was checked only through the flat run.
