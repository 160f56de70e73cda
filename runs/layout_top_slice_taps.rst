Slice taps on the column chains (taps-01)
=========================================

The column chains (record *Column repeaters and the merge flag registers*) hung every load on the nearest point of its chain. A request bus bit reaches all eight slices, so each chain point carried the next repeater and the long stubs across the lane's offset to one or two slices' pins. ``repair_design`` split those stubs with strings of x2 and x3 load-slew buffers, seven of them on ``u_ingress.req_data[153]`` between two repeaters. The top of signoff-make-02 held 10,724 repair buffers for 15,858 synthesized cells, and 4,367 of them lay on nets from ``u_ingress`` into the slices.

Fix
---

Each slice that a chained net reaches now gets a tap of the column repeater (``BUFx6f_ASAP7_75t_L``) beside its pins. The tap stands at the column's east lane, west of the cell-free strip in front of the slice, at the mean height of the net's pins on that slice. It takes its input from the chain point nearest to it and drives only that slice's pins. Loads in the top keep hanging on the nearest chain point. The taps are named as column repeaters, so they are held against resizing and removal in the same way.

Run taps-01 built the top from its floorplan to the final stage around the slice views of signoff-make-02, with the flow of commit 86e6391 on 4 threads. The ECO rounds were those before be6f9b6. The placement stage added 2,252 taps to the 2,174 repeaters on the same 1,028 nets.

Results
-------

Repair buffers are the cells named by ``repair_design`` and ``repair_timing`` (``rebuffer``, ``load_slew``, ``max_length``, ``split``, ``wire``, ``detour``). ``scripts/repair_buffers.tcl`` follows each one back through buffers to the signal that drives it and counts it by that signal's unit and by whether it reaches a slice pin.

.. list-table:: Repair buffers by net class
   :header-rows: 1

   * - class
     - signoff-make-02, 5_place
     - taps-01, 5_place
     - signoff-make-02, final
     - taps-01, final
   * - ``u_ingress`` into the slices (request bus)
     - 4,411
     - 2,165
     - 4,367
     - 3,041
   * - top logic, inside the top
     - 1,525
     - 1,019
     - 1,821
     - 1,687
   * - slice outputs, inside the top
     - 1,234
     - 1,232
     - 1,701
     - 1,652
   * - ``u_recall`` inside the top
     - 669
     - 424
     - 751
     - 668
   * - ``u_fill`` and ``u_ack`` into the slices
     - 420
     - 416
     - 526
     - 467
   * - all classes
     - 9,457
     - 6,397
     - 10,724
     - 8,901

.. list-table:: Stage figures of the top (setup / hold in ps, SS and FF)
   :header-rows: 1

   * - stage
     - signoff-make-02
     - taps-01
   * - 5_place
     - +73.1 / -6.6, 27,920 cells
     - +91.9 / -6.7, 27,113 cells
   * - 6_cts
     - +39.1 / +9.2, 36,623 cells
     - +76.3 / +9.5, 36,838 cells
   * - 7_grt
     - -36.8 / -21.1
     - -18.7 / -29.9
   * - final, flow's extracted timing
     - +18.8 / +4.4, 38,095 cells
     - +71.8 / +7.7, 40,343 cells
   * - detailed route violations
     - 0
     - 0

The request bus now shows no buffer between a tap and its slice pin. On ``req_data[153]`` at the final stage, the repair buffers left are two load-slew buffers from the register's inverter to the first repeater 80 um away, and one or two ``max_length`` buffers on each 90 to 100 um chain segment. The chain and its spacing are as before, so these were not touched. Between 6_cts and the final stage the repairs on the routes added about 900 buffers to the request bus, and we did not trace where.

The taps cost about 328 um2 of cells, and the cell area rose by 268 um2 (5,782.9 to 6,050.8 um2). By ``scripts/cell_breakdown.py`` on the final netlists, the 2,252 taps and 1,822 fewer repair buffers came with 1,788 more hold buffers (5,617 to 7,405). Most of the new hold buffers sit on paths inside the top (``u_merge``, the link ports and top logic), and 398 on port paths into the slices. We did not trace why hold needed more there.

Sign-off
--------

``signoff run signoff/home_agent.toml --only slack,electrical`` on taps-01 passes both groups, against +18.8 ps setup and +4.4 ps hold for the top of signoff-make-02:

::

   PASS  electrical   13 of 13 items passed, 540 s
   PASS  slack        36 of 36 items passed, 541 s
   figures: period_ns=1.111 setup_slack_ns=0.071927 hold_slack_ns=0.007693

The worst setup path is now the output ``cl_rcl_addr[79]`` from its register in ``u_recall``, and the worst slew is 225.8 ps at ``u_slice7/ring_in_data[2]``.

Around the slice with fixed port buffers
----------------------------------------

Run taps-02 built the top with the taps around the views of portbuf-01, with the flow of commit 86e6391, which includes the ECO rounds of be6f9b6. It placed 2,299 taps and read +57.1 / -5.6 ps at placement, +67.9 / +9.0 ps after the tree and +47.5 / +6.9 ps in the flow's final extracted timing, with 9,260 repair buffers and 40,928 cells. The ECO found one top port to buffer. Sign-off's slack and electrical groups pass on it, 36 of 36 and 13 of 13 items, at +46.9 ps setup and +6.9 ps hold.

Not checked
-----------

- Only the slack and electrical groups of sign-off were run on taps-02, and its slice's views come from portbuf-01 before the ECO repaired its slew miss.
- Only the slack and electrical groups of sign-off were run on taps-01. Flat timing, the clock check and DRC were not.
