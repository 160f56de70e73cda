Release 1.1
===========

Release 1.1 recovers hold buffers on the shift paths and repair buffers on the request bus, and makes the slice's views independent of its own placement, with the RTL, the bench, the outline, the starting utilization, the cell list and every limit unchanged. Its layouts are those of the whole run signoff-make-05, ``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a fresh checkout of commit d580ff7 with an empty build folder, and the release runs of both levels were made on them (section "Release runs"). This record sets out that run, the release table against release 1.0 (signoff-make-02), the six findings of the review of release 1.0 with the report lines before and after, and the aims that were not met.

The whole run
-------------

signoff-make-05 ran from 10:09 to 13:17 UTC. It repeated signoff-make-04, which had run the same flow on commit 50b7982 on a machine since replaced, and whose figures d580ff7 committed to ``runs/signoff.csv``; d580ff7 changes nothing but that file. signoff-make-05 wrote the same figures to the record, so that ``runs/signoff.csv`` stayed byte for byte as d580ff7 holds it. signoff-make-05 took 3 hours 8 minutes, against 1 hour 53 minutes for signoff-make-04 on the earlier machine; the top's sign-off alone took 5,352 s, of which its DRC deck, which runs last, took the final 1,251 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Notes
   * - build and hand-off
     - passed
     - 22 files, 6 Liberty views read back, 4 levels and modes equal to the routed databases
   * - slice sign-off
     - SIGNOFF PASS, 27 passed
     - not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   * - top sign-off
     - SIGNOFF PASS, 29 passed
     - not applicable: frozen, antenna, rebuilt, faults, record
   * - project checks
     - 8 passed, 0 failed
     - scan shift, reset, entries, flat timing, clock insertion and skew, cells on every layout netlist, floorplan

::

  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases
  SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  8 passed, 0 failed
  signoff: 4 steps passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, worst of both modes and every corner
     - +42.8 ps (``slice_id[2]`` to ``ring_slice_id[2]`` at SS, shift mode)
     - +10.2 ps (``scan_in[11]`` to ``u_slice4/scan_in[3]`` at SS, functional mode)
   * - hold slack
     - +2.3 ps at FF (``mf_req_ready`` to ``u_fabric.skid_valid``, shift mode)
     - +9.2 ps at FF (``ring_in_valid`` to ``u_ring.in_valid``)
   * - worst slew, limit 0.32 ns at SS
     - 298.6 ps (``rebuffer3291/A``)
     - 230.4 ps (``load_slew239785/A``)
   * - clock slew at TT, limit 60 ps
     - 35.0 ps
     - 35.1 ps
   * - static IR drop, VDD and VSS
     - 0.493% and 0.485% (share 0.5%), worst in line-buffer macro 3, fed at the top's 847 vias a rail
     - 0.452% and 0.399% (share 2.5%), worst at trunk buffer ``clk_trunk_1_1``, fed at 1,683 pad points a rail
   * - workload power at TT
     - 63.58 mW
     - 521.40 mW, each slice counted at 64.0 mW
   * - DRC
     - 36 of 126 windows, no marker outside the 11 stock classes
     - 308 of 1,540 windows, no marker outside the 13 stock classes
   * - LVS
     - 0 shorts, 0 of 31,152 nets open
     - 0 shorts, 0 of 43,376 nets open
   * - equivalence of the final netlist with the synthesized one
     - 519 of 519 outputs, 7,919 of 7,919 register next states
     - 1,847 of 1,847 outputs, 6,628 of 6,628 register next states
   * - RTL coverage, lines and branches
     - 99.2% and 99.1%
     - 99.4% and 99.1%
   * - mutants, all and control
     - 28 of 30 and 17 of 20 (27 of 30 by the block's bench alone)
     - 27 of 30 and 20 of 20
   * - gate-level runs
     - 22 of 22 (synthesized and final, four starts each)
     - 22 of 22
   * - goals
     - none
     - line interval ratio 1.031 (at most 1.05), die 147,555 um2 (at most 147,555)

The project's checks on the same layouts:

::

  scan_shift PASS ha_slice (final.odb): 9 chains, 7853 flops, 562 lockup latches, lengths 230 to 953, 9319 bits compared, none wrong
  scan_shift PASS home_agent (ha_slice final.odb home_agent final.odb): 18 chains, 69414 flops, 4965 lockup latches, lengths 961 to 4219, 82506 bits compared, none wrong
  reset_x PASS: 48 core control outputs known 6 core cycles and ring_out_valid 5 ring cycles into the reset, 820 samples to 700 cycles after the release; clear walk done 266 cycles after the release
  flat_timing PASS: SS: worst setup 8.7 ps, worst hold 15.9 ps over func/shift; FF: worst setup 213.9 ps, worst hold 2.9 ps over func/shift (on ha_slice final.odb home_agent final.odb)
  clock_latency PASS: latency block 468 ps (limit 595), top trunk 217 (230), slice 251 (265) at SS; skew block 84 ps (100), top trunk 13 (22), slice 71 (76), top registers 0 (2) at SS; skew block 55 ps (100), top trunk 10 (22), slice 45 (76), top registers 0 (2) at FF (on ha_slice final.odb home_agent final.odb)
  check_cells_layout PASS: 0 of 24 layout netlists fail

Changes
-------

Each change was first measured on one level.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs
     - Record
   * - scan chains reordered by leaf net after the tree, with a lockup latch where a crossing misses the shift hold margin
     - chain-00 to chain-08
     - *Scan chains ordered on the clock tree*
   * - port buffers fixed beside the slice's pins at stitching
     - portbuf-01
     - *Slice port buffers fixed at their pins*
   * - repeater taps beside each slice's pins on the request bus
     - taps-01, taps-02
     - *Slice taps on the column chains*
   * - the rounds after the ECO route repair setup and then hold, and slew and load only where the extraction counts a miss
     - eco-hold-01, eco-hold-02, integ-06
     - *Hold in the rounds after the ECO route*, *The release 1.1 flow built whole*
   * - the ECO repairs slew on the test controls' nets, and the top's placement repairs slew with them free
     - eco-slew-01, integ-04, integ-05
     - *Slew on the test controls' nets in the ECO*
   * - the slice's placer spreads cells where the routing estimate passes 90% of the tracks
     - slroute-01 to slroute-07
     - *Crowded rows above the filter macros*
   * - one buffer on the top's clock root delays the top's registers into the slices' span at FF
     - signoff-make-03, integ-07
     - *Release 1.1*, section "Top registers at FF"
   * - each slice counted at 64.0 mW in the top's power check, the release 1.1 slice's figure rounded up
     - integ-03, signoff-make-05
     - *Release 1.1*, section "Finding 6"
   * - the slice's gated clock branches against the free ones: six tree variants routed, none taken
     - tree-00 to tree-07
     - *Balancing the slice's gated clock branches*

Release table
-------------

Generated by ``python3 scripts/release_figures.py table runs/figures/release_1_0.json runs/figures/release_1_1.json``. Both JSON files are written by ``make release-figures`` from a whole run's build folder: release 1.0's from signoff-make-02, release 1.1's from signoff-make-05. Cells are counted by ``scripts/cell_breakdown.py`` on the final netlists without fill and tap cells, hold buffers by ``scripts/hold_buffers.tcl`` by the kind of end they serve, and the clock figures by ``make checks``. Power and leakage are sign-off's workload power at TT; the top's column leaves out the eight slices, which the block's column counts in. The block's IR drop is not one figure, since each level is judged on its own share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, signoff-make-02
     - Slice, signoff-make-05
     - Top, signoff-make-02
     - Top, signoff-make-05
     - Block, signoff-make-02
     - Block, signoff-make-05
   * - cells, hold buffers
     - 4,147
     - 855
     - 5,617
     - 3,484
     - 38,793
     - 10,324
   * - hold buffers on port inputs
     - 797
     - 600
     - 1,564
     - 2,563
     - 7,940
     - 7,363
   * - hold buffers on shift paths
     - 3,156
     - 107
     - 3,581
     - 68
     - 28,829
     - 924
   * - hold buffers on functional paths
     - 194
     - 148
     - 472
     - 853
     - 2,024
     - 2,037
   * - cells, clock tree
     - 531
     - 571
     - 545
     - 578
     - 4,793
     - 5,146
   * - cells, port buffers
     - 63
     - 1,040
     - 2,763
     - 2,766
     - 3,267
     - 11,086
   * - cells, column repeaters
     - 0
     - 0
     - 2,174
     - 4,495
     - 2,174
     - 4,495
   * - cells, repair buffers
     - 3,617
     - 3,034
     - 10,726
     - 9,405
     - 39,662
     - 33,677
   * - cells, scan enable tree
     - 198
     - 191
     - 365
     - 364
     - 1,949
     - 1,892
   * - cells, lockup latches
     - 0
     - 562
     - 72
     - 469
     - 72
     - 4,965
   * - cells, synthesized
     - 23,670
     - 23,789
     - 15,849
     - 15,870
     - 205,209
     - 206,182
   * - cells, total
     - 32,226
     - 30,042
     - 38,111
     - 37,431
     - 295,919
     - 277,767
   * - cell area (um2)
     - 5,282
     - 5,267
     - 5,783
     - 5,817
     - 48,042
     - 47,949
   * - workload power at TT (mW), top without slices
     - 63.28
     - 63.58
     - 9.99
     - 9.40
     - 516.24
     - 518.05
   * - leakage at TT (mW)
     - 1.085
     - 1.088
     - 0.041
     - 0.064
     - 8.721
     - 8.770
   * - wire length (mm)
     - 359.5
     - 366.3
     - 744.8
     - 763.9
     - 3,620.6
     - 3,694.7
   * - static IR drop (%)
     - 0.493
     - 0.493
     - 0.360
     - 0.452
     - 
     - 
   * - setup slack (ps), block flat
     - +34.1
     - +42.8
     - +18.8
     - +10.2
     - +18.8
     - +8.7
   * - hold slack (ps), block flat
     - +2.2
     - +2.3
     - +4.4
     - +9.2
     - +2.2
     - +2.9
   * - clock insertion (ps) at SS, top trunk
     - 248
     - 251
     - 216
     - 217
     - 464
     - 468
   * - clock skew (ps) at SS, top trunk
     - 65.8
     - 71.4
     - 21.5
     - 13.0
     - 87.2
     - 84.4
   * - clock insertion (ps) at FF, top trunk
     - 146
     - 150
     - 147
     - 148
     - 294
     - 298
   * - clock skew (ps) at FF, top trunk
     - 39.7
     - 45.4
     - 17.5
     - 10.0
     - 57.0
     - 55.4

The release's aims
------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Release 1.0 (signoff-make-02)
     - Release 1.1 (signoff-make-05)
     - Met
   * - shift path hold buffers, slice / top, at most 700 / 1,000
     - 3,156 / 3,581
     - 107 / 68
     - yes
   * - slice clock skew at SS, at most 40 ps
     - 65.8 ps
     - 71.4 ps
     - no: section "Finding 2"
   * - placed cells in the block, at most 270,000
     - 295,919
     - 277,767
     - no: section "Cells"
   * - workload power at TT, slice / block, lower
     - 63.28 / 516.24 mW
     - 63.58 / 518.05 mW
     - no: section "Power by change"
   * - slice static IR drop, at most 0.475%
     - 0.493%
     - 0.493%
     - no: section "Slice IR drop"
   * - slice setup / hold slack, not below release 1.0
     - +34.1 / +2.2 ps
     - +42.8 / +2.3 ps
     - yes
   * - top setup / hold slack, not below release 1.0
     - +18.8 / +4.4 ps
     - +10.2 / +9.2 ps
     - hold yes; setup no, the path is named in section "Top setup"

The shift path hold buffers of release 1.0 are counted here by ``scripts/hold_buffers.tcl`` on its final databases (3,156 in a slice and 3,581 at the top). Record *Partition hold budget*, section "Hold buffers", counted 3,404 and 4,525 on the same layouts with a wider rule that also filed the buffers of ends reached in both modes as shift paths.

Finding 1: shift path hold buffers
----------------------------------

Each scan chain is now reordered after the tree by the leaf net that clocks each flop, with a lockup latch where a crossing between leaf nets misses the shift hold margin at FF, and no latch behind a synchronizer's first stage (0b7666d; record *Scan chains ordered on the clock tree*). The chain count, the scan ports and the chain lengths within their spread stay, and the scan shift check passes on every chain of both levels. Stitching by clock gate before the tree was tried first (run chain-01) and dropped for its wire.

Before, release 1.0's counts by the same script on signoff-make-02's final databases, as ``make release-figures`` collected them into ``runs/figures/release_1_0.json``: port inputs, shift paths and functional paths 797, 3,156 and 194 in the slice, and 1,564, 3,581 and 472 at the top. After, ``scripts/hold_buffers.tcl`` on signoff-make-05's final databases:

::

  hold_buffers build/layout/ha_slice/final.odb: port inputs 600, shift paths 107, functional paths 148
  hold_buffers build/layout/home_agent/final.odb: port inputs 2563, shift paths 68, functional paths 853

The reorder's lines in the layout logs of signoff-make-05 (slice, then top) and its scan shift check:

::

  scan order: 1236 crossings between leaf nets, 562 lockup latches
  scan order: 714 crossings between leaf nets, 397 lockup latches
  scan_shift PASS ha_slice (final.odb): 9 chains, 7853 flops, 562 lockup latches, lengths 230 to 953, 9319 bits compared, none wrong
  scan_shift PASS home_agent (ha_slice final.odb home_agent final.odb): 18 chains, 69414 flops, 4965 lockup latches, lengths 961 to 4219, 82506 bits compared, none wrong

Finding 2: the slice's clock skew
---------------------------------

The gated branches were already balanced against the free ones within 2.4 ps at the tree stage of release 1.0 (run tree-00), and the routed skew comes from the difference between the tree's wire estimate and the routed upper levels of the tree (record *Balancing the slice's gated clock branches*). Six variants were routed: a 10 ps tree skew limit (tree-02), clock gates copied next to their registers (tree-03), both together (tree-04), a sharper clock slew aim (tree-05), the short clock nets' lengths held in global routing (tree-06), and M5 wire values for the tree's estimate (tree-07). Only tree-04 brought the registers' routed skew under 40 ps (32.6 ps at SS), and it paid 28 ps of insertion, past the slice's 265 ps share, took setup from +34.8 to +4.6 ps, and lengthened the SRAM lead, so that the skew with the SRAMs counted stayed at 64.4 ps. The release tree stays, and the plan's shares were not derived again, since no variant was taken.

Before and after, ``make checks``:

::

  clock_latency PASS: latency block 464 ps (limit 595), top trunk 216 (230), slice 248 (265) at SS; skew block 87 ps (100), top trunk 22 (22), slice 66 (76), top registers 0 (2) at SS; skew block 57 ps (100), top trunk 17 (22), slice 40 (76), top registers 0 (2) at FF

::

  clock_latency: SS: block 468.3/84.4 ps, top trunk 217.3/13.0 ps, slices up to 251.0/71.4 ps (latency/skew), top registers 0.0 ps outside the slices' span (383.9 to 468.3 ps), SRAMs 46.9 ps ahead of the slice registers' mean, 67587 sinks
  clock_latency: FF: block 297.9/55.4 ps, top trunk 147.8/10.0 ps, slices up to 150.0/45.4 ps (latency/skew), top registers 0.0 ps outside the slices' span (242.5 to 297.9 ps), SRAMs 25.9 ps ahead of the slice registers' mean, 67587 sinks

The first line is release 1.0's (signoff-make-02), the others release 1.1's. The slice's skew grew from 65.8 to 71.4 ps at SS with the same tree settings. At SS the slice's SRAMs lead its registers' mean by 46.9 ps, and the SRAMs' early arrival sets the skew with them counted. Release 1.0's SRAM lead was not written down in the same form, so where the 5.6 ps of growth sits was not established. Insertion and skew through the partitions stay within 595 ps and 100 ps at both corners, and every share of the plan is met, so the plan's shares stand.

Finding 3: the request bus stubs at the top
-------------------------------------------

Each column chain of the request bus now has a tap of its derived repeater beside each slice's pins, so that ``repair_design`` no longer strings load and slew buffers from the column repeaters to the pins (record *Slice taps on the column chains*, record *Column repeaters and the merge flag registers*). Run taps-01 took the request bus's repair buffers at the top's final stage from 4,367 to 3,041. Whole, with every change, the top's cells by ``scripts/cell_breakdown.py`` (release table), from release 1.0 to release 1.1:

- repair buffers: slice 3,617 to 3,034, top 10,726 to 9,405, block 39,662 to 33,677;
- column repeaters with the taps: top 2,174 to 4,495;
- the top's port buffers: 2,763 to 2,766.

The taps are cells themselves: the top's repair buffers and column repeaters together rose from 12,900 to 13,900, so the taps moved the bus's buffering from strings of repair buffers into repeaters beside the pins without reducing the count. The top's power in the two classes fell from 3.45 to 2.86 mW (section "Power by change").

Finding 4: hold after the ECO route
-----------------------------------

The rounds after the ECO route now time hold in both modes on the extracted routes as well, repair setup first and then hold where its worst end lies under the level's margin, and the stage fails if the last extraction still misses either (record *Hold in the rounds after the ECO route*). They repair slew and load only where the extraction counts a miss (4ece752, record *The release 1.1 flow built whole*). Before, release 1.0's last round took the top's hold from +8.0 to +4.4 ps. In signoff-make-05 the top's ECO log reads:

::

  ECO: 0 slew and capacitance misses, setup 0.2 ps, hold 8.3 ps (shift 8.3 ps) after 0 rounds, 0 detour buffers

The top's ECO route met setup and hold in OpenSTA on the extracted routes with no round, so the rounds after it had nothing to repair, and the top's hold at sign-off is +9.2 ps at FF against +4.4 ps. The rounds' hold repair was exercised on release 1.0's routed top (run eco-hold-02: +4.4 to +8.0 ps) and on integ-06's top, whose one round resized two cells and ended with hold at +9.1 ps.

Finding 5: slice port buffers
-----------------------------

Every signal port of the slice is buffered at stitching by a buffer fixed beside its pin (record *Slice port buffers fixed at their pins*). Run portbuf-01 measured the first buffer at a median of 2.7 um and at most 4.6 um from its pin (7.8 and 109.9 um in release 1.0), and the input loads in the SS view at 1.26 to 2.11 fF (0.61 to 34.91 fF). In signoff-make-05's slice views:

::

  port_buffers build/layout/ha_slice/final.odb: 1040 ports behind a buffer (1040 fixed), 0 without, distance median 2.68 mean 2.70 max 4.60 um
  port_buffers: 0 farther than 5 um

The slice's final database has every signal port behind a fixed buffer at most 4.6 um from its pin, as in portbuf-01. The input loads of signoff-make-05's slice views were not measured again for this record.

Finding 6: the slice's power in the top's power check
-----------------------------------------------------

``signoff/home_agent.toml`` counts each slice at 64.0 mW, the release 1.1 slice's figure rounded up to the half milliwatt, with a comment that names the run. The slice's release run of this release measured 63.58 mW (sign-off's report items, as group, item and text):

::

  power | total | 63.58 mW on the run test=workload, mode func, corner TT
  record | power_mw | 63.581, recorded as 63.581 (within 1.27)

Rounded up to the half milliwatt that is 64.0 mW, the figure the configuration counts.

Cells
-----

The block has 277,767 placed cells against 295,919, and misses the aim of 270,000 by 7,767. By class (release table above), what is left over the synthesized cells is:

- hold buffers 10,324 against 38,793, of which 924 on shift paths against 28,829 (finding 1);
- repair buffers 33,677 against 39,662;
- port buffers 11,086 against 3,267: each slice buffers its 1,040 signal ports at fixed places beside its pins where release 1.0's ECO put 63 (finding 5);
- lockup latches 4,965 against 72, the price of the chain order behind the tree (finding 1);
- column repeaters with their taps 4,495 against 2,174 (finding 3);
- clock tree 5,146 against 4,793, and scan enable trees 1,892 against 1,949.

The 7,819 port buffers that finding 5 added are more than the 7,767 cells by which the block misses the aim, and the 4,893 more lockup latches and 2,321 more column repeaters are the other changes that add cells. The synthesized count rose by 973 in the block, 119 a slice and 21 at the top, with the same synthesized netlists; which flow step adds those unprefixed cells was not traced. No attempt was made in this release to place fewer port buffers, since their fixed places are what keep the slice's pin loads steady between builds.

Power by change
---------------

``scripts/power_by_class.py`` sums sign-off's per-instance workload power at TT by the same classes as the cell count (``make release-figures``; ``runs/figures/power_by_class_1_0.csv`` and ``runs/figures/power_by_class_1_1.csv``). The SRAM macros' figure is their view's, and the slice's configured macro power is left out of these sums.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, change (mW)
     - Top, change (mW)
     - Block, change (mW)
   * - synthesized
     - +0.021
     - -0.011
     - +0.157
   * - hold buffers
     - -0.063
     - +0.411
     - -0.093
   * - clock tree
     - +0.003
     - +0.107
     - +0.131
   * - port buffers
     - +0.361
     - -0.567
     - +2.321
   * - column repeaters and taps
     - 0
     - +0.435
     - +0.435
   * - repair buffers
     - -0.076
     - -1.024
     - -1.632
   * - scan enable tree
     - 0
     - 0
     - 0
   * - lockup latches
     - +0.053
     - +0.058
     - +0.482
   * - SRAM macros (their view)
     - +0.002
     - 0
     - +0.016
   * - total
     - +0.301
     - -0.590
     - +1.818

Each figure is release 1.1's class total less release 1.0's, from the two CSV files, and the block's is eight times the slice's plus the top's.

The block draws 1.82 mW more at TT (518.05 against 516.24 mW, release table). The fixed port buffers cost 2.89 mW in the eight slices and save 0.57 mW at the top, whose buffers now drive slice inputs of 1.3 to 2.1 fF in place of up to 35 fF (portbuf-01): 2.32 mW net. The lockup latches add 0.48 mW and the taps 0.44 mW. The repair buffers save 1.63 mW and the hold buffers 0.09 mW, where the top's hold buffers grew by 0.41 mW on the fabric inputs into the slices. The aim of lower power is therefore missed by the port buffers of finding 5, which were built to hold the slice's views steady, not to save power.

Slice IR drop
-------------

The slice's drop is 0.493% at VDD in both releases, at the same point in line-buffer macro 3 (sign-off's report items of signoff-make-05, as item and text):

::

  drop/VDD | 0.49343 % (at most 0.5), 3.45 mV at u_line_buffer.g_ram[3].u_ram.u_macro (192.478, 45.48)
  drop/VSS | 0.48471 % (at most 0.5), 3.39 mV at u_line_buffer.g_ram[3].u_ram.u_macro (192.478, 45.48)

The drop there lies in the macro's own M4 bars, its M5 straps and their vias (record *Static IR drop at both levels*), and the macros' power is the configuration's fixed figure. No change of this release touches the slice's grid or its macros, and no attempt at the 0.475% aim was made in this release: the aim stays open with its figure of 0.493%. The top's drop rose from 0.360% to 0.452% at VDD, still far inside its 2.5% share, with its worst point at trunk buffer ``clk_trunk_1_1`` (47.4, 392.9 um); that rise was not traced.

Top setup
---------

The top's setup slack is +10.2 ps against +18.8 ps in release 1.0, on this path (sign-off's report at SS, functional mode, trimmed):

::

  Startpoint: scan_in[11] (input port clocked by clk)
  Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk)
       2    2.4506    0.0150    0.0216    0.0623 ^ clock_register_delay/Y (BUFx3_ASAP7_75t_L)
      19   15.6091    0.0369    0.0361    0.4486 ^ clkbuf_leaf_6__09498_/Y (BUFx6f_ASAP7_75t_L)
                      0.0370    0.0014    0.4499 ^ scan_lockup_leaf_30/CLK (DLLx1_ASAP7_75t_L)
                                0.4440    0.8939 v input external delay
       1    2.8427    0.0169    0.0049    0.8989 v scan_in[11] (in)
       1    6.2754    0.0353    0.0590    1.2261 v load_slew225641/Y (BUFx2_ASAP7_75t_L)
                      0.0359    0.0027    1.2288 v u_slice4/scan_in[3] (ha_slice)
                      0.0484    0.0097    1.2923 ^ u_slice4/clk (ha_slice)
                               -0.0330    1.2593   clock uncertainty
                               -0.0203    1.2390   library setup time
                                          0.0102   slack (MET)

The scan inputs' delay counts from a top register's clock pin (``-reference_pin``), so the launch moves with the top's tree, while the capture at slice 4's pin hangs on the hand-built trunk. The register delay buffer of section "Top registers at FF" puts 21.6 ps into every top register's clock at SS, and with it into this launch, where the path then crosses the die from the west ports to slice 4's pin through six load and slew buffers in 330 ps. The top without that buffer read +49.1 ps in the flow (integ-06) and sign-off +49.1 ps (signoff-make-03), but failed the clock check at FF. The loss is therefore the cost of keeping the top's registers inside the slices' span at FF; a later top register reference on the scan inputs' budget, or a shorter route from the scan ports to slice 4, would take it back, and neither was tried.

Top registers at FF
-------------------

The first whole run of the release flow, signoff-make-03 on 0423f35, passed sign-off at both levels but failed the project's clock check: the tree builder balances the top's registers at SS only, and at FF they stood at 237.8 to 256.9 ps, 12.8 ps ahead of the slices' earliest sink at 250.6 ps. One BUFx3 on the tree builder's root net now delays all of them together, about 12 ps at FF and 22 ps at SS (7eae1a8, ``flow/cts_top.tcl``), and run integ-07 put them at 249.6 to 268.3 ps at FF inside the slices' 242.5 to 297.9 ps, and at 440.6 to 467.9 ps at SS inside 383.9 to 468.3 ps.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` then ran on the same checkout and layouts, with the figures of signoff-make-05 in ``runs/signoff.csv``, the slice first and then the top. The checkout stood beside the specification's locked files, so the lock check compared the bench and the pending list with the locked ones. The release bars compare every recorded figure with the record and count only the block's own bench for coverage and mutants.

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's release ran from 13:17 to 14:00 UTC. The lock check found 0 of 16 locked files missing or changed and 0 pending rows off the locked list. The mutants caught 27 of 30 by the block's bench alone: slice mutant 2, which only the slice's own bench catches, survives there, as at release 1.0.

The top's release followed on the same layouts, from 14:01 to 15:42 UTC, and read the slice's level from the slice's release run:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check matched all 18 recorded figures, the lock check found 0 of 16 locked files changed, and the mutants caught 27 of 30 and 20 of 20. The top's release took about 101 minutes, its DRC deck last.

Gate level and equivalence
--------------------------

Sign-off's gate-level runs passed 22 of 22 at each level in signoff-make-05: the eleven bench runs on the synthesized and on the final netlist, from four starts each. Its equivalence item proved each level's final netlist equal to its synthesized one (table above), with ``scan_en`` held at 0, since the chains are rewired after synthesis.

The landing checks (``.ci/run``) of commit e38dfe3, which carries the flow of d580ff7, synthesize and place the slice anew and prove both its synthesized and its placed netlist equivalent to the RTL with the same constant; both proofs ended equivalent, with a checked certificate (``make eq-slice``, ``make eq-slice-placed``). That placed slice is the landing checks' own, built by the same flow, and is not the database of signoff-make-05.

Pictures
--------

The four pictures in ``doc/images/release_1_1`` are drawn from signoff-make-05's final layouts: ``ha_slice.png`` and ``home_agent.png`` by ``make layout-images``, and ``ha_slice_density.png`` and ``ha_slice_clock.png``, one slice's placement density after the tree and its clock tree, by ``make slice-pictures``. Release 1.0's four pictures, from signoff-make-02's layouts, are in ``doc/images/release_1_0``.

Not done
--------

- DRC ran on sampled windows at both levels, 36 of the slice's 126 and 308 of the top's 1,540.
- The top is timed through the slice's Liberty views at sign-off. Flat timing of the pair is the project's check above.
- Figures through the SRAM macros rest on their typical-only views and are estimates.
- Four aims were missed: the slice's skew (71.4 ps against 40 ps, after six tree variants), the block's cells (277,767 against 270,000), the power (518.05 against 516.24 mW) and the slice's IR drop (0.493% against 0.475%, not attempted in this release). The top's setup fell to +10.2 ps on the path named above.
- The growth of the slice's skew with the SRAMs (65.8 to 71.4 ps at SS), the top's IR rise (0.360% to 0.452%), the 119 more unprefixed cells a slice, and the 30 ps of hold that the top's fabric inputs into the slices lose between the tree and the route were not traced.
- The input loads of the release's slice views were not measured again; portbuf-01's 1.26 to 2.11 fF comes from the same flow on release 1.0's netlist.
