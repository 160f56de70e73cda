Release 1.2
===========

Release 1.2 mends five defects that were found at the block's ports after release 1.1 (record *Five defects at the ports after release 1.1*) and carries the layout changes that the mends needed. Its RTL is that of 9041370, and its bench adds the checks of the five defects. The outline, the starting utilization, the cell list and every limit are those of release 1.1. Its layouts are those of the whole run signoff-make-08, ``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2d02ad8 with an empty build folder, and the release runs of both levels were made on them (section "Release runs").

The whole run
-------------

signoff-make-08 ran from 03:52 to 05:36 UTC, 1 hour 44 minutes, with the seed-3 mutant runs of record *Mutant survivors at both levels* and the landing checks beside it for its first 50 minutes. It repeated signoff-make-07, which had run the same flow on fd2732d. The commits between the two change documents only. The run wrote its figures to ``runs/signoff.csv``, and the file stayed byte for byte as 2d02ad8 holds it, so both levels gave the figures of signoff-make-07. The layout pictures drawn again from this run's DEFs differ from the committed ones in no pixel (``compare -metric AE``).

::

  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases
  SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing PASS: SS: worst setup 11.3 ps, worst hold 18.4 ps over func/shift; FF: worst setup 242.5 ps, worst hold 3.0 ps over func/shift (on ha_slice final.odb home_agent final.odb)
  clock_latency PASS: latency block 471 ps (limit 595), top trunk 225 (230), slice 246 (265) at SS; skew block 86 ps (100), top trunk 21 (22), slice 66 (76), top registers 0 (2) at SS; skew block 61 ps (100), top trunk 16 (22), slice 45 (76), top registers 0 (2) at FF (on ha_slice final.odb home_agent final.odb)
  8 passed, 0 failed
  signoff: 4 steps passed, 0 failed

The top's goals read ``die_area_um2: 1.4755e+05 (at most 1.4756e+05)`` and ``slice_line_interval_ratio: 1.0312 (at most 1.05)``.

The slice's worst setup path
----------------------------

The slice's worst setup slack, +4.9 ps at SS in the functional mode, is on the scan input of a chain's first flop and not on a functional path. Its start is ``scan_in[2]``, whose input delay counts from the clock of the lockup latch that the port budget refers to, and it passes seven hold buffers that pad the shift mode's hold at FF before it reaches the SI pin of ``u_request_queue.in_line[4]``. The functional mode holds ``scan_en`` at 0, but the timer still checks setup at SI. The next path is that of ``scan_in[0]`` at +28.5 ps, and the worst path into a functional data pin starts at ``req_data[179]``, at +43.2 ps, against +42.8 ps for the slice's worst path of any kind in release 1.1. Lines of sign-off's report of the functional mode at SS (``timing/func/SS/setup.rpt``)::

  Startpoint: scan_in[2] (input port clocked by clk)
  Endpoint: u_request_queue.in_line[4]$_DFF_P_
                      0.0349    0.0021    0.2482 ^ scan_lockup_leaf_376/CLK (DLLx1_ASAP7_75t_L)
                                0.7780    1.0262 v input external delay
       1    1.0035    0.0160    0.0403    1.2777 v hold7965/Y (BUFx4_ASAP7_75t_R)
                      0.0160    0.0001    1.2778 v u_request_queue.in_line[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                          0.0049   slack (MET)

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` then ran on the same checkout and layouts, with the figures of signoff-make-08 in ``runs/signoff.csv``, the slice first and then the top. The checkout stood beside the specification's locked limits, so the lock check compared them. The release bars compare every recorded figure with the record and count only the block's own bench for coverage and mutants.

The slice's release ran from 05:36 to 06:00 UTC::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1389 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lock check found 0 of 2 locked files missing or changed. The mutants caught 27 of 30 and 17 of 20 by the block's bench alone, with the survivors of mutants-slice-6 (9, 12, 13, 94, 104 and 111).

The top's release followed on the same layouts, from 06:00 to 06:50 UTC, and read the slice's level from the slice's release run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2428 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check matched all 18 recorded figures, and the mutants caught 27 of 30 and 20 of 20, with survivors 4, 18 and 20 as in mutants-top-7. The tag ``release-1.2`` names 2d02ad8.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Runs
     - Record
   * - tracker picks rotate past the entry served last (9041370 and the commits before it)
     - ``+test=sustained``, mutants-top-6 and -7, signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*
   * - the slice's response offer held until the grant, so the merge serves the slices in turn, one slice at most every four cycles
     - ``+test=credits``, the slice bench's ``+test=offers``, ``make check-entries``, signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*
   * - the status handshake runs through a core reset, and the held crossing registers stay still in reset
     - ``+test=core_reset``, sign-off's crossing check in signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*
   * - two delay stages ahead of the top's ring node
     - ``+test=first_cycle``, signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*
   * - a 4.8 um east strip, so that the die holds its goal with the wider slice
     - signoff-make-06, top-aim-01, signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*, section "Layout"
   * - the top's tree aimed early on shortened slice views, and two BUFx4f on its root net in place of one BUFx3
     - top-aim-01 to -09, signoff-make-07 and -08
     - *Five defects at the ports after release 1.1*, section "Layout"
   * - the specification's response order and link rate, the unused register bits, and eleven other points that it had left open
     - none, documents only
     - *Home agent interface*

Release table
-------------

Generated by ``python3 scripts/release_figures.py table runs/figures/release_1_1.json runs/figures/release_1_2.json``. Both JSON files are written by ``make release-figures`` from a whole run's build folder: release 1.1's from signoff-make-05, release 1.2's from signoff-make-08, whose file differs from that of signoff-make-07 only in the run's name. The counting is that of record *Release 1.1*, section "Release table". The top's power leaves the slices out, and the block's counts them in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, signoff-make-05
     - Slice, signoff-make-08
     - Top, signoff-make-05
     - Top, signoff-make-08
     - Block, signoff-make-05
     - Block, signoff-make-08
   * - cells, hold buffers
     - 855
     - 1,396
     - 3,484
     - 3,604
     - 10,324
     - 14,772
   * - hold buffers on port inputs
     - 600
     - 1,113
     - 2,563
     - 2,957
     - 7,363
     - 11,861
   * - hold buffers on shift paths
     - 107
     - 127
     - 68
     - 87
     - 924
     - 1,103
   * - hold buffers on functional paths
     - 148
     - 156
     - 853
     - 560
     - 2,037
     - 1,808
   * - cells, clock tree
     - 571
     - 556
     - 578
     - 661
     - 5,146
     - 5,109
   * - cells, port buffers
     - 1,040
     - 1,040
     - 2,766
     - 2,770
     - 11,086
     - 11,090
   * - cells, column repeaters
     - 0
     - 0
     - 4,495
     - 4,364
     - 4,495
     - 4,364
   * - cells, repair buffers
     - 3,034
     - 3,180
     - 9,405
     - 9,011
     - 33,677
     - 34,451
   * - cells, scan enable tree
     - 191
     - 192
     - 364
     - 442
     - 1,892
     - 1,978
   * - cells, lockup latches
     - 562
     - 514
     - 469
     - 469
     - 4,965
     - 4,581
   * - cells, synthesized
     - 23,789
     - 24,209
     - 15,870
     - 15,870
     - 206,182
     - 209,542
   * - cells, total
     - 30,042
     - 31,087
     - 37,431
     - 37,191
     - 277,767
     - 285,887
   * - cell area (um2)
     - 5,267
     - 5,371
     - 5,817
     - 5,872
     - 47,949
     - 48,841
   * - workload power at TT (mW), top without slices
     - 63.58
     - 63.88
     - 9.40
     - 9.30
     - 518.05
     - 520.32
   * - leakage at TT (mW)
     - 1.088
     - 1.089
     - 0.064
     - 0.065
     - 8.770
     - 8.780
   * - wire length (mm)
     - 366.3
     - 389.1
     - 763.9
     - 773.0
     - 3,694.7
     - 3,885.5
   * - static IR drop (%)
     - 0.493
     - 0.495
     - 0.452
     - 0.390
     - 
     - 
   * - setup slack (ps), block flat
     - +42.8
     - +4.9
     - +10.2
     - +8.3
     - +8.7
     - +11.3
   * - hold slack (ps), block flat
     - +2.3
     - +7.2
     - +9.2
     - +1.4
     - +2.9
     - +3.0
   * - clock insertion (ps) at SS, top trunk
     - 251
     - 246
     - 217
     - 225
     - 468
     - 471
   * - clock skew (ps) at SS, top trunk
     - 71.4
     - 65.5
     - 13.0
     - 21.3
     - 84.4
     - 86.5
   * - clock insertion (ps) at FF, top trunk
     - 150
     - 150
     - 148
     - 154
     - 298
     - 303
   * - clock skew (ps) at FF, top trunk
     - 45.4
     - 45.3
     - 10.0
     - 16.1
     - 55.4
     - 61.1

Not done
--------

- The slice's setup slack on functional paths is about the same as in release 1.1, but the slack of its scan inputs in the functional mode fell from at least +42.8 ps to +4.9 ps. Why the tracker's new picks moved the slice's placement so that those inputs need more hold buffers was not traced.
- The four aims of release 1.1 that were missed stay missed (record *Release 1.1*, section "The release's aims"). The slice's clock skew is 65.5 ps at SS, the block has 285,887 placed cells, the block draws 520.32 mW at TT and the slice's IR drop is 0.495%.
