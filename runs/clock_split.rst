Clock split between the levels
==============================

The top's tree builder takes the slices' view latency as the insertion delay of each slice pin, so the top's own registers come out level with the slices' registers, about 430 to 460 ps from the ``clk`` pin at SS. The first split gave the top 300 ps and 40 ps for its trunk and its registers together, and the insertion check counted the top's registers with the slice pins. On the layouts of layout-39 it therefore failed with the block inside both targets (run checks-39):

::

  clock_latency FAIL: top skew 271.0 ps at SS is over 40 ps; slice skew 70.0 ps at SS is over 40 ps; top latency 462.5 ps at SS is over 300 ps; top skew 154.8 ps at FF is over 40 ps; slice skew 41.8 ps at FF is over 40 ps

Measured trees
--------------

We timed the same layouts again (run clock-split-01: the routed slice and top of layout-39, rebuilt at commit 27f958c, flat netlist with both levels' extracted parasitics, late derate). A slice's pin arrival is the latest input that its ``clk`` pin drives.

.. list-table::
   :header-rows: 1

   * - Figure at SS (ps)
     - Earliest slice
     - Latest slice
   * - slice clock pin
     - 191.5 (slice 5)
     - 212.1 (slice 4)
   * - SRAM clock pins, mean
     - 370.7
     - 392.7
   * - slice registers, earliest to latest
     - 397.9 to 438.8
     - 419.8 to 460.8
   * - top registers
     - 433.6 to 462.5
     -

Inside each slice the SRAMs come 177.4 to 178.8 ps after the pin and the registers 206.4 to 248.7 ps after it. The worst copy's skew with the SRAMs counted is 70.0 ps: the SRAM branch leads the earliest register by 29 ps, and the registers then spread over 41 ps. The slice's own reports give 24.2 ps of register skew at the tree stage and 40.9 ps after routing. The SRAMs lead the registers' mean by 43.6 ps here, against 37.0 ps in the slice's routed report and 31.9 ps at its tree stage (the aim is 30 ps). At FF the same figures are 41.8 ps for the worst copy and a 24.9 ps lead.

The block's earliest sink is an SRAM of slice 5 (368.9 ps) and its latest a top register (462.5 ps), 1.7 ps past the latest slice register. The block reads 462.5 ps and 93.6 ps at SS and 280.7 ps and 62.7 ps at FF.

New split
---------

We split the targets by the part of the tree each level owns. The trunk is the top's tree from ``clk`` to the eight slice pins. The slice part runs from its pin to its flops and SRAMs, and its skew is taken over all copies, each counted from its own pin (71.3 ps here, since the copies differ by up to 1.3 ps with the slew at their pins). The top's registers are held to the span of the slices' sinks, and their figure adds how far they stand out on either side. The three skews then add up to at least the block's.

A first split with 72 ps for the slice and 4 ps for the top's registers took the slice figure copy by copy and left 2 ps for the copies. It passed here, but failed on a second routing of the same slice (run clock-split-02, the slice of run slice-elec-03 under the top of layout-39):

::

  clock_latency FAIL: slice skew 73.5 ps at SS is over 72 ps

In that slice's own report the registers' mean came 3.3 ps later and the SRAMs 2.1 ps earlier than in layout-39, with the same tree and different routes. The shares below cover both slices and add up to 100 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Share, insertion and skew (ps)
     - clock-split-01, SS
     - clock-split-01, FF
     - clock-split-02, SS
   * - top trunk
     - 230, 22
     - 212.1, 20.6
     - 136.7, 20.6
     - 214.5, 20.7
   * - slice, over all copies
     - 265, 76
     - 248.7, 71.3
     - 144.0, 42.1
     - 248.5, 74.9
   * - top registers outside the slices' span
     - 2
     - 1.7
     - 0.0
     - 0.0
   * - whole block
     - 595, 100
     - 462.5, 93.6
     - 280.7, 62.7
     - 463.0, 95.6

``scripts/clock_latency.tcl`` now judges these rows, insertion at SS and skew at SS and FF, and still judges the block as a whole. Both runs pass:

::

  clock_latency PASS: latency block 463 ps (limit 595), top trunk 212 (230), slice 249 (265) at SS; skew block 94 ps (100), top trunk 21 (22), slice 71 (76), top registers 2 (2) at SS; skew block 63 ps (100), top trunk 21 (22), slice 42 (76), top registers 0 (2) at FF

The top's registers may take useful skew anywhere inside the slices' span (368.9 to 460.8 ps at SS) without adding to the block's skew. A new case, ``tests/cases/clock_useful_skew_top.v``, clocks a top register 12 buffers after the slice pins, with the block's insertion at 246 ps. The check fails on it as it must (``make check-cases``):

::

  clock_latency FAIL: block skew 158.8 ps at SS is over 100 ps; top registers outside the slices' span by 158.8 ps at SS is over 2 ps; top registers outside the slices' span by 90.5 ps at FF is over 2 ps

Open points
-----------

- The block keeps 4.4 to 6.4 ps of its 100 ps skew at SS, and the shares add up to the whole 100 ps, so each has a picosecond or two of room. Most of the slice's figure comes from the register skew that routing adds (24 to 41 ps) and from an SRAM lead of 43.6 to 49.5 ps in the flat timing against its 30 ps aim, so the slice tree is where skew can be won back.
- Insertion is not judged at FF, where every figure is well under the SS one.
- The SRAM clock pins load the tree with the capacitance of their typical-only views, so the SRAM arrivals are estimates.
- The shares rest on this one build of both levels. A rebuilt slice moves its own skew by a few picoseconds, and a new view latency moves the top's registers against the slices' span until the top is rebuilt around it.
