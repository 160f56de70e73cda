Hold repair on the slice's port inputs
======================================

The tracker's fast path took one more term in commit 2359bd9, and with that netlist the slice flow stopped at global route (run slicefix-01):

::

   Error: grt.tcl, 62 worst setup slack -133.4 ps on global routes is below -111.0 ps

Placement and the clock tree were unchanged by the fix below, so every run here shares them. The tree stage added 3,912 hold buffers, five of them on each of the request data inputs such as ``req_data[23]``.

Paths
-----

We followed ``req_data[23]`` to ``u_request_queue.in_data[23]`` through the two repair rounds on global routes, timing it after each step (setup at SS, hold at FF, functional mode).

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - hold buffers on the path
   * - after the tree, global routes
     - +110.8
     - +5.4
     - 5
   * - round 1, setup repair
     - +111.5
     - +5.0
     - 5
   * - round 1, functional hold repair
     - +83.2
     - +16.4
     - 6
   * - round 1, shift hold repair
     - +43.9
     - +33.2
     - 7
   * - round 2, functional hold repair
     - +43.4
     - +34.0
     - 7
   * - round 2, shift hold repair
     - -21.7
     - +59.8
     - 7, cells resized

The input register is clocked about 24 ps after the registers' mean at SS (300.6 ps against 276.3 ps, the mean of early and late arrival), and the port delays count from a register near the mean. With the derates on the whole clock path and 8 ps of uncertainty, the input needs about 60 ps of data delay at FF, which the five buffers of the tree stage gave with 5.4 ps to spare on global routes. The tree stage did not over-repair this input. Its hold slack on global routes was lower than on the placement estimate (+14.0 ps), not higher.

Cause
-----

The hold repairs on global routes also add delay at ends that already meet the 5 ps margin, to keep more in hand. In the functional mode that is bounded by setup slack. The repair in the shift mode runs with the 10 ns shift clock, where every path has setup to give, and its buffers and smaller cells land on functional paths, because each scan flop's D input is checked in both modes. In round 2 it is the last repair before the slack check, so nothing wins the setup back. Round 2 found no end under the margin in either mode and still added 775 hold buffers. The two rounds added 2,084 in all.

The worst path at the check was not the input itself. After the last incremental route, ``u_filter.result_hit_presence[2]`` to ``u_tracker.state[39]`` read -133.4 ps, with 390 ps of slew on a 47.1 fF net, and ``req_data[23]`` read -21.7 ps. We did not trace why that net grew in the last incremental route.

Fix
---

Hold repair on global routes now mends only the ends under the margin (commits cafd0a6 and fddf135). In run slicefix-02 the two rounds added 187 hold buffers, ``req_data[23]`` kept six and ended at +90.2 ps setup and +10.0 ps hold, and the repaired routes read -53.8 ps. The worst path there is ``req_data[133]``, whose input register sits far from its pin, on the fresh route's pessimistic estimate of the port nets (see the routing record). The top runs no repair rounds on global routes and is not affected.

The ECO on the extracted routes repeated the pattern. Every end met its 2 ps hold margin in both modes, yet the repair added 467 buffers, and the ECO route stopped with 5 shorts between 65 and 72 um east and 50 and 58 um north, in the crowded rows above the filter macros. The ECO's hold margin is now just under 0 (-0.1 ps), which mends ends that miss and leaves the others. Run slicefix-03 redid the ECO and the final stage on the routes of slicefix-02 (``make -o`` on ``8_route.odb``). It added the 36 port buffers and no hold buffer, and routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - slicefix-01
     - slicefix-02
     - slicefix-03
   * - repaired global routes, setup (ps)
     - -133.4
     - -53.8
     - as slicefix-02
   * - hold buffers on global routes
     - 2,084
     - 187
     - as slicefix-02
   * - hold buffers in the ECO
     -
     - 467
     - 0
   * - detailed route violations
     -
     - 0 (ECO route 5)
     - 0
   * - final extracted setup, SS (ps)
     -
     -
     - +20.6
   * - final extracted hold, FF (ps)
     -
     -
     - +2.4
   * - cells, final
     -
     -
     - 31,787

Sign-off
--------

Sign-off's timing groups on slicefix-03 (``signoff run signoff/ha_slice.toml --only timing``) pass slack in both modes at all three corners, with +16.0 ps setup and +3.0 ps hold, and pass the corners, clocks, sdc, constrained and exceptions groups. Two groups fail:

::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 19 pins over; worst rebuffer3581/A 0.4592 ns (at most 0.32), rebuffer4954/A 0.4451 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_response.rsp_data[199]$_DFF_P_/D 0.3212 ns (at most 0.32)
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row ha_slice:parasitics: remove the row

The shift mode repeats the slew lines. The slow nets are detoured around the crowded area described below. The net into ``rebuffer3581/A`` spans 35 um and is routed over 130 um, the one into ``rebuffer4954/A`` spans 40 um over 125 um, and a third spans 48 um over 131 um. Slew is repaired on the incremental global routes, and detailed routing follows the fresh route made after them. We did not check which of the two routes first took these ways. The parasitics group fails only because its pending row no longer has a finding.

Current netlist
---------------

With the slice's outputs held to 200 ps of slew the netlist was synthesized again, and run slicefix-04 took it through the whole flow with the fix and the slew repair of the ECO stage, in 7 minutes on 8 threads. The repairs on global routes added 314 hold buffers and the repaired routes read 0.0 ps. Detailed routing closed in its first call, the ECO added no hold buffer, and the final extracted slack is +17.6 ps setup and +1.5 ps hold, with 2 pins over the 320 ps slew limit (356 ps at worst). Sign-off's timing groups on it pass slack at +12.4 ps setup and +1.7 ps hold, and pass the corners, clocks, sdc, constrained and exceptions groups. Electrical fails on those 2 pins (``rebuffer4937/A`` at 0.3436 ns at SS), and parasitics on its empty pending row.

Congestion
----------

The first global route after the tree already puts 30% of the die over what detailed routing can fill, up to 136% near (67.3, 46.7) um. That area holds the tracker's compare logic above the filter macros, with 232 ``OA332x1`` and 69 ``XOR2x2`` cells between 60 and 80 um east and 40 um north and the top edge. The fix does not change it. Detailed routing in slicefix-02 left 23 violations there after 26 minutes, and the second call closed them in 6 minutes, against 2 to 4 minutes for earlier netlists.

Not checked
-----------

- The final hold of +2.4 ps is what the ECO left at its own margin of 2 ps. With the new margin a real miss on extracted routes would be mended only to -0.1 ps.
- The flow's own report gives the same worst slack for both modes, and we did not look into it. Sign-off's timing groups are the measure for both modes.
- We did not change the placement to relieve the compare logic's area, nor look for the cause of the long net in slicefix-01's last incremental route. The slew misses at sign-off stay open.
- Runs slicefix-01 to slicefix-03 were made before the ECO stage took a slew repair on extracted routes and before the slice's outputs were held to 200 ps of slew. Only slicefix-04 has both.
