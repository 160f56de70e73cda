Crowded rows above the filter macros (slroute-01 to slroute-07)
================================================================

With the port buffers fixed at their pins and the scan chains ordered on the clock tree, the slice built on 8 threads no longer routed. Run slroute-01 repeated that build (flow of 3269b57) and reproduced it exactly: the global route had no overflow, and detailed routing left 72 violations after its first call (13.4 min) and 10 after its second (7.3 min). Every marker lies in one column at x = 71.3 to 72.5 um. Nine are in the rows above filter macro 2, between 46.5 and 50.6 um north, and one is on M6 over the macro:

::

   violation type: Short  srcs: net:_21689_ net:net2844  bbox = (71.5630, 46.5480) - (71.7350, 46.5660) on Layer M2
   violation type: Short  srcs: net:net2885 net:net6613  bbox = (71.6350, 50.5980) - (71.7530, 50.6160) on Layer M2
   violation type: Short  srcs: net:_08378_ net:net3773  bbox = (71.3170, 46.7840) - (71.9390, 46.8160) on Layer M6
   violation type: Lef58SpacingEndOfLine  srcs: net:_00954_ net:net652  bbox = (71.6450, 47.4300) - (71.6710, 47.4480) on Layer M2

The router found more nets than tracks at each marker, over a stack of ``AO221x1`` and ``OA332x1`` cells of the tracker's compare logic. The router's mending pass did not cure it (see below), and the rerun of integ-01 with two more calls had left 19.

Cause
-----

The filter macros block M1 to M4 over the lower 42 um of the west half, so every east-west wire across that half either runs on M6 over the macros or through the 17.4 um of rows above them. Those rows hold the tracker's compare logic and carry the long data nets between the west ports and the east half. The response data, for example, runs from buffers at x = 101 to 104 um to its output registers at x = 2 to 12 um, and the global router sends much of it along M2, since it counts every M2 track as free. About 100 of the 120 nets in the failing column only pass through it.

We measured each database with a routability check that routes a copy of the placed design and forecasts the violations of the first detailed-routing pass, area by area. Each slice so far has its worst areas in these rows between x = 40 and 80 um, and the order of the chains behind the tree raised their count there. The scan wire grew from 13.3 to 22.7 mm (sum of the distances between the cells of each scan hop after the tree), because the flops of one leaf net are spread among those of others.

.. list-table::
   :header-rows: 1

   * - database (global-routed)
     - forecast violations
     - a net where they lie
     - above the filter macros
     - detailed route
   * - release 1.0
     - 11,341
     - 2.6
     - 7,722
     - clean, one call, 4.3 min
   * - chain-06 (4 threads)
     - 14,721
     - 3.2
     - 10,385
     - clean, one call, 8.2 min
   * - slroute-01
     - 13,354
     - 3.2
     - 8,957
     - 10 left after two calls

"Above the filter macros" counts the areas west of x = 110 um and north of y = 41 um. The router's first pass counted 8,347 violations on release 1.0 and 10,461 on slroute-01.

The rows are full in the global route too, not only in detailed routing. Keeping back part of M2 over the rows above the filter macros (x = 8.1 to 107.0 um, y = 42 to 59.4 um) made the global route overflow: 1,227 tracks for a 50% share, 349 for 30% and 73 for 15% (run slroute-02). Some gcells there therefore already use more than 85% of their M2 tracks for routes, beside the pin access that detailed routing needs on M2.

Fix
---

The placement stage now runs global placement with a routability target of 0.9 (``place_routing_target``). The placer then inflates the cells where its routing estimate passes 90% of the tracks, instead of 100%, and spreads the compare logic out of the crowded rows. The stitch stage's first placement is unchanged, so the chains are stitched as before.

.. list-table::
   :header-rows: 1

   * - figure
     - slroute-01
     - slroute-04
   * - placer's target density after inflation
     - 0.690
     - 0.709
   * - setup / hold at 5_place (ps)
     - +37.9 / -2.2
     - +31.7 / -2.2
   * - setup / hold at 6_cts (ps)
     - +17.4 / +8.9
     - +12.3 / +8.1
   * - crossings and lockup latches
     - 1,174 and 485
     - 1,236 and 562
   * - repaired routes / fresh global route, setup (ps)
     - -25.6 / -14.0
     - +8.2 / +9.9
   * - global-route wire (um)
     - 452,480
     - 454,211
   * - tightest area of the global route
     - (66.1, 46.7) um, above filter macro 2
     - (73.0, 10.3) um, over filter macro 2
   * - forecast violations, a net where they lie
     - 13,354, 3.2
     - 11,478, 2.5
   * - forecast above the filter macros, and between x = 59 and 77.5 um
     - 8,957 and 5,427
     - 7,022 and 4,318
   * - first pass of detailed routing
     - 10,461
     - 9,130
   * - detailed route
     - 10 left after two calls (20.7 min)
     - 0 after one call (5.0 min)
   * - flow's final extracted setup / hold (ps)
     - not reached
     - +44.1 / +2.9
   * - hold buffers, final (port inputs, shift, functional)
     - not reached
     - 600, 107, 148
   * - cells and cell area, final
     - not reached
     - 29,774 and 5,255.1 um2

Sign-off's slack, electrical, structure and crossing checks pass on slroute-04 (run signoff-slroute-04, ``--only slack,electrical,structure,crossings``):

::

   PASS  structure    7 of 7 items passed, 22 s
   PASS  crossings    6 of 6 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  slack        36 of 36 items passed, 130 s
   figures: period_ns=1.111 setup_slack_ns=0.042798 hold_slack_ns=0.002288

That is +42.8 ps of setup and +2.3 ps of hold, against +34.1 and +2.2 ps for release 1.0 and +25.5 and +5.9 ps for chain-06. At 6_cts the hold buffers were 510, 93 and 133. The ECO routed clean and added no port or clock buffer, and the final DRC check found no violation. The placement of slroute-04 was made with the option written in the placement script itself. The flow of 56810c8 gives the same placed DEF, byte for byte.

Trials that were not kept
-------------------------

- Two more sites each side of every cell with six or more signal pins (5,800 cells, mostly ``AO32``, ``AO221``, ``OA331`` and ``OA332``) in every detailed placement (run slroute-03). Setup fell to -5.2 ps at 6_cts and to -60.4 ps on the repaired routes, and detailed routing left 30 violations after two calls, in the same rows.
- On the routes of slroute-01 (run slroute-05), the router's own mending pass left 9 of the 10 violations. Moving the 199 cells within 2 um of the markers apart by two sites and routing their nets again overflowed the incremental global route, and detailed routing then left 1,320 violations.
- A shorter order inside each leaf net (reversing stretches while they shorten the chain) took only 1.4 mm off the scan wire, and the forecast did not fall (run slroute-06, 14,154 violations).
- A 55% density limit over the rows above the filter macros, set before global placement, failed detailed placement 12,782 sites short (run slroute-07), as a 50% limit had before (record *Slew on a long net across the filter macros*).

Not checked
-----------

- The rows above filter macros 1 and 2 stay the slice's most crowded place. A larger change to the netlist or the floorplan can tip them again. The M6 supply straps over the macros and the far request registers were not changed, and both would make room.
- The forecast is an estimate from global routes. Only slroute-01 and slroute-04 were routed in detail with and without the fix, each on one placement at 8 threads.
- The top was not rebuilt around the new slice, and its own placement is unchanged.
