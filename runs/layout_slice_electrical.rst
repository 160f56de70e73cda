Slew on a long net across the filter macros
===========================================

The slice of layout-39 failed sign-off's electrical check at SS in both modes (signoff-slice-39, repeated on the same layout before this work):

::

  fail slew/func/SS: 2 pins over; worst rebuffer4937/A 0.3436 ns (at most 0.32), rebuffer4936/Y 0.3276 ns (at most 0.32)

Cause
-----

Both pins are on one net, ``net4936``, between two ``INVx1`` cells that timing-driven placement put beside ``u_tracker.update_set[2]`` in the channel between filter macros 2 and 3. The inverters drive two gates (``_29035_``, ``_25032_``) about 45 um to the west, in the rows above filter macros 0 and 1. The setup repair of the tree stage moved ``rebuffer4937`` 44 um west towards those gates, and it landed 14 um below them, in the channel between macros 0 and 1 at (34.6, 30.0) um. That left one ``INVx1`` driving a 45 um wire across macros 1 and 2, which the tree stage estimated at 131.5 ps of slew.

Only M5 and M6 cross the filter macros, and the rows above them carry most of the slice's east-west wiring. In the routed slice, signal wires take up to 80% of the M6 tracks over the macros and up to 88% of the M4 tracks in the rows above them. The global router found 32% of the die asking for more than detailed routing can fill, up to 133% over filter macro 2 at (65.0, 6.8) um. The first detailed route gave the net 65.4 um and 224 ps. The ECO stage then routed it again, one of 105 nets whose wires changed there, and it came out at 94.3 um. It climbs from the driver into the rows above the macros and comes back over macros 2 and 1 in about 30 jogs between M5 and M6, which gave 356 ps in the flow's extraction and 343.6 ps at sign-off. The ECO repairs slew on the extracted routes before it routes again, so nothing saw the new wire. The flow's extraction also showed about ten other nets at 250 to 285 ps, routed at 1.2 to 2.3 times their span.

Fix
---

We tried three changes. Runs slice-elec-01 and slice-elec-03 restarted from the placed slice of layout-39, and slice-elec-02 from its scan-stitched database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - slice-elec-01
     - slew repair with a 60% margin after the tree stage's setup repair, then setup repair again
     - the second setup repair took out 274 buffers and resized 8,830 cells; detailed routing left one V5 cut-spacing violation over filter macro 2 and stopped
   * - slice-elec-02
     - cells in the rows above the filter macros held to 50% density
     - detailed placement failed, 3,500 sites short
   * - slice-elec-03
     - slew repair with a 60% margin after the tree stage's setup repair
     - routed clean, electrical and slack pass at sign-off

A 60% margin holds every net of the tree stage under 128 ps of estimated slew, which covers the 2.7 times that ``net4936`` grew from its estimate to sign-off. At the tree stage 795 pins were over that aim. The repair resized 655 cells and added 343 buffers (+0.3% of area), and the routed slice holds 328 cells more than layout-39. The margin is set in the flow settings as ``cts_slew_margin`` and applied in ``flow/cts_slice.tcl`` after setup repair, since that repair moves cells.

Results
-------

Sign-off ran ``--only electrical,slack`` on the slice of slice-elec-03:

::

  FAIL  electrical   13 of 14 items passed, 490 s
          fail pending/*: nothing fails under the pending row ha_slice:electrical: remove the row
  PASS  slack        36 of 36 items passed, 490 s
  figures: period_ns=1.111 setup_slack_ns=0.024853 hold_slack_ns=0.006264

Every slew and capacitance item passes, and the only failure is the open item that this run closes. The worst slew at SS is 0.2612 ns on ``_29940_/B``.

A second sign-off run on the same layout (``--only placement,routing,antenna,clocks,drc,lvs``) passed placement, routing, clocks, DRC and LVS, with antenna not applicable in this kit. DRC ran on 36 of the die's 126 windows, as sign-off draws them.

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-39, signoff-slice-39
     - slice-elec-03
   * - pins over the slew limit at SS, sign-off
     - 2, worst 343.6 ps
     - 0, worst 261.2 ps
   * - worst slew at SS, flow extraction
     - 356.2 ps
     - 279.3 ps
   * - setup and hold slack at sign-off
     - +12.4 ps, +1.7 ps
     - +24.9 ps, +6.3 ps
   * - worst setup on the repaired global routes
     - 0.0 ps
     - -43.8 ps
   * - cells, cell area
     - 32,332, 5,298.3 um2
     - 32,660, 5,311.1 um2
   * - slice clock skew at SS, own report
     - 70.0 ps
     - 73.4 ps

The floorplan and placement are those of layout-39, so the starting utilization stays at 53.00% and the floorplan check passes on them.

Not checked
-----------

- Sign-off judged slice-elec-03 in the groups above only. The whole run and a top built around this slice have not been run.
- Flat timing of this slice under the top of layout-39 (``make check-flat-timing`` on the pair of run clock-split-02) reads -159.9 ps of setup at SS, from the top's request bus into ``u_slice7/u_request_queue.in_data[204]``, where the same path has +62.2 ps with the slice of layout-39. That top was buffered for the old slice's input loads, and 57 inputs of the new slice carry over 5 fF more (``req_data[6]`` 4.9 fF before, 35.0 fF now) while others carry less (11.7 fF on average against 12.3), on nets that every slice of the bus adds. The flow keeps no bound on the wire between an input pin and its first cell, so these loads move with every slice build, and the top must be built again around the new views.
- The ECO stage can still lengthen a net after its own slew repair, and nothing in the flow repairs slew after that last route.
- The slice's clock skew at SS rose by 3.4 ps with the new routes, and its tree is unchanged (record *Clock split between the levels*, run clock-split-02).
- The worst setup on the repaired global routes fell to -43.8 ps, against the flow's limit of -111 ps, and came back to +23.7 ps after extraction.
