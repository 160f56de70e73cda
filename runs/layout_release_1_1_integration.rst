The release 1.1 flow built whole (integ-01 to integ-06)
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

The setup round's buffers (integ-06)
------------------------------------

The round that repaired integ-05's setup began with a slew and load repair although the extraction had counted no miss. That repair still acts on its own estimate, and on the routed top it found 9 slews inside its 5% margin, 181 long wires and 268 nets into the slices that it wanted sharper, and put 279 buffers on 276 nets, most of them on the request bus in front of slice 5. The setup repair after it needed only two resized cells:

::

  [INFO RSZ-0038] Inserted 279 buffers in 276 nets.
  [INFO RSZ-0094] Found 2 endpoints with setup violations.
          0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.560 |      -14.4 |      2 | cl_rcl_addr[22]
      final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    9.106 |        0.0 |      0 | cl_rcl_addr[22]

The rounds now repair slew and load only where the extraction counts a miss (4ece752). integ-06 ran ``make layout`` with that change in the lead build of integ-05. The slice's ECO ran again and wrote the same database, so its final stage and views stood, and the top's stages up to the route were redone with the same content. The top's one round then resized two cells and routed clean:

::

  ECO: 0 slew and capacitance misses, setup -10.8 ps, hold 9.4 ps (shift 9.1 ps) after 0 rounds, 0 detour buffers
  ECO: 0 slew and capacitance misses, setup 9.1 ps, hold 9.1 ps (shift 9.1 ps) after 1 rounds, 0 detour buffers

Its final stage reads +49.1 / +9.3 ps with no route violation, and the floorplan checks pass 20 of 20. By ``scripts/cell_breakdown.py`` the two levels have:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Hold buffers
     - Clock tree
     - Port buffers
     - Column repeaters
     - Repair buffers
     - Scan enable tree
     - Lockup latches
     - Total
   * - top, integ-06
     - 15,861
     - 4,674
     - 577
     - 2,766
     - 4,495
     - 9,222
     - 364
     - 469
     - 38,428
   * - slice, integ-03
     - 23,789
     - 855
     - 571
     - 1,040
     - 0
     - 3,034
     - 191
     - 562
     - 30,042

The block therefore has 8 x 30,042 + 38,428 = 278,764 cells against 295,919 in release 1.0. Of the top's hold buffers, 3,052 came in the ECO's first hold repair, on 1,085 ends: 1,077 of them are fabric inputs into the slices, which reach a slice pin at FF 13 to 21 ps before the slice's hold time there, as in this path of integ-05's route:

::

  Startpoint: mf_req_ready[5] (input port clocked by clk)
  Endpoint: u_slice5 (rising edge-triggered flip-flop clocked by clk)
                  0.0  217.2 ^ input external delay
    2.4   10.6   13.8  231.8 ^ port_buffer_1640/Y (BUFx2_ASAP7_75t_R)
          10.6    0.5  232.2 ^ u_slice5/mf_req_ready (ha_slice)
                 104.0  245.1   library hold time
                       -12.9   slack (VIOLATED)

After the tree those ends met hold by the estimate (+9.2 ps in integ-04). We have not traced the 30 ps between the tree's estimate and the routed top, nor tried to meet these ends with less than two to three buffers each.

Not done
--------

- The block's sign-off, flat timing and clock check of release 1.1 come from the whole run of record *Release 1.1*, not from this build.
- The 30 ps of hold that the fabric inputs into the slices lose between the top's tree and its route was not traced.
- The slice's power rise was not split by change here; record *Release 1.1*, section "Power by change", shares it out by cell class on the release's layouts: the fixed port buffers add 0.36 mW a slice.
