Scan chains ordered on the clock tree
=====================================

Release 1.0 placed 3,156 hold buffers in each slice and 3,581 at the top on paths that only the shift mode uses, about one for every scan flop of a slice. The chains are stitched by location before the tree is built, so two flops next to each other in a chain often hang on different branches of the tree. At FF the hold check of such a pair carries the 8 ps hold uncertainty and the 5% derating of both branches below their common point, and a flop's clock-to-output does not cover that.

Cause
-----

``scripts/scan_pairs.tcl`` times every scan input fed by a flop in shift mode, on the database written right after the tree (``6_tree.odb``), and sorts the pairs by how their clock pins are reached: from the same leaf net, from the same clock gate (or the same ungated root) on different leaf nets, or from different gates. On the slice of release 1.0 (run chain-00):

::

   scan_pairs leaf: 2170 pairs, 29 through buffers, capture minus launch arrival at FF mean -0.0 ps max 1.3 ps, hold slack min 13.4 ps, 0 under the 10 ps margin
   scan_pairs gate: 601 pairs, 18 through buffers, capture minus launch arrival at FF mean -0.0 ps max 8.1 ps, hold slack min 3.1 ps, 59 under the 10 ps margin
   scan_pairs other: 5073 pairs, 27 through buffers, capture minus launch arrival at FF mean 0.0 ps max 15.5 ps, hold slack min -11.0 ps, 2919 under the 10 ps margin

Two thirds of the pairs cross between clock gates, and more than half of those are under the margin that hold repair pads to. The 2,978 pairs under the margin match the 3,061 shift path buffers that the tree stage adds. The arrivals of the two flops differ by at most 16 ps at FF, so the skew itself is small. The misses come from the derating of the branches that the two flops do not share, which the timer cannot take off as common path. A pair on one leaf net keeps at least 13.4 ps of slack.

Stitching by clock gate
-----------------------

We first grouped each clock's units by the clock gate behind them at the stitch stage, ordered the groups nearest first and the units of a group along a serpentine, and cut the sequence into chains of equal length (run chain-01). After the tree this left 182 shift path buffers in the slice, but the gate groups are spread over the whole slice, and the chains that follow them added 63,000 um of wire (507,768 um against 444,365 um on global routes). Placement pulled the flops along the new chains, and global routing stopped with 881 tracks of overflow, so this change was not kept. The chains are still stitched in bands by location.

Order behind the tree
---------------------

Right after the tree (``flow/cts_slice.tcl`` and ``flow/cts_top.tcl``, block *SCAN ORDER ON THE TREE*), ``order_chains_by_leaf`` in ``flow/scan.tcl`` puts every chain's flops in a new order. The flops of one leaf net follow one another, nearest first, and the leaf nets follow the chain's band east along its upper half and back west along the lower half. Each chain keeps its flops, its first net and its last unit, so its length, its ports and the synchronizer rules stay as stitched. At the top only the part of each chain that runs through the top's own flops is reordered.

Where the new order crosses to another leaf net, the crossing is timed in shift mode, and a lockup latch (``DLLx1_ASAP7_75t_L``, the top's master) goes in where the hold slack is below the repair margin of 10 ps. The latch is clocked from the launching flop's leaf net, so the bit waits for the falling edge. We judge the crossing by its slack rather than by the arrivals, since every arrival difference found above is under a flop's clock-to-output and the pairs still miss. The slice now has ``[[allow]]`` for latches named ``scan_lockup_*``, as the top has.

``scripts/hold_buffers.tcl`` counts a buffer in front of a lockup latch as a shift path buffer. At the top this also moves the buffers ahead of the 72 latches behind the slices into that class, where they were counted as functional before.

Results
-------

The slice was rebuilt on the release 1.0 placement, which the flow repeats exactly. Run chain-02 put a latch behind a synchronizer's first stage where the first and second stage sit on different leaf nets, and sign-off's crossing check failed it:

::

   fail synchroniser/u_ring_node.command_request: ... stage 1 of 2 (u_config.u_acknowledge_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_leaf_588, u_config.u_acknowledge_sync.second_stage

A crossing behind a first stage now gets no latch, and hold repair pads it as before (run chain-06):

::

   scan order: 1206 crossings between leaf nets, 557 lockup latches
   scan_pairs leaf: 6598 pairs, 0 through buffers, capture minus launch arrival at FF mean 0.0 ps max 5.5 ps, hold slack min 12.6 ps, 0 under the 10 ps margin
   scan_pairs gate: 80 pairs, 0 through buffers, capture minus launch arrival at FF mean 0.1 ps max 8.2 ps, hold slack min 9.5 ps, 2 under the 10 ps margin
   scan_pairs other: 609 pairs, 0 through buffers, capture minus launch arrival at FF mean -1.4 ps max 7.5 ps, hold slack min -7.0 ps, 50 under the 10 ps margin

.. list-table::
   :header-rows: 1

   * - Slice
     - signoff-make-02
     - chain-01 (by gate)
     - chain-06 (behind the tree)
   * - tree stage: shift path hold buffers
     - 3,061
     - 182
     - 59
   * - tree stage: port input and functional hold buffers
     - 796 and 187
     - 826 and 243
     - 795 and 145
   * - tree stage: setup and hold slack, flow estimate (ps)
     - -15.8 and +8.6
     - -7.0 and +9.4
     - +6.7 and +8.4
   * - tree stage: cells
     - 31,652
     - 29,868
     - 29,150
   * - global route: wire (um) and overflow
     - 444,365 and 0
     - 507,768 and 881
     - not read
   * - final: shift path hold buffers
     - 3,156
     - not routed
     - 79
   * - final: port input and functional hold buffers
     - 797 and 194
     -
     - 878 and 191
   * - final: lockup latches
     - 0
     -
     - 557
   * - final: cells and cell area (um2)
     - 31,958 and 5,271.0
     -
     - 29,489 and 5,167.2
   * - sign-off setup and hold slack (ps)
     - +34.1 and +2.2
     -
     - +25.5 and +5.9

The scan shift check passes on every chain (``make check-scan``). On chain-06 (run chain-08) and, for both levels, on chain-02 and chain-03 (run chain-05):

::

   scan_shift PASS ha_slice (final.odb): 9 chains, 7853 flops, 557 lockup latches, lengths 230 to 953, 9319 bits compared, none wrong
   scan_shift PASS home_agent (ha_slice final.odb home_agent final.odb): 18 chains, 69414 flops, 5272 lockup latches, lengths 961 to 4219, 82506 bits compared, none wrong

The top's 5,272 latches are its own 72, the 432 of chain-03 and the 596 of each chain-02 slice, so the check counts the latches inside the slices. Chain lengths are those of release 1.0.

Sign-off's slack, electrical, structure and crossing checks pass on chain-06 (run signoff-chain-06, ``--only slack,electrical,structure,crossings``):

::

   PASS  structure    7 of 7 items passed, 22 s
   PASS  crossings    6 of 6 items passed, 48 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 129 s
   figures: period_ns=1.111 setup_slack_ns=0.025525 hold_slack_ns=0.005855

Setup lost 8.6 ps on the slice's worst path, ``slice_id[0]`` to ``ring_slice_id[0]``, whose 1111 ps maximum delay is counted from the registers' mean clock arrival. The mean moved 2.9 ps later, and the port buffer behind ``slice_id[0]`` now stands farther from its pin (6.4 fF on the input against 4.2 fF, 42.3 ps of data path against 33.8 ps), since the latches took room in the rows that detailed placement then legalized. The path had the slice's worst slack before as well, on ``slice_id[2]``. Port input hold buffers rose from 797 to 878 for the same reason.

Top
---

The top's own placement does not repeat at four threads: with the release's inputs its timing-driven global placement leaves the release's path at iteration 39, and every slice build moves it again. We therefore compare the top's runs with a run of the release's flow and slice views at four threads (chain-04), and judge the reorder at the tree stage of each.

.. list-table::
   :header-rows: 1

   * - Top
     - signoff-make-02
     - chain-04 (no reorder)
     - chain-03 (around chain-02)
     - chain-07 (around chain-06)
   * - crossings and lockup latches behind the tree
     - none
     - none
     - 739 and 432
     - 630 and 357
   * - tree stage: shift path hold buffers
     - 3,320
     - 3,905
     - 47
     - 34
   * - tree stage: port input and functional hold buffers
     - 1,102 and 388
     - 1,360 and 323
     - 1,361 and 328
     - 1,068 and 644
   * - tree stage: setup slack, flow estimate (ps)
     - +39.1
     - -143.1
     - -112.7
     - +68.3
   * - final: shift path hold buffers
     - 3,581
     - 4,737
     - 91
     - not reached
   * - final: port input and functional hold buffers
     - 1,564 and 472
     - 2,605 and 793
     - 2,461 and 690
     - not reached
   * - final: setup and hold slack, flow's extracted timing (ps)
     - +18.8 and +4.4
     - -38.2 and +9.3
     - -18.5 and +7.7
     - not reached
   * - final: cells
     - 38,095
     - 42,549
     - 37,687
     - not reached

Run chain-07 stopped in the ECO stage, whose route left shorts that extraction refused:

::

   [ERROR RCX-0577] 376 faults of the layout; no parasitics are kept.

Chain-03, with nearly the same flow, routed clean through that stage, and we did not find the cause in the time left.

In chain-03 and chain-04 the top's setup misses on the same path, ``cl_ack_valid[0]`` through a long buffered wire to the clock gates of cluster 0's acknowledgment queue, with or without the reorder, so that miss belongs to the placement at four threads and not to the chains. The top's figures at final are of the top's own flow on its own slice views and were not timed by sign-off.

On main after the port buffer and ECO changes that landed alongside, the slice's tree stage gives 1,174 crossings, 485 latches and 49 shift path hold buffers (port inputs 524, functional 210, run chain-09). That layout was not routed.

What is open
------------

- The slice's sign-off setup slack fell from +34.1 to +25.5 ps on ``slice_id[0]`` (above), and its port input hold buffers rose from 797 to 878.
- The top around chain-06 (chain-07) stopped at the ECO route with 376 shorts, so no top around the kept slice was finished or checked for scan shift. The top was not timed by sign-off, and flat timing, the clock check and the hand-off views were not run on these layouts. In chain-07 the top's functional hold buffers rose to 644 at the tree stage, against 323 and 328 in the runs on the release's slice views, and we did not trace them.
- A latch is decided by the slack estimated on placement before repair, so a crossing that passed narrowly can still be padded later (50 such pairs at the slice's tree stage in chain-06).
- A crossing behind a synchronizer's first stage takes a hold buffer, since the first stage must feed its own second stage alone.
- Stitching by clock gate (chain-01) was dropped for its wire, so the chains still come from location bands and the order is only set behind the tree.
