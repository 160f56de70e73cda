Timing correlation between the flow and sign-off
================================================

On the top of layout-39 three figures disagreed on one design. The ECO stage reported +6.3 ps setup, the final stage -61.5 ps and sign-off -37.5 ps, all on the same worst path from ``u_slice2/rsp_two`` into ``u_merge.reserved[1]``. A repair that works on a different picture from sign-off's cannot converge, so we took the flow's timing apart on the routed databases of layout-39 (rebuilt from main at 27f958c with the same figures) until it read what sign-off reads.

Causes
------

Each cause was measured on the same database by changing one thing at a time in a session of its own at SS (setup) or FF (hold).

- **Extraction.** The router's own extractor gave 6.1% more capacitance and 1.2% less resistance than sign-off's (OpenRCX with the platform's rules and via resistances), as a mean over the 19,745 top nets above 2 fF. The worst path's slew buffer drove 19.3 fF in our SPEF and 18.3 fF in sign-off's. Sign-off's SPEF in the flow's own timer moved that path from -61.5 to -42.5 ps. The routed and final DEFs are now extracted in OpenROAD exactly as sign-off extracts them (``flow/extract.tcl``), and the result matches sign-off's file net for net (mean ratio 1.000 in capacitance and resistance).
- **Timer.** With the same SPEF, the router's timer read the path 5.0 ps worse than OpenSTA, 4.6 ps of it in one ``AO332x1_ASAP7_75t_SL`` stage (33.1 against 29.0 ps). Every other stage agreed within 0.6 ps, apart from the clock port, whose driver delay the two timers split differently between cell and wire. The final timing now runs in OpenROAD (``flow/timing.tcl``) on the extracted DEF.
- **Clock gate views.** OpenSTA turns a clock gate's output arc off when case analysis holds its test enable high, so in the shift mode it timed 4,228 of the slice's 16,875 hold endpoints and read +7.2 ps where sign-off reads +1.6 ps. Sign-off drops that condition from the gates' output arcs, and the flow's timing stages now read register libraries with the same change (``flow/gate_liberty.awk``). The router's timer was not affected.
- **The ECO's own figure.** The ECO stage re-timed its new routes on placement estimates, which gave the +6.3 ps. It now records the slack that its repairs left (``repaired_wns_ps``) apart from the stage's figures, and the slack of its routes comes from the final stage's extraction.
- **SPEF and SDC order.** The ECO read its constraints before any parasitics, so the port reference (``at_mean_arrival``) was chosen on unloaded clock nets, and the final report read the SDC again after the SPEF. Both now read the SPEF, then the SDC, then the SPEF again, as sign-off does. On the slice of layout-39 the order changed no slack.

The ECO also no longer reads the routed SPEF again after its repairs. That file no longer fits the nets the repairs changed (on the top the second read gave 2,002 STA-1647 and STA-1654 warnings), and the SDC sets the same output loads in both modes.

Layout-39, one cause at a time
------------------------------

The top at SS and FF, functional mode (runs layout-39 and signoff-top-39). The first column is the final stage as it was, the next two change the extraction and then the timer, one corner a session.

.. list-table::
   :header-rows: 1

   * - Path (slack in ps)
     - flow as built
     - sign-off's SPEF, router's timer
     - sign-off's SPEF, OpenSTA
     - sign-off
   * - ``u_slice2/rsp_two`` to ``u_merge.reserved[1]``
     - -61.5
     - -42.5
     - -37.5
     - -37.5
   * - ``u_slice2/rsp_two`` to ``u_merge.reserved[2]``
     - -41.4
     - -23.3
     - -17.6
     - -17.6
   * - ``u_ingress.req_data[1]`` to ``u_slice7/req_data[1]``
     - -11.8
     - -5.3
     - -5.5
     - -5.5
   * - ``u_ingress.req_data[189]`` to ``u_slice7``
     - -16.4
     - -4.0
     - -4.2
     - -4.2
   * - ``u_ingress.req_data[93]`` to ``u_slice7``
     - -10.4
     - +1.0
     - +0.9
     - +0.9
   * - hold, ``mf_rsp_id[22]`` to ``u_slice4/mf_rsp_id[2]``, FF
     - -3.5
     - -3.6
     - -3.5
     - -3.5

The slice of layout-39 at SS reads +17.6 ps in the flow as built (+17.1 ps timed one corner a session), +13.5 ps with sign-off's SPEF and +13.1 ps in OpenSTA, where sign-off reads +13.1 ps (``slice_id[1]`` into ``ring_slice_id[1]``). Hold at FF reads +1.5, +1.6 and +1.6 ps.

The flow against sign-off after the change
------------------------------------------

Runs timing-01 and timing-02 redid the ECO and final stages with the new scripts on the routes of layout-39 (``make -o`` on ``8_route.odb``). Sign-off judged each with ``signoff run ... --only slack`` (runs signoff-timing-01 and signoff-timing-02). Every path below is in both reports.

.. list-table::
   :header-rows: 1

   * - Level, path (slack in ps)
     - flow final
     - sign-off
   * - slice, ``slice_id[1]`` to ``ring_slice_id[1]``, SS
     - +12.7
     - +13.1
   * - slice, ``req_data[9]`` to ``u_request_queue.in_data[9]``, SS
     - +37.9
     - +38.3
   * - slice, ``req_data[41]`` to ``u_request_queue.in_data[41]``, SS
     - +47.1
     - +47.6
   * - slice, hold into ``u_tracker.g_entry[6].victim_dest_field[0]``, FF
     - +1.6
     - +1.6
   * - slice, hold into ``u_request_queue.g_entry[1].tag_field[9]``, FF
     - +5.1
     - +5.1
   * - top, ``u_ingress.req_data[1]`` to ``u_slice7``, SS
     - -29.0
     - -29.0
   * - top, ``u_ingress.req_data[189]`` to ``u_slice7``, SS
     - -26.7
     - -26.7
   * - top, ``u_slice0`` to ``u_merge.reserved[1]``, SS
     - -7.2
     - -7.2
   * - top, hold ``mf_rsp_id[22]`` to ``u_slice4``, FF
     - -3.3
     - -3.4
   * - top, hold ``mf_rsp_id[20]`` to ``u_slice4``, FF
     - +1.4
     - +1.3

The flow reads within 0.5 ps of sign-off at both levels. The rest is the port reference: the flow times both corners in one session, so ``at_mean_arrival`` picks one register for both, while sign-off picks one a corner.

Not closed
----------

- The ECO still repairs in the router's timer, which can be about 5 ps off on some SLVT complex gates, and it times the nets that it changes by estimate until they are routed. On the top its design repair put 2,411 buffers on 2,316 nets, most of them for 1,276 long wires, and its hold repair added 2,410 buffers. After routing, the request bus into slice 7 fell from -5.5 to -29.0 ps while the merge paths rose from -37.5 to -7.2 ps. The ECO reported +1.6 ps for what it left. A second round on the new extraction was not tried.
- The top's ECO cannot mend the hold miss on ``mf_rsp_id[22]`` (it left -7.6 ps). Its cause and fix are in *Partition hold budget*.
- The final timing takes about 7 minutes for the slice and 8 for the top, most of it in OpenROAD's ``at_mean_arrival`` and the repeated SPEF reads. The clock sink report (``9_final_clock.rpt``) was not carried over into it, because ``clock.tcl`` reads arrivals in the router's format. The insertion check in ``make checks`` measures the same trees.
- Only the functional mode is in the tables. Both modes read the same worst hold at the top, and the slice's shift paths were compared by endpoint count only.
