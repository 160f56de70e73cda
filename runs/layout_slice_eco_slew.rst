Port buffers and slew after the ECO route
=========================================

The whole sign-off run of main at b500e1b failed the slice's electrical check on two counts, and every other slice group passed:

::

  FAIL  electrical   6 of 13 items passed
  fail slew/func/SS: 1 pins over; worst load_slew11378/A 0.4331 ns (at most 0.32)
  fail port_buffers: 51 ports meet logic with no buffer or pad between: ack_entry[2], req_data[109],
       req_data[113], req_data[118], req_data[121] and 46 more

The same pin failed slew at TT (0.3925 ns) and FF (0.3721 ns), and in the shift mode at all three corners.

Port buffers
------------

Since the slice's input hold budget (commit 1822934), fewer inputs get a hold buffer, and 51 of them drive a flop's D pin directly (``req_data[109]`` into ``u_request_queue.in_data[109]``). The ECO's port buffering took a port whose only load is a register as buffered, while sign-off counts a register as logic. It therefore added only 12 port buffers. Now only a buffer or an inverter counts, and the ECO adds 63, one on each of the 51 inputs as well. The clock ports stay out as before.

The west port zone is full, so the new buffers are legalized up to 33.5 um from their pins (``req_data[152]``). The worst setup slack, on the ``slice_id`` inputs, rose from 29.3 to 34.1 ps, since a buffer now drives their long wires.

Slew after the ECO route
------------------------

The failing pin is on the response data path of ``rsp_data[156]``. Its gate ``_35346_`` (AO32) sits at (134.1, 0.5) um among the line buffers, ``rebuffer5614`` at (110.4, 0.8) um east of the filter macros, and the flop at (4.2, 3.0) um on the west edge. On the extracted routes of the first detailed route that net missed the limit, and the ECO's slew repair put ``load_slew11378`` (BUFx2) on the straight line between them. It was legalized in the channel between filter macros 0 and 1, at (36.4, 0.3) um. The macros block M1 to M4 up to 42 um, and M6 is the only horizontal layer over them (60.6% of its tracks used over the whole die at global route, and up to 80% over the macros in record *Slew on a long net across the filter macros*). The ECO's route of ``net5614`` therefore climbed into the rows above the macros and came back down, 232.7 um for a pin spread of 74 um, which gave 0.433 ns at SS. Nothing repaired slew after that route.

The ECO now extracts its own routes, repairs slew and load misses on them and routes again, for up to two rounds (``eco_slew_rounds``). Repair alone did not mend this net. In run eco-slew-01 it put a BUFx12 at (82.2, 0) um between filter macros 2 and 3, whose route to ``load_slew11378`` came out at 264.8 um, and the miss stayed after two rounds. Repair places buffers on the straight line between the pins, and between the macros that is the worst place. So, before each repair, a two-pin net that misses on a route at least 1.5 times its pins' spread (``eco_detour_ratio``) gets a buffer at the point of its route farthest from both pins. For ``net5614`` that point was (59.0, 44.0) um, in the rows above the macros. Both halves were routed at 113.7 and 112.1 um, and the ECO's repairs made the driver a BUFx6f. On the first ECO route no slew or load miss was left, so no round ran.

The rounds use the router's own extraction. On the routes of b500e1b it read 480.4 ps at ``load_slew11378/A`` where sign-off read 433.1 ps, so a round may repair a few nets that would pass.

Results
-------

Runs eco-slew-01 and eco-slew-02 ran the ECO stage alone on the routes of b500e1b. Run eco-slew-03 built the slice again from its floorplan with 4 threads. Its routes before the ECO are the same file as those of b500e1b. Sign-off then ran ``--only electrical,slack,routing,lvs`` on it:

::

  PASS  lvs          7 of 7 items passed, 77 s
  PASS  routing      5 of 5 items passed, 210 s
  PASS  electrical   13 of 13 items passed, 323 s
  PASS  slack        36 of 36 items passed, 323 s
  figures: wire_length_um=3.5948e+05 period_ns=1.111 setup_slack_ns=0.034096 hold_slack_ns=0.002203

.. list-table::
   :header-rows: 1

   * - Figure
     - b500e1b
     - eco-slew-03
   * - ports with no buffer, sign-off
     - 51
     - 0
   * - port buffers added by the ECO
     - 12
     - 63
   * - worst slew at SS, sign-off
     - 433.1 ps (``load_slew11378/A``)
     - 277.9 ps (``u_request_queue.in_data[242]$_DFF_P_/SI``)
   * - setup and hold slack, sign-off
     - +29.3 ps, +2.4 ps
     - +34.1 ps, +2.2 ps
   * - cells, cell area
     - 31,907, 5,263.4 um2
     - 31,958, 5,271.0 um2

Not checked
-----------

- Sign-off judged eco-slew-03 in the four groups above only. DRC, clocks, equivalence and the rest were not run on it.
- The top runs the same ECO script, but no top was built with it from its floorplan. Run eco-slew-04 ran the new ECO stage alone on the top's routes of b500e1b, with the slice views of that run. It added the same 1,047 port buffers, no detour buffer, and found no slew or load miss on its own routes, so no round ran. Its DEF is the same file as that of b500e1b. The top's sign-off was not run on it.
- A port net that a round buffers keeps no port name on its own net, unlike the ECO's own port buffers. No round has buffered one.
- The detour buffer takes only two-pin nets. A net with several loads is left to repair alone.
