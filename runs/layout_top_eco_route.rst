The top of main's flow and the ECO route (topeco-01 to topeco-05)
==================================================================

Run chain-07 built the top around the slice with reordered chains and stopped in the ECO stage, whose route left 376 shorts that extraction refused (record *Scan chains ordered on the clock tree*). We built the top with the flow of main around the slice with fixed port buffers, and ran the ECO stage of main again on chain-07's own routes to find where the shorts come from.

Top around portbuf-01 (topeco-01)
---------------------------------

Run topeco-01 is the top of commit 3269b57 from its floorplan to GDS on 8 threads, around the routed slice of portbuf-01 and its views, with the synthesized netlists and cell list of release 1.0. The slice was taken as built: its stages are stamped with the flow of portbuf-01, so make was told to treat the slice's views, DEF and GDS as up to date, and nothing of the slice was rebuilt.

The tree stage reordered the top's own chains with 671 crossings between leaf nets and 338 lockup latches. The ECO stage found no setup miss and added 1,592 slew and load buffers, 1,484 hold buffers and one port buffer. Its route closed with no violation, and the extraction after it met timing, so no round followed (setup +12.7 ps, hold +9.3 ps in both modes). Sign-off's slack and electrical groups pass on the final layout:

::

   PASS  electrical   13 of 13 items passed, 496 s
   PASS  slack        36 of 36 items passed, 496 s
   figures: period_ns=1.111 setup_slack_ns=0.056324 hold_slack_ns=0.009593

The scan shift check passes on the top with this slice (``make check-scan-top``):

::

   scan_shift PASS home_agent (ha_slice final.odb home_agent final.odb): 18 chains, 69414 flops, 410 lockup latches, lengths 961 to 4219, 82506 bits compared, none wrong

The 410 latches are the release's 72 and the 338 of the reorder, since the slice of portbuf-01 has no reordered chains.

.. list-table:: Top, against release 1.0 and taps-02 (the same slice views, without the reorder)
   :header-rows: 1

   * - figure
     - signoff-make-02
     - taps-02
     - topeco-01
   * - 6_cts setup / hold, flow estimate (ps)
     - +39.1 / +9.2
     - +67.9 / +9.0
     - +64.2 / +9.9
   * - 6_cts hold buffers, port inputs / shift / functional
     - 1,102 / 3,329 / 379
     - 1,568 / 3,207 / 1,011
     - 1,098 / 57 / 1,058
   * - final setup / hold, flow's extracted timing (ps)
     - +18.8 / +4.4
     - +47.5 / +6.9
     - +56.3 / +9.6
   * - final hold buffers, port inputs / shift / functional
     - 1,564 / 3,590 / 463
     - 2,706 / 3,610 / 1,324
     - 2,269 / 99 / 1,329
   * - final hold buffers
     - 5,617
     - 7,640
     - 3,697
   * - final repair buffers
     - 10,726
     - 9,263
     - 8,920
   * - final column repeaters and taps
     - 2,174
     - 4,459
     - 4,459
   * - final lockup latches
     - 72
     - 72
     - 410
   * - final cells
     - 38,111
     - 40,941
     - 36,993
   * - sign-off slack, setup / hold (ps)
     - +18.8 / +4.4
     - +46.9 / +6.9
     - +56.3 / +9.6

Hold buffers are counted by ``scripts/hold_buffers.tcl`` and cells by class by ``scripts/cell_breakdown.py``, both run on each database (the release's in its own build). Our count of the release's shift path buffers at final, 3,590, is 9 above the 3,581 in record *Scan chains ordered on the clock tree*, with the functional count 9 lower, and the totals agree. The shift path hold buffers fall from 3,610 to 99 against taps-02. The functional ones stay at about 1,330 in both taps-02 and topeco-01, against 463 in the release, so they come with the taps and not with the reorder.

Cause of chain-07's shorts
--------------------------

Chain-07's ECO repaired 711 hold misses at its start (``u_slice5/mf_rsp_data[22]`` worst at -18.6 ps) with 2,312 hold buffers in its first hold repair, against 1,428 for 31 misses in topeco-01. In chain-07's own ECO script the first ECO route closed after 27 iterations. The round after it, for -31.4 ps of setup on the new wires, added 228 buffers, and its route left 975 violations after 11 iterations, all in one place:

::

   Violations left: 166 Lef58EolKeepOut on M5, 98 Lef58EolKeepOut on M3, 95 Short on M5, 83 Short on M7, 77 Short on M3, ...
     56 at ( 49.06 364.32 ) - ( 50.38 365.74 ): more nets than tracks
     49 at ( 47.52 358.56 ) - ( 48.95 360.43 ): more nets than tracks

The script then extracted the shorted routes before it looked at the router's count, and the extraction stopped the stage (``[ERROR RCX-0577] 376 faults of the layout``). The count of 376 is the extraction's and not the router's.

Run topeco-02 ran the ECO stage of main (3269b57) on chain-07's routes and slice views, on 4 threads as chain-07. Its first ECO route left 29 violations after 46 iterations, and the extraction stopped in the same way (27 faults). The violations lie between 48.4 and 53.7 um east and 357.1 and 359.6 um north, at the east lane of the west column in front of slice 5's pins. Of the 36 nets they name, 8 were made by the ECO, 13 are nets of load-slew, max-length and rebuffer buffers from the earlier stages, 4 are column repeaters, 6 are slice 5 outputs, and the rest are two ``u_recall`` registers' inputs, two inverters and the ring clock.

Chain-07's flow had no repeater taps: its top holds 2,168 column repeaters against 4,459 repeaters and taps in topeco-01. In a 10 by 9 um window around the place, chain-07's routes hold 131 repair buffers, 26 top registers and 10 repeaters, and topeco-01's 37 repair buffers, 12 registers and 92 repeaters and taps. The shorts therefore come from the repair buffer strings that the request bus stubs needed without taps, at the lane in front of slice 5, together with the ECO's hold buffers on that slice's inputs. They do not come from the port net renaming, which renamed the same 1,380 nets in every run, nor from the lockup latches, of which one stands in the window in each run.

Fix
---

The taps on main already took the crowding away, and topeco-01 routed its ECO with no violation. What main's ECO script still did wrong was to extract a route that the router had left with violations, so the stage stopped on the extraction's fault count and kept neither its database nor its report. The rounds after the ECO route now extract only a route with no violation. Otherwise the stage writes its database and report with the router's count and fails on that count.

We also tried a second router call on the wires left, as the route stage makes under ``drt_retry_below`` violations (topeco-03). On chain-07's routes it left the same 29 violations after 30 more iterations and six more minutes, so it was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - routes and ECO script
     - ECO route
     - end of the stage
   * - topeco-02
     - chain-07's, main's script
     - 29 violations after 46 iterations
     - extraction stops (27 faults), no database
   * - topeco-03
     - chain-07's, with a second router call
     - 29, and 29 again after 30 more iterations
     - fails on the router's 29 violations, database and report written
   * - topeco-04
     - chain-07's, this change
     - 29 violations after 46 iterations
     - fails on the router's 29 violations, database and report written
   * - topeco-05
     - topeco-01's, this change, by ``make layout-top-final``
     - no violation
     - the same ``8_eco.odb`` as topeco-01 byte for byte, so the final stage was not redone

The stage now ends on the router's count (topeco-04):

::

   [WARNING DRT-9910] 29 violations are left after 46 rounds; this call does not close the route.
   Error: eco.tcl, 343 the ECO route leaves 29 violations after 0 rounds

What went unchecked
-------------------

- The slice of portbuf-01 predates the reorder of the slice's chains, so topeco-01 is not the top of release 1.1's slice. The top was not built around the slice of slroute-04, the first of the whole flow to route.
- Only the slack and electrical groups of sign-off and the scan shift check ran on topeco-01. Flat timing, the clock check, DRC, LVS and the hand-off views did not.
- We did not trace why chain-07's slice views brought 711 hold misses at the ECO's start against 31 around portbuf-01.
- The change was not run on a route whose rounds leave violations, only on a first ECO route that does. Main's top with taps was not built around a slice with reordered chains, so whether it routes there is open.
