The release 1.1 flow built whole (integ-01 to integ-05)
=======================================================

Each change of release 1.1 was first measured on one level around the release's netlists and views. These runs build both levels with every change together, at the thread counts of ``make signoff`` (synthesis at 10, layout at 8), from the synthesis of signoff-make-02, whose RTL and netlists are unchanged.

The slice
---------

integ-01 and integ-02 stopped in the slice's detailed route with 10 and 19 violations above filter macro 2 (record *Crowded rows above the filter macros*). The placement's routability target of 0.9 (56810c8) cured it, and integ-03 took the slice of that flow, which is the slice of run slroute-04 byte for byte, to its GDS and views.

.. list-table::
   :header-rows: 1

   * - Slice, final
     - signoff-make-02
     - integ-03
   * - synthesized cells
     - 23,670
     - 23,789
   * - hold buffers (port inputs / shift paths / functional)
     - 4,147 (797 / 3,156 / 194)
     - 855 (600 / 107 / 148)
   * - repair buffers
     - 3,617
     - 3,034
   * - clock tree
     - 531
     - 571
   * - port buffers
     - 63
     - 1,040
   * - scan enable tree
     - 198
     - 191
   * - lockup latches
     - 0
     - 562
   * - cells
     - 32,226
     - 30,042
   * - flow's final setup / hold
     - +34.8 / +2.2 ps
     - +44.1 / +2.9 ps
   * - workload power at TT
     - 63.28 mW
     - 63.58 mW
   * - static IR drop
     - 0.493%
     - 0.493%

Cells are counted by ``scripts/cell_breakdown.py`` and hold buffers by ``scripts/hold_buffers.tcl`` on the final databases. Power and IR come from ``signoff run signoff/ha_slice.toml --only power,ir`` on integ-03's slice, which passed both groups:

::

  PASS  power        4 of 4 items passed, 511 s
  PASS  ir           2 of 2 items passed, 613 s
  figures: power_mw=63.581

The slice has 2,184 fewer cells but draws 0.30 mW more. Combinational power rose from 0.95 to 1.17 mW and switching power from 1.90 to 2.06 mW, while the sequential and clock parts moved by less than 0.07 mW. We have not split the rise by change. The 977 new port buffers (``BUFx6f``) switch with every input, the reordered chains carry 9.4 mm more scan wire on global routes (record *Crowded rows above the filter macros*), and 562 latches replace about 3,000 hold buffers on the same Q-to-SI nets. The drop is the same to the microvolt, since its worst point lies in the line-buffer macros' own straps, whose power the configuration fixes.

The top
-------

integ-03 built the top around that slice. Its ECO stopped after its first round, whose extraction refused the layout (RCX-0577). The ECO had counted five slew misses that no repair mended, on nets of the hand-built scan enable tree:

::

  u_ack.g_cluster[0].u_queue.g_entry[0].u_gate.u_icg/SE  320.00  718.41 -398.41 (VIOLATED)
  scan_en_trunk_3_buffer/A              320.00  412.88  -92.88 (VIOLATED)
  u_merge.column_two[6]$_DFF_P_/SE      320.00  380.97  -60.97 (VIOLATED)

The clock gate stood at (39.5, 108.0) um when the placement stage hung it on trunk buffer 2 at (48.4, 80.2), and the tree stage moved it to (27.4, 410.1), beside its registers, so its enable pin hung 330 um from its driver. The trees are dont-touch, so the ECO could not buffer that wire, and in release 1.0 and topeco-01 that gate already stood beside its registers at placement.

integ-04 repaired the top's slew and load at placement with the test controls free (``test_controls`` in ``flow/kit.tcl``), which left the same misses, and integ-05 let the ECO buffer the trees' nets. Its first ECO route was then clean with no slew miss, and setup stood at -10.8 ps:

::

  ECO: 0 slew and capacitance misses, setup -10.8 ps, hold 9.4 ps (shift 9.1 ps) after 0 rounds, 0 detour buffers

The round that repaired that setup left 73 violations in its route, all at x 47 to 55 um and y 357 to 363 um, in front of slice 5's pins on the west column's east lane, the place where chain-07's top failed too (record *The top of main's flow and the ECO route*). Its extraction stopped with RCX-0577 on 56 faults, since the stage of these runs predates fc99fd6, which now stops on the router's count. integ-04's top read +82.3 / -7.0 ps at placement and +43.7 / +9.2 ps after the tree, with 714 crossings and 397 lockup latches in the top's own chains.

Not done
--------

- No top of the whole flow has finished, so the block's figures, flat timing, the clock check and sign-off of release 1.1 are still to come. topeco-01, the top of the same flow around the slice of portbuf-01, finished at +56.3 / +9.6 ps.
- The crowding in front of slice 5's pins was not cured. The setup round's repair puts cells there.
- The slice's power rise was not split by change.
