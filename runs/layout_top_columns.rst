Column repeaters and the merge flag registers (topcol-01 to topcol-05)
======================================================================

The top of layout-39 missed setup on the response merge: sign-off read -37.5 ps and the flow's extracted timing -61.5 ps, on ``u_slice2/rsp_two`` into ``u_merge.reserved[1]``. The flag left the slice pin at 616 ps, crossed the column through five x2 buffers and one x3 at up to 163 ps of slew (405 ps), and the arbitration took 493 ps more. The same kind of chain carried the recall messages from slice 0 and the request bus into slice 7, which were the next worst paths. ``repair_design`` sizes each repeater to the load of its own segment, so a long net gets a string of the smallest buffer.

We derived one repeater and one spacing for the column instead (plan, *Column repeaters*): ``BUFx6f_ASAP7_75t_L`` every 100 um, 56 ps per 100 um on M5 and 46 on M7 at the kit's SS corner. The placement stage now inserts them on every top net that has one driver, no port and a load more than 100 um away. The RTL of 8b6e934 then registered each slice's ``rsp_avail`` and ``rsp_two`` in the column (``u_merge.column_avail`` and ``column_two``), and the placement stage finds these registers from the slice pins.

All five runs are tops around the slice of layout-39 (rebuilt at 27f958c with figures equal to layout-39's), with the flow of this record's commits and 4 threads.

Runs
----

- topcol-01: RTL of 27f958c, repeaters inserted but not held. The tree stage's repair shrank many of them to x2 and strung new x2 buffers between them (``column_repeater_112_buffer`` became ``BUFx2_ASAP7_75t_R`` among six x2 buffers). The merge paths improved from -61.5 to +6.8 ps extracted, but a recall path from slice 2's held message to ``u_recall.cl_rcl_addr[40]`` read -50.4 ps through eight x2 buffers. The repeaters have been held with ``set_dont_touch`` since.
- topcol-02: as topcol-01 with the repeaters held. Setup read +127.9, +77.2 and +27.6 ps at placement, tree and global route. The ECO's detailed route then stalled at 6,000 to 9,000 violations, all within x 40 to 60 um and y 340 to 400 um, beside slice 5's pins, and we stopped it.
- topcol-03: RTL of 8b6e934 with the flag registers beside the slice pins, as the plan's merge section puts them. Wire and arbitration then still share one cycle, and global routes read -73.3 ps on ``column_avail[0]`` to ``reserved[1]``: 160 ps of wire and 850 ps of arbitration behind a register clocked 84 ps late. Stopped at routing.
- topcol-04: flag registers beside the arbiter logic they feed. The flag paths met (+518 ps into the column registers, +23 ps from them on global routes), but the ECO route stalled again at the same spot (9,081 violations, the stage stops there).
- topcol-05: as topcol-04 with the chains spread over lanes 4 um apart across the column's width and their repeaters staggered along it. The ECO route started at 2,553 violations and ended clean, and the top reached GDS.

The congestion map of layout-39's tree stage shows why. The placer packs the column's logic into the 25 um beside the slices' west pins, and the western half of the column is nearly empty. Straight chains from one bus put a few hundred repeaters on the same spot beside slice 5, where the hold buffers of that slice's inputs already stand. With lanes, the share of the die that global routing puts over 100% fell from 4.9% (topcol-04) to 2.7%, against 4.5% in layout-39.

.. list-table:: Stage figures (setup / hold in ps, SS and FF)
   :header-rows: 1

   * - Run
     - Placement
     - Tree
     - Global route
     - Final, extracted
     - Cells (final)
   * - layout-39
     - +81.2 / -5.1
     - +94.1 / +6.9
     - -3.1 / -13.3
     - -61.5 / -3.5
     - 39,870
   * - topcol-01
     - +131.6 / -5.2
     - +70.2 / +7.1
     - -26.2 / -57.6
     - -50.4 / +2.3
     - 40,865
   * - topcol-02
     - +127.9 / -5.1
     - +77.2 / +3.4
     - +27.6 / -35.1
     - ECO route stopped
     -
   * - topcol-03
     - +69.0 / -6.9
     - +13.2 / -3.7
     - -73.3 / -19.9
     - stopped
     -
   * - topcol-04
     - +112.2 / -6.9
     - +10.4 / +7.3
     - -175.5 / -52.5
     - ECO route failed
     -
   * - topcol-05
     - +100.3 / -6.9
     - +9.3 / +7.1
     - -38.5 / -40.9
     - +8.3 / +8.5, 0 violations
     - 41,023

Global-route figures of topcol-04 and topcol-05 are dominated by the clock estimate. There the latest top register read 613 ps against 538 in layout-39, and the worst paths were a fill queue path (-175.5 ps, launched at 600 ps) and ``column_avail[6]`` into ``reserved[1]`` (-38.5 ps, launched 96 ps after its capture). Both met after routing and extraction.

Worst ten column paths
----------------------

Paths between the slices and the top's registers in the functional mode at SS, extracted, with every buffer on the path counted (repeaters, repairs and hold buffers alike).

.. list-table:: layout-39 (before)
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Buffers
     - Largest slew (ps)
   * - -61.5
     - ``u_slice2/rsp_two``
     - ``u_merge.reserved[1]``
     - 5 x2, 1 x3
     - 163
   * - -41.4
     - ``u_slice2``
     - ``u_merge.reserved[2]``
     - 4 x2, 1 x3
     - 163
   * - -20.5
     - ``u_slice2``
     - ``u_merge.reserved[0]``
     - 4 x2, 1 x3, 1 x4
     - 163
   * - -16.4
     - ``u_ingress.req_data[189]``
     - ``u_slice7``
     - 3 x2, 7 x3, 1 x5
     - 173
   * - -13.9
     - ``u_slice0``
     - ``u_recall.g_held[0].message[39]``
     - 7 x2, 3 x3
     - 140
   * - -11.8
     - ``u_ingress.req_data[1]``
     - ``u_slice7``
     - 6 x2, 2 x3, 2 x4, 1 x8
     - 118
   * - -10.4
     - ``u_ingress.req_data[93]``
     - ``u_slice7``
     - 7 x2, 3 x3
     - 129
   * - -6.8
     - ``u_slice0``
     - ``u_recall.g_held[0].message[12]``
     - 11 x2, 1 x3
     - 97
   * - -3.1
     - ``u_ingress.req_data[120]``
     - ``u_slice7``
     - 6 x2, 1 x4f, 2 x5, 1 x6f
     - 195
   * - -0.2
     - ``u_ingress.req_data[94]``
     - ``u_slice7``
     - 5 x2, 4 x3, 1 x4, 2 x5
     - 99

.. list-table:: topcol-05 (after)
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Buffers
     - Largest slew (ps)
   * - +32.6
     - ``u_ingress.req_data[153]``
     - ``u_slice7``
     - 2 x6f repeaters, 6 x2, 2 x3, 1 x4, 1 x10
     - 114
   * - +86.0
     - ``scan_lockup_12_5``
     - ``u_slice6``
     - 1 x2, 1 x3
     - 74
   * - +99.2
     - ``u_ingress.req_data[211]``
     - ``u_slice7``
     - 3 x6f, 3 x2, 2 x3, 2 x4, 1 x8
     - 85
   * - +116.3
     - ``scan_lockup_10_5``
     - ``u_slice6``
     - 1 x3
     - 63
   * - +116.5
     - ``scan_lockup_13_5``
     - ``u_slice6``
     - 2 x3
     - 53
   * - +117.2
     - ``u_ingress.req_data[183]``
     - ``u_slice7``
     - 2 x6f, 3 x2, 2 x3, 3 x5
     - 124
   * - +120.8
     - ``scan_lockup_11_5``
     - ``u_slice6``
     - 1 x4
     - 53
   * - +120.9
     - ``scan_lockup_1_1``
     - ``u_slice2``
     - 1 x3
     - 63
   * - +121.5
     - ``scan_lockup_6_1``
     - ``u_slice2``
     - 1 x3
     - 60
   * - +121.9
     - ``scan_lockup_0_1``
     - ``u_slice2``
     - 1 x2
     - 49

The worst path out of a slice now has +248.6 ps (slice 6 into a lockup latch). The flag paths have +410.4 ps into the column registers and +26.2 ps from them into the arbiter, and the top's worst path (+8.3 ps) ends at ``u_merge.reserved[1]`` too, from the arbiter's own state. The request bus is not clean. Its nets fan out to all eight slices, each load hangs on its nearest chain point across the lane's offset, and ``repair_design`` splits those stubs with x2 and x3 load-slew buffers between the repeaters (``req_data[153]``: seven of them between two repeaters). A tap of the derived cell beside each slice's pins would remove them, and is not built.

Sign-off
--------

``signoff run signoff/home_agent.toml -D layout=... --only slack,electrical`` on the layout of topcol-05 passed every slack and electrical item. Its only failure was the open item for the top's slack, under which nothing failed any more, and which is now removed. On layout-39 the same groups read -37.5 ps of setup and -3.5 ps of hold.

::

  PASS  electrical   13 of 13 items passed, 527 s
  FAIL  slack        36 of 37 items passed, 528 s
          fail pending/*: nothing fails under the pending row home_agent:slack: remove the row
  figures: period_ns=1.111 setup_slack_ns=0.012423 hold_slack_ns=0.008232

Flat timing across both levels (``make check-flat-timing``) still fails on topcol-05, at -41.1 ps on 25 of the top's ends at SS, worst at the cluster port ``cl_rcl_entry[1]``, and -4.1 ps of hold at FF inside slice 4. On layout-39 it read -57.9 ps, on the response merge.

Placement of the flag registers
-------------------------------

The plan's merge section puts the column registers beside the slice pins. On the layouts here that leaves the 160 to 230 um of wire and the whole arbitration in the second cycle, and topcol-03 missed by 73.3 ps on global routes. Beside the arbiter logic, the first cycle holds the slice's output and the wire and the second the arbitration. The placement stage therefore moves each column register, with the reset gate in front of it, to the mean of its functional loads after global placement, and fixes it once legal (topcol-05, ``5_place_column.rpt``):

::

  u_merge.column_avail\[0\]$_SDFF_PP0_ 45.36 242.46
  u_merge.column_two\[0\]$_DFF_P_ 49.19 286.47

Clock tree
----------

The top's registers came out later against the slices in every run with repeaters. In topcol-05 at SS the slice pins average 196.7 ps and the top's registers 450.1 ps (latest 493.9), against 185.0 and 414.8 ps (latest 462.5) in layout-39. At the tree stage the offset was 243.7 ps, as in layout-39 (241.8). It grew by routing, where layout-39's shrank. ``make check-clock-latency`` on topcol-05 therefore fails, where it passed on layout-39 (run clock-split-01):

::

  clock_latency FAIL: block skew 110.3 ps at SS is over 100 ps; top registers outside the slices' span by 19.2 ps at SS is over 4 ps; top registers outside the slices' span by 8.8 ps at FF is over 4 ps

The same ten tree levels lead to ``u_merge.reserved[1]`` in both layouts, and the difference builds up from the root. The wire from the ``clk`` pin to the root buffer takes 8.1 ps against 3.1, the output of the first level is 19 ps later, and the register's clock pin 28 ps later (1529.4 against 1501.3 ps at the next edge). The slice pins come 11.7 ps later, so about 11 ps of the loss is in the shared trunk and 17 ps in the registers' branches. The tree builder also put the root buffer at (49.95, 225.45) um, 54 um south of where it stood in layout-39 (50.22, 279.18) and of the ``clk`` pin in the middle of the west edge. The repeater lanes add vertical wires across the whole column, where the trunk runs, and the clock nets may also have been routed longer around them. Their routes were not compared net by net.

The setup gained here does not rest on that offset. The merge flag paths have more than 400 ps into the column registers, and a later top register costs the paths into the slices what it gives the paths out of them. No useful skew was set.

Around the new slice
--------------------

Run topcol-06 is main's flow at 1881997 around the slice then on main (its slew fix, line-buffer straps and supply pin pieces). The top routes clean and the column paths meet, but sign-off's slack fails on four cluster port ends (-22.7 ps setup at SS, worst ``cl_fill_addr[30]`` into the fill queue) and on ``mf_rsp_id[37]`` into slice 7 (-1.6 ps hold at FF), and one clock gate's ``SE`` pin is over the slew limit (0.377 ns). The port nets were left out of the repeaters, so ``cl_fill_addr[30]`` still crosses the column through ten x3 and x4 load-slew buffers (385 ps). The clock check fails there too, at 101.7 ps of block skew with the top's registers 21.0 ps past the slices' span.

Run topcol-07 repeated the port nets as well. The cluster acknowledgment port then missed by 86.4 ps into its queue's clock gate at the tree and by 72.5 ps after extraction, so that change was not kept.

Not checked
-----------

- The whole sign-off of the top was not run on these layouts, only its slack and electrical groups on topcol-05.
- Why flat timing misses at the cluster ports, where sign-off with the slice views passes, was not traced. The late top registers are one candidate, because the port budgets count from the mean clock arrival.
- Only topcol-06 was built around the slice of main, and its failures above are open.
- The clock offset above is open. The cause in the routes of the top registers' clock nets was not found.
