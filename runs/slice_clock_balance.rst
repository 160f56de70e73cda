Balancing the slice's gated clock branches
==========================================

The slice's own clock skew in release 1.0 is 66 ps at SS and 40 ps at FF against its 76 ps share (signoff-make-02, ``make checks``). We set out to bring the registers' skew at SS to 40 ps or less by balancing the branches behind the clock gates against the free ones. The measurements below show that the gated and free branches are already balanced at the tree stage, and that the skew grows between the tree's estimate and the extracted routes. Only one of the seven variants we routed (tree-04, gate copies with a 10 ps tree skew limit) brought the routed register skew under 40 ps, and it paid with insertion, setup slack and a longer SRAM lead, so the flow is unchanged for now.

Release tree by branch
----------------------

We filed every register clock pin of ``clk`` under the last clock gate on its way from the port (``scripts/clock_branches.tcl``, run tree-00 on the release databases of signoff-make-02). The slice has 82 clock gates and 7,623 register clock pins, of which 1,824 pass no gate.

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers each
     - Logic
   * - 32
     - 17
     - response slot descriptors
   * - 30
     - 47
     - tracker entry allocate and decide registers
   * - 4
     - 304
     - request queue entry headers
   * - 6
     - 256
     - request queue data, fabric rows, second response beat
   * - 10
     - 32 to 288
     - configuration, filter read-modify-write, fabric skid and output, tracker update, replay and message, response output

Most gates stand within 5 um of their registers' centre. The four header gates are the exception. Each of them drives 304 registers spread over 205 um, the whole width of the slice, and three stand 23 to 39 um from their registers' centre. The filter's read-modify-write gate stands 24 um from its 106 registers.

Late arrivals at the register clock pins, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage SS
     - Tree stage FF
     - Routed SS
     - Routed FF
   * - earliest register
     - 239.6
     - 136.1
     - 223.9
     - 126.0
   * - latest register
     - 258.6
     - 155.5
     - 263.5
     - 157.9
   * - register skew
     - 19.0
     - 19.4
     - 39.6
     - 31.9
   * - mean behind gates
     - 247.8
     - 145.2
     - 238.5
     - 138.9
   * - mean of free registers
     - 246.2
     - 143.0
     - 236.1
     - 137.2

At the tree stage the earliest register is behind header gate 3 (239.6 ps) and the latest behind the configuration command gate, whose 45 registers arrive within 0.7 ps of 257.2 ps. After routing the earliest registers are still behind header gate 3 (223.9 ps) and the latest behind header gate 1 (263.5 ps), and the registers of header gate 1 alone spread over 37.7 ps. The gated and free means stay within 2.4 ps of each other at both stages.

Where the skew grows
--------------------

The tree is not touched after the tree stage. Its 504 buffers on ``clk``, the SRAM branch included, and its 82 gates have the same masters, loads and spans in the final database. Per register, the routed arrival minus the tree stage's estimate is -9.5 ps on average with a standard deviation of 4.8 ps at SS, from -17.8 to +11.5 ps. The leaf nets are estimated well (their own delay moved by 0.4 ps on average, 1.7 ps deviation). The error comes from the levels above them. The latest leaf of the release is an x4 buffer with 5 registers at the end of a 96 um net whose own delay rose from 4.8 to 19.5 ps once routed, and the buffer's delay rose with the slower input edge.

The arrivals from the global routes of 7_grt correlate no better. They read 36.4 ps later than the routed arrivals on average, with 4.6 ps of deviation, against 4.8 ps for the tree stage's estimate.

We also found that the settings' ``clock_wire_layer`` has no effect on the estimate. Estimates of the release tree with clock wires set to M2, M3, M4, M5, M6, or to ten times M5's resistance, gave exactly the same arrivals, and only a change of the signal wire values moved them. The tree stage therefore times its clock nets with the kit's signal wire values, 32 ohm/um and 0.17 fF/um, while the routed clock nets run mostly on M4 to M6 (12 to 20 ohm/um) with 8.2 mm of 25.9 mm on M2 and M3.

Variants
--------

Each variant started from the release's placed slice (5_place of signoff-make-02) and changed one setting of the tree or of global routing. tree-01 is the unchanged flow at 4 threads, which reproduces the release exactly at the tree stage and at final.

- tree-02 limits the tree's skew to 10 ps in place of 30.
- tree-03 lets the tree builder copy clock gates next to their registers. It made 207 copies, 285 gates in all, with 387 clock buffers.
- tree-04 combines both.
- tree-05 aims at 35 ps of clock slew in place of 45, for sharper edges that depend less on the wire.
- tree-06 holds clock nets of up to six loads and 30 um span to 1.25 times their span in global routing, as the top does.
- tree-07 builds the tree with M5's wire values in place of the kit's signal wire values, which the tree stage otherwise times its clock nets with, and sets the kit's values back after the tree.

Tree stage (the stage's own clock report, hold buffers by ``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Register skew SS / FF (ps)
     - With SRAMs SS / FF (ps)
     - Latest SS (ps)
     - Clock buffers
     - Hold buffers, port / shift / functional
   * - tree-01
     - 19.0 / 19.4
     - 46.2 / 30.4
     - 258.6
     - 486
     - 796 / 3,061 / 187
   * - tree-02
     - 8.1 / 11.0
     - 40.5 / 26.9
     - 286.6
     - 674
     - 848 / 3,838 / 178
   * - tree-03
     - 22.9 / 16.9
     - 51.7 / 32.4
     - 259.7
     - 387
     - 789 / 3,002 / 94
   * - tree-04
     - 14.0 / 15.4
     - 44.9 / 30.6
     - 285.3
     - 536
     - 766 / 2,982 / 128
   * - tree-05
     - 20.8 / 14.7
     - 56.2 / 33.2
     - 268.8
     - 664
     - 837 / 3,388 / 154
   * - tree-07
     - 24.8 / 23.8
     - 53.4 / 35.6
     - 266.2
     - 481
     - 738 / 3,130 / 210

Routed and extracted (final database, the same clock report on its SPEF; timing from the final report):

.. list-table::
   :header-rows: 1

   * - Run
     - Register skew SS / FF (ps)
     - With SRAMs SS / FF (ps)
     - Latest SS (ps)
     - Setup / hold (ps)
   * - tree-01
     - 39.6 / 31.9
     - 63.4 / 40.0
     - 263.5
     - +34.8 / +2.2
   * - tree-02
     - 45.1 / 41.9
     - 73.8 / 56.4
     - 312.7
     - -11.9 / -0.2
   * - tree-03
     - detailed route failed
     -
     -
     -
   * - tree-04
     - 32.6 / 25.2
     - 64.4 / 40.3
     - 291.8
     - +4.6 / +6.1
   * - tree-05
     - 49.0 / 36.6
     - 85.0 / 56.3
     - 286.7
     - +5.7 / +1.3
   * - tree-06
     - 40.1 / 32.2
     - 64.0 / 40.3
     - 264.1
     - +34.0 / +1.8
   * - tree-07
     - 40.4 / 25.2
     - 69.1 / 37.5
     - 269.6
     - +6.6 / +4.3

A tighter tree at the estimate came out looser once routed. tree-02 had 8.1 ps of register skew at the tree stage and 45.1 ps after routing, with 28 ps more insertion at the tree stage, 49 ps more after routing, and a setup miss. tree-05 lost 29 ps of setup slack and its SRAMs led the registers' mean by 41 ps. Gate copies (tree-03) left one violation after two rounds of 64 detailed routing passes:

::

  Error: route.tcl, 41 detailed route leaves 1 violations

Gate copies with the 10 ps limit (tree-04) gave the lowest routed register skew, 32.6 ps at SS and 25.2 ps at FF, and routed clean after two rounds of detailed routing. Its tree is 28 ps later at the tree stage and at final, and its SRAMs led the registers' mean by 34 ps, so the skew with the SRAMs stayed at 64.4 ps at SS. Setup fell from +34.8 to +4.6 ps, and hold rose from +2.2 to +6.1 ps.

Holding the short clock nets' lengths (tree-06) changed nothing that matters. The M5 wire values (tree-07) did change the tree, so the tree builder reads the signal wire values. Its routed skew fell at FF from 31.9 to 25.2 ps but not at SS, its skew with the SRAMs rose to 69.1 ps at SS, and setup lost 28 ps.

Conclusion
----------

The slice's routed register skew is set by how far the routed upper levels of the tree differ from the placement estimate, not by the balance of gated against free branches. The estimate is off by up to 18 ps on single branches. A tighter tree alone came out worse once routed (tree-02). Gate copies next to their registers made the branches short enough for the 10 ps limit to survive routing in part (tree-04), but the slice's skew with the SRAMs did not fall, because the whole tree and its SRAM lead grew. To take tree-04 further, its SRAM lead would have to return to 30 ps and its insertion fit the plan's shares, which would then be derived again. Another option is to mend the skew where the clock nets' real parasitics are known. For example, after the ECO route the early leaves could be padded and the late ones re-sized from the extracted arrivals. We have not tried that. A closer wire model for the tree alone (tree-07) was not enough. The release tree stays for now, and so do the slice's insertion and the plan's clock shares.

Not checked
-----------

- tree-04 would move the slice's insertion by about 28 ps, past its 265 ps share with release 1.0's 248 ps. Its copied gates were not checked for equivalence or scan shift, and it went through neither ``make checks`` nor sign-off. Its SRAM lead was not brought back to 30 ps.
- The clock reports here count the slice alone, from its own ``clk`` port. The 66 ps of ``make checks`` counts every copy in the top from its own pin, so the two figures differ by a few ps. No variant went through ``make checks`` or sign-off.
- tree-07 shows that the tree builder reads the signal wire values. Whether it also reads the clock wire setting was not tested.
