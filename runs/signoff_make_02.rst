Whole sign-off from a clean checkout (signoff-make-02)
======================================================

``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit c3071ae with an empty build folder. It built both levels from synthesis to GDS with their views and the hand-off set in 35 minutes, judged the slice in 24 minutes and the top in 59, and then ran the project's checks. Both levels give SIGNOFF PASS, and both wrote their figures to ``runs/signoff.csv``.

The layouts carry the changes since signoff-make-01: the slice's electrical fixes (port buffers and slew rounds after the ECO route), the 2.7 um supply pin pieces with the top's M7 pairs over the slices at that pitch (record *Static IR drop at both levels*), the top's hand-built clock trunk to the slice pins, and setup repair in the rounds after the ECO route (record *Closing the top around the slice of main*).

A first attempt on commit 662603f (run final-03) built the same slice and a top that missed setup by 21.8 ps on one end after its ECO route, ``scan_in[10]`` into slice 4. Its sign-off steps did not run at all, because ``--record`` and ``--release`` were given together:

::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The fix of the ECO rounds (c3071ae) was tried on that top's routed database first (run eco-route-01), and the whole run was then started again from a clean checkout.

Verdicts
--------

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
     - scan shift, reset, entries, flat timing, clock insertion and skew, cells on 24 layout netlists, floorplan

::

  SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, worst of both modes and every corner
     - +34.1 ps (``slice_id[2]`` at SS)
     - +18.8 ps (fill queue read pointer to slice 7's credit at SS)
   * - hold slack
     - +2.2 ps at FF
     - +4.4 ps at FF
   * - worst slew, limit 0.32 ns at SS
     - 277.9 ps
     - 233.3 ps
   * - clock slew at TT, limit 60 ps
     - 43.0 ps
     - 36.1 ps
   * - static IR drop, VDD and VSS
     - 0.493% and 0.485% (share 0.5%), fed at the top's 847 vias a rail
     - 0.360% and 0.358% (share 2.5%), fed at 1,683 pad points a rail
   * - workload power at TT
     - 63.28 mW
     - 517.99 mW, the slices included
   * - DRC
     - 36 of 126 windows, no marker outside the stock classes
     - 308 of 1,540 windows, no marker outside the stock classes
   * - LVS
     - 0 shorts, 0 of 33,336 nets open
     - passed, 7 of 7 items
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

The slice passes its IR share by 0.05 mV, as in run irgrid-09, whose slice this is in every cell and wire.

The project's checks passed on the same layouts:

::

  flat_timing PASS: SS: worst setup 18.8 ps, worst hold 15.3 ps over func/shift; FF: worst setup 262.9 ps, worst hold 2.2 ps over func/shift
  clock_latency PASS: latency block 464 ps (limit 595), top trunk 216 (230), slice 248 (265) at SS; skew block 87 ps (100), top trunk 22 (22), slice 66 (76), top registers 0 (2) at SS; skew block 57 ps (100), top trunk 17 (22), slice 40 (76), top registers 0 (2) at FF
  check_cells_layout PASS: 0 of 24 layout netlists fail
  check_floorplan: 20 passed, 0 failed
  signoff: 4 steps passed, 0 failed

The top trunk's skew is 21.5 ps at SS against its 22 ps share, so the share is met with 0.5 ps to spare. The top's registers lie inside the slices' span at FF here (236.8 to 293.9 ps), where those of run trunk-05 led it by 10.1 ps.

Cells by class
--------------

Counted by ``scripts/cell_breakdown.py`` on the final netlists, with fill and tap cells left out. Synthesized cells include the macros, and the clock tree includes the top's hand-built trunk.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Block
   * - synthesized
     - 23,670
     - 15,849
     - 205,209
   * - hold buffers
     - 4,147
     - 5,617
     - 38,793
   * - repair buffers
     - 3,617
     - 10,726
     - 39,662
   * - column repeaters
     - 0
     - 2,174
     - 2,174
   * - clock tree
     - 531
     - 545
     - 4,793
   * - port buffers
     - 63
     - 2,763
     - 3,267
   * - scan enable tree
     - 198
     - 365
     - 1,949
   * - lockup latches
     - 0
     - 72
     - 72
   * - total
     - 32,226
     - 38,111
     - 295,919

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` then ran on the same checkout and layouts, the slice first and then the top, each after the figures of signoff-make-02 were in ``runs/signoff.csv``. The release bars compare every recorded figure with the record and count only the block's own bench for coverage and mutants.

::

  SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS home_agent: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the slice's release the record's 17 figures matched, and the mutants caught 27 of 30 by the block's bench alone: slice mutant 2, which only the slice's own bench catches, survives there. At the top's the record's 18 figures matched, the slice's level was read from its release run, and the run took about 56 minutes, DRC last.

Not checked
-----------

- DRC ran on sampled windows at both levels, 36 of the slice's 126 and 308 of the top's 1,540.
- The top is timed through the slice's Liberty views at sign-off. Flat timing of the pair is the project's check above.
- Figures through the SRAM macros rest on their typical-only views and are estimates.
