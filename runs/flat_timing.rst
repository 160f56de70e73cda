Flat timing in sign-off's timer (flat-01, flat-02)
==================================================

Flat timing reads the top's netlist with the slice's netlist under each of the eight slice instances, each level with its extracted parasitics, and times the block with the top's constraints in both modes at SS and FF. Its port delays count from the top register nearest the mean clock arrival of the top's own registers, which is where the top's sign-off counts from. On the databases of hold-budget-04 it passed hold but failed setup at two output ports of the top, worst ``scan_out[14]`` at -13.5 ps in the functional mode at SS, where the top's sign-off read +23.1 ps (run signoff-hold-budget-03).

Cause
-----

We timed ``scan_out[14]`` on the netlists and parasitics of hold-budget-04 in both timers, each given the reference register that sign-off had chosen (``u_merge.u_queue.g_entry[0].value[115]``), in the functional mode at SS. The launch side agrees within 0.2 ps. The capture side differs in which arrival of the reference register is taken and in the pessimism removed against the launch:

.. list-table::
   :header-rows: 1

   * - ``scan_out[14]``, func, SS (ps)
     - router's timer
     - OpenSTA
     - sign-off
   * - data arrival
     - 1093.8
     - 1093.6
     - 1093.6
   * - reference register, setup
     - 420.9 (early)
     - 482.7 (late)
     - 482.7 (late)
   * - clock reconvergence pessimism
     - +37.2
     - 0.0
     - 0.0
   * - required time
     - 1092.1
     - 1116.7
     - 1116.7
   * - setup slack
     - -1.7
     - +23.1
     - +23.1
   * - reference register, hold
     - 482.8 (late)
     - 420.8 (early)
     - not in its report
   * - hold slack
     - +507.4
     - +532.3
     - not in its report

The router's timer treats the reference register as the capture clock: the early arrival for setup, the late one for hold, and pessimism removed over the part of the tree that it shares with the launching register. OpenSTA treats it as the launch of the outside register: the late arrival for setup, the early one for hold, and no pessimism removal. The gap at one output port is the reference register's early-to-late spread (62 ps here) less that removal, so it depends on how much of the trunk the launching register shares with the reference. With sign-off's register it was 24.8 ps. The old flat run took ``u_fill.fill_line[84]``, which shares less of the trunk, removed 27.4 ps and read -13.5 ps.

Fix
---

Flat timing now runs in OpenSTA (``sta``), the timer that sign-off runs, so every port delay counts from its reference register exactly as at sign-off:

- One session a corner, as sign-off times each corner. The SS and FF sessions run side by side on two threads each and took 10.2 and 10.5 minutes with 5.9 GB each on the files of hold-budget-04. The router's timer took 2.5 minutes and 3.3 GB for both corners on those of handoff-02.
- Both modes are read in turn in each session. The constraints are first read without a reference, since OpenSTA cannot move an input delay to another clock once it has a reference pin. The top's registers are then measured and the constraints read again with the register nearest their mean.
- The mean now counts the top's 72 lockup latches on their active edge and leaves clock gates out, as sign-off's procedure does, 6,571 registers on ``clk`` and 91 on ``ring_clk``. On hold-budget-04 it gives the very register that sign-off chose in each of the four modes and corners, for both clocks.
- ``make check-cases`` sees the check fail on its small hierarchy at both corners, and also with a corner whose parasitics cannot be read. A corner without its own verdict, or whose session ends with an error, fails the check.

Results
-------

Run flat-01 is the new check on the same netlists and parasitics as hold-budget-04 (the slice of hold-budget-02 under the top of hold-budget-03):

::

  flat_timing: func SS setup 12.0 ps at u_slice4/u_request_queue.in_line[11]$_DFF_P_/SI (u_slice4), hold 20.3 ps at u_slice2/u_request_queue.g_entry[0].data0_field[144]$_DFF_P_/SI (u_slice2)
  flat_timing: func FF setup 234.3 ps at u_fill.g_cluster[3].u_queue.write_pointer[1]$_DFFE_PP_/D (top), hold 5.9 ps at u_slice2/u_fabric.row_buffer[3]$_DFF_P_/SI (u_slice2)
  flat_timing PASS: SS: worst setup 12.0 ps, worst hold 20.3 ps over func/shift
  flat_timing PASS: FF: worst setup 234.3 ps, worst hold 5.9 ps over func/shift

.. list-table::
   :header-rows: 1

   * - Flat figure (ps)
     - hold-budget-04, router's timer
     - flat-01, OpenSTA
   * - setup, func, SS
     - -13.5 (``scan_out[14]``, 2 failing ends)
     - +12.0 (``u_slice4``, scan input path)
   * - ``scan_out[14]``, setup, func, SS
     - -13.5
     - +23.1
   * - setup, func, FF
     - +229.7
     - +234.3
   * - setup, shift, SS
     - +837.8
     - +837.8
   * - hold, func, SS
     - +20.3
     - +20.3
   * - hold, func, FF
     - +5.8
     - +5.9
   * - hold, shift, SS
     - +6.3 (a top register)
     - +20.3
   * - hold, shift, FF
     - +5.8
     - +5.9
   * - earliest core input after its slice's mean, FF
     - 31.6
     - 31.6 (budget 25)
   * - earliest fabric input, FF
     - 1.3
     - 1.4 (budget -9)
   * - earliest scan input, FF
     - 21.1
     - 21.2 (budget -9)

The worst flat setup at SS is now a scan input of slice 4, and the top's sign-off reads its own worst at +14.6 ps on ``scan_in[10]`` into slice 4 through the slice views. The shift-mode hold of +6.3 ps at SS at ``u_fill.g_cluster[2].u_queue.g_entry[1].value[18]`` came from the router's timer. OpenSTA reads that mode's worst at +20.3 ps inside slice 2, and the top's sign-off reads its own worst at +27.2 ps. We did not trace that path further.

Run flat-02 timed the latest layouts of both levels, those of run handoff-02 (main's flow at 0af25fa), with ``make check-flat-timing``. Hold passes, and setup fails at SS in the functional mode:

::

  flat_timing: func SS setup -66.3 ps at u_fill.g_cluster[0].u_queue.g_entry[3].u_gate.u_icg/ENA (top), hold 15.3 ps at u_slice7/u_tracker.ack_mask[39]$_DFF_P_/SI (u_slice7)
  flat_timing: func SS setup fails at 14 in top (-66.3 ps), 7 in u_slice7 (-39.1 ps)
  flat_timing: func FF setup 163.1 ps at u_fill.g_cluster[0].u_queue.g_entry[3].u_gate.u_icg/ENA (top), hold 2.1 ps at u_ingress.u_queue.g_entry[0].value[32]$_DFF_P_/SI (top)
  flat_timing FAIL: SS: setup -66.3 ps in func (top) (worst setup -66.3 ps, worst hold 15.3 ps over func/shift); FF: worst setup 163.1 ps, worst hold 2.1 ps over func/shift (on ha_slice final.odb home_agent final.odb)

The old check in the router's timer read -90.5 ps on the same files, at the output port ``cl_rcl_addr[49]``, which OpenSTA reads at -55.2 ps. The 21 failing ends at SS fall into four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Worst (ps)
   * - cluster inputs (``cl_fill_valid``, ``cl_fill_addr``, ``cl_ack_entry``, ``cl_ack_valid``) into the fill and acknowledgment queues, two of them at clock gate enables
     - 5
     - -66.3
   * - the acknowledgment queue's read pointer into ``u_ack.ack_entry``
     - 8
     - -65.1
   * - the recall port ``cl_rcl_addr[49]``
     - 1
     - -55.2
   * - the request bus from ``u_ingress.req_data`` into slice 7
     - 7
     - -39.1

The first three groups are the top's own paths and the fourth ends at a slice input, so the top's sign-off judges all of them, the last through the slice views. It was not run on these databases. The cluster ports and their queues are where the top of run topcol-06 already missed in sign-off.

.. list-table::
   :header-rows: 1

   * - Flat figure (ps)
     - handoff-02, router's timer
     - flat-02, OpenSTA
   * - setup, func, SS
     - -90.5 (``cl_rcl_addr[49]``, 26 failing ends)
     - -66.3 (``cl_fill_valid[0]``, 21 failing ends)
   * - setup, func, FF
     - +163.2
     - +163.1
   * - hold, SS
     - +15.5
     - +15.3
   * - hold, FF
     - +2.1
     - +2.1

Not checked
-----------

- The -41.1 ps at ``cl_rcl_entry[1]`` of run topcol-05 was not timed again on its own databases. It is an output port, so the same mechanism applies, but the tops built since around the slice of main miss at their cluster ports in sign-off itself (run topcol-06).
- The input ports were not compared path by path between the timers. The earliest slice inputs moved by 2 ps at most.
