Closing the top around the slice of main (topfix-01 to topfix-05)
=================================================================

Run topcol-06 left the top around the slice of main with four setup misses at the cluster ports, a clock gate's ``SE`` pin over the slew limit, a hold miss on a fabric input into slice 7 and a clock check that failed on the block's skew, the top trunk's skew and the top registers' place against the slices' span (record *Column repeaters and the merge flag registers*). The runs here are the top of main's flow at b500e1b and the commits of this record, built with 4 threads around the slice and views of topcol-06.

Registers pulled out of their clock gate's group
-------------------------------------------------

All four setup misses of topcol-06 ended on two fill and acknowledgment queue entries, and the slew miss was on the clock gate of one of them:

::

  u_fill.g_cluster[0].u_queue.g_entry[3].value[30]$_DFF_P_/D   -22.7
  u_ack.g_cluster[0].u_queue.g_entry[3].u_gate.u_icg/ENA        -20.3
  u_ack.g_cluster[0].u_queue.g_entry[3].value[0]$_DFF_P_/D      -12.2
  u_fill.g_cluster[0].u_queue.g_entry[3].u_gate.u_icg/ENA       -11.8

The next worst end had +12.6 ps. Every queue entry stands within about 25 um of its median at y = 380 to 420 um, except three registers. ``value[0]`` of the acknowledgment entry stood at (43.5, 24.3) um, 403 um south of its entry, between a scan neighbour at y = 55 um and the scan output logic in the south strip. ``value[30]`` of the fill entry stood at y = 82 um and ``value[24]`` of fill cluster 3's entry 0 at y = 144 um, each beside its chain neighbours. The chains are stitched on an earlier placement, and the last global placement let the chain wires pull these registers away. Each gate then stood halfway (y = 229, 253 and 294 um) with a subtree of three levels below it. The tree clocked the acknowledgment entry's gate 132 ps before the gates of the entries beside it, so its enable from the north-edge port had that much less time. ``value[24]`` was also the latest top register of the tree (471.7 ps at SS).

The placement stage now measures, after global placement, how far each gate's registers stand from their median. A register farther than 50 um and farther than three times the distance that holds 90% of the group goes back to the median, and the gate with it. In topfix-01 this moved the same three registers (``5_place_groups.rpt``):

::

  u_ack.g_cluster\[0\].u_queue.g_entry\[3\].value\[0\]$_DFF_P_ 427.9 um from 28.89 411.75
  u_fill.g_cluster\[0\].u_queue.g_entry\[3\].value\[30\]$_DFF_P_ 335.3 um from 27.65 397.56
  u_fill.g_cluster\[3\].u_queue.g_entry\[0\].value\[24\]$_DFF_P_ 257.6 um from 17.47 389.38
  3 registers moved to their clock gate's group

Sign-off of topfix-01 then passed setup at every corner (+16.1 ps at SS, ``scan_in[14]`` into slice 4) and every electrical item. The port nets were not repeated.

Slice clock pins late after routing
-----------------------------------

The tree of topfix-01 differs from that of topcol-06, and after routing it clocked slices 4 to 7 about 60 ps after slices 0 to 3. The check failed with the top trunk at 319.3 ps and 72.4 ps of skew, and sign-off's hold failed by 43.2 ps at FF on ``mf_rsp_id[37]`` into slice 7 and on 70 other ends. At the tree stage the eight pins were within 15 ps of each other. The growth sat on one net, ``clknet_2_2__f_clk``, from a ``BUFx6f`` at y = 363 um to the leaf buffers of the four northern slices. Its pins span 187 um, and the router took it 333 um round the crowded column, west across M6 and down M7 tracks at x = 15 to 33 um. The leaf buffers of slices 4 to 7 came 60 to 65 ps later than estimated, those of slices 0 to 3 about 5 ps.

Two changes followed:

- Global routing holds every clock net with at most six loads and a span of at least 30 um to 1.25 times its span, and routes these nets first (topfix-02). The trunk net then took 229 um, and slice 5's pin came 56 ps earlier. Slices 4, 6 and 7 stayed 45 to 60 ps late, since the far end of the net still saw 168 ps of slew and 54 ps of wire from its ``BUFx6f``.
- The tree builder keeps its buffers at most 60 um apart (topfix-03), so that no trunk net runs from one buffer to the pins of several slices. The slice pins then came within 21 ps of each other after routing, and the block's skew fell to 80.5 ps.

.. list-table:: Clock check at SS and FF (``make check-clock-latency``), ps
   :header-rows: 1

   * - Run
     - Block skew SS / FF
     - Top trunk latency, skew SS
     - Top trunk skew FF
     - Top registers outside the span SS / FF
     - Block latency SS
   * - topcol-06
     - 101.7 / 62.7
     - 214.0, 24.2
     - 26.4
     - 21.0 / 3.7
     - 471.9
   * - topfix-01
     - 129.6 / 89.7
     - 319.3, 72.4
     - 57.0
     - 0.0 / 0.0
     - 557.3
   * - topfix-02
     - 126.4 / 92.2
     - 311.1, 67.9
     - 58.7
     - 0.0 / 0.0
     - 550 (rounded)
   * - topfix-03
     - 80.5 / 49.1
     - 244.3, 24.2
     - 17.3
     - 0.0 / 0.0
     - 481.2

::

  clock_latency FAIL: top trunk skew 24.2 ps at SS is over 22 ps; top trunk latency 244.3 ps at SS is over 230 ps

Stage figures
-------------

.. list-table:: Setup / hold in ps at SS and FF, from the flow's reports
   :header-rows: 1

   * - Run
     - Placement
     - Tree
     - Global route
     - Final, extracted
     - Cells (final)
   * - topcol-06
     - +76.5 / -6.6
     - +0.6 / -6.2
     - -62.2 / -31.4
     - -17.0 / -0.6
     - 42,045
   * - topfix-01
     - +73.9 / -6.6
     - +55.5 / -10.3
     - -52.3 / -94.6
     - +14.7 / -43.5
     - 41,550
   * - topfix-02
     - as topfix-01
     - as topfix-01
     - -48.2 / -65.9
     - -2.1 / -44.2
     - 41,656
   * - topfix-03
     - as topfix-01
     - +33.7 / -18.3
     - -34.3 / -16.6
     - +6.8 / -13.4
     - 40,334

A trial with the buffers at most 80 um apart (topfix-04) spread the slice pins over 37 ps on detailed routes, against 21 ps at 60 um, and was stopped before the ECO.

Sign-off
--------

``signoff run signoff/home_agent.toml -D layout=... --only slack,electrical,clocks`` on the layouts of topfix-01 and topfix-03. Electrical and clocks passed in both, and only the pending row for electrical failed, as having nothing under it. The clocks group read 41.2 ps of skew over the top's own registers on topfix-01 and 25.1 ps on topfix-03, with at most 35.8 ps of clock slew at TT. Setup passed at every corner in both. Hold missed only on fabric inputs into the slices:

::

  topfix-01  fail hold/func/FF: -0.043222 ns (at least 0), mf_rsp_id[37] to u_slice7/mf_rsp_id[2]; 71 of 17360 endpoints miss
  topfix-03  fail hold/func/FF: -0.013148 ns (at least 0), mf_rsp_id[37] to u_slice7/mf_rsp_id[2]; 42 of 17360 endpoints miss

.. list-table:: Sign-off, ps
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Electrical
   * - topcol-06
     - -22.7 (``cl_fill_addr[30]``)
     - -1.6
     - ``SE`` at 0.377 ns
   * - topfix-01
     - +16.1 (``scan_in[14]``)
     - -43.2
     - pass
   * - topfix-03
     - +6.1 (``cl_rcl_addr[88]``)
     - -13.1
     - pass

The fabric inputs have 307 ps of setup slack or more, so the hold miss is not a window that setup closes. At FF the top's registers, from whose mean the port delays count, come 88 ps after slice 7's clock pin, and the slice asks for 111 ps of hold at the pin.

Fabric input hold
-----------------

The tree stage's hold repair left the fabric inputs short, although they have setup to spare. On the tree stage database of topfix-04 it stopped at -8.4 ps on ``u_slice0/mf_rsp_id[2]`` after six rounds. With the bare ports buffered first, the same repair met hold with its 10 ps margin on every end and added 101 buffers. The repair does not pad a net that runs from a port straight to a slice pin, and the port buffers came only in the ECO, after its own hold repair. The tree stage now buffers every bare port before its repairs, and the ECO finds none left.

Run topfix-05 is topfix-03 with this change, and with the ECO of main at the time (its slew repair on the ECO's own routes). Its tree matched that of topfix-03 within 0.7 ps on every figure of the tree report.

.. list-table:: topfix-05, setup / hold in ps at SS and FF
   :header-rows: 1

   * - Tree
     - Global route
     - ECO, repaired
     - Final, extracted
     - Cells (final)
   * - +70.2 / +8.7
     - +7.9 / -7.1
     - +35.8 / +8.5
     - +46.2 / +8.5
     - 40,649

Sign-off with ``--only slack,electrical`` passed every slack and electrical item on topfix-05, and failed only on the pending row for the top's slack, under which nothing failed any more:

::

  PASS  electrical   13 of 13 items passed, 552 s
  FAIL  slack        36 of 37 items passed, 553 s
          fail pending/*: nothing fails under the pending row home_agent:slack: remove the row
  figures: period_ns=1.111 setup_slack_ns=0.04557 hold_slack_ns=0.008499

The same tree routed again put slices 6 and 7 about 30 to 50 ps after the others (261.2 and 264.1 ps against 209.6 to 232.6 ps at SS, late arrival with derate), and the clock check failed further than on topfix-03:

::

  clock_latency FAIL: block skew 111.8 ps at SS is over 100 ps; top trunk skew 54.4 ps at SS is over 22 ps; top trunk latency 272.7 ps at SS is over 230 ps; top trunk skew 45.2 ps at FF is over 22 ps

Not checked
-----------

- topfix-01 differs from topcol-06 in more than the placement step. Its tree and its hold repair came out differently (27,417 cells after placement against 32,705), so the clock and hold figures of the two runs do not compare one change at a time.
- The hold repairs of the tree stage and the ECO stopped short on the fabric input ends, with setup slack to spare, and why they do not pad these nets between a port and a slice pin was not traced.
- The top trunk still misses its share, and its northern end moves by tens of picoseconds between routings of one tree. The 60 um limit added levels to the trunk. A trunk built and balanced by hand, with its own routes, was not tried.
- Flat timing, the whole sign-off, the clocks group on topfix-05 and the ring clock's tree, whose latency rose with the buffer limit, were not checked on these layouts.

Slice pin trunk built by hand (trunk-01 to trunk-06)
----------------------------------------------------

The top of run handoff-03 (main's flow at 0617ebe) has the same netlist and placement as the runs below, and the clock check failed on it much as on topfix-05:

::

  clock_latency: SS: block 500.6/110.0 ps, top trunk 256.8/46.4 ps, slices up to 243.8/64.5 ps (latency/skew), top registers 0.0 ps outside the slices' span
  clock_latency: FF: block 303.5/75.0 ps, top trunk 160.1/35.0 ps, slices up to 143.4/40.1 ps (latency/skew), top registers 0.0 ps outside the slices' span

Cause
~~~~~

The tree builder reaches every slice pin through six buffers, and the pins of slices 6 and 7 hang on one branch, ``clknet_4_3__f_clk``, a ``BUFx6f`` net with 61 um between its pins. The router took 78 um for it, 31 um of that on M2 and M3 although the clock layers are M4 to M7, and slice 7's leaf buffer saw 73.9 ps of slew against at most 37 ps at the other seven. Slice 7's pin came 249.4 ps after the clk pin at SS, 23 ps after the next. Every other net of that trunk routed within 12% of its span, with at most 3 um on M2 and M3. Which trunk net the router sends round the column therefore changes from one routing to the next, and so do the slice pins' arrivals.

Fix
~~~

The tree stage now builds the trunk to the eight slice pins before the tree builder runs. Its ``BUFx12`` buffers stand 8 um west of the slices' edge, each at the midpoint of the buffers or pins that it drives:

- two buffers at the midpoint of each pair of slices (0 and 1, 2 and 3, and so on), one for each slice pin, with 30 um of wire to each pin;
- a buffer at the midpoint of each half of the column, which drives the four buffers of its two pairs, 63 um each way;
- two root buffers at y = 267.8 um, 5 um from the clk port, one for each half, each with 126 um of wire to its half's buffer.

The trunk's cells and nets are dont_touch, and its nets keep to M6 and M7 in global and detailed routing (a hook in ``tools/``). The tree builder then builds the top registers' tree on ``clk`` and balances it to the trunk and the slices' view latency together. After the tree, the trunk's root buffers go back onto the clk port's net, beside the tree builder's root buffer instead of behind it.

Three shapes came first:

- trunk-01 had a fourth level, a buffer beside each slice pin, 4 um west of the slices, with the root behind the tree builder's root buffer. Each ``BUFx12`` stage took 41 to 67 ps at SS, and the routed pins came 246.6 to 269.6 ps after the clk pin. The ECO's route stayed at 20 to 60 violations round (50, 358) um, where the trunk ran between slice 5's pins and its leaf buffer, and was stopped after 40 iterations.
- trunk-02 had one buffer for each pair of pins, 8 um west of the slices, and the root on the port's net. The routed pins came 210.2 to 229.6 ps after the clk pin, but with 72 to 81 ps of slew at SS. The ECO's clock slew repair then tried to buffer the slice pins, over its 55 ps at TT, and stopped on the dont_touch trunk.
- trunk-03 had a single root buffer for both halves. The check's block skew passed, but the northern half came about 12 ps after the southern one, and the trunk missed its latency share by 1.0 ps. Its root net took 251.3 um of M7 and 8.7 um of M6 for 251 um of span, and the half buffers saw 102 and 112 ps of slew at SS.

trunk-05 is the shape above. The half buffers saw 90 to 93 ps of slew, the northern half came 0.8 ps before the southern one at their inputs, and the slice pins saw 49.7 to 57.2 ps of slew at SS.

.. list-table:: Clock check at SS and FF (``make check-clock-latency``), ps
   :header-rows: 1

   * - Run
     - Block latency, skew SS
     - Block skew FF
     - Top trunk latency, skew SS
     - Top trunk skew FF
     - Slices, latency and skew SS
     - Top registers outside the span SS / FF
   * - handoff-03
     - 500.6, 110.0
     - 75.0
     - 256.8, 46.4
     - 35.0
     - 243.8, 64.5
     - 0.0 / 0.0
   * - trunk-03
     - 479.3, 84.5
     - 62.0
     - 231.0, 19.2
     - 14.7
     - 248.3, 65.3
     - 0.0 / 8.1
   * - trunk-05
     - 462.7, 74.6
     - 55.4
     - 214.4, 9.4
     - 6.2
     - 248.3, 65.6
     - 0.0 / 10.1

::

  clock_latency: SS: block 462.7/74.6 ps, top trunk 214.4/9.4 ps, slices up to 248.3/65.6 ps (latency/skew), top registers 0.0 ps outside the slices' span (388.0 to 462.7 ps)
  clock_latency: FF: block 291.9/55.4 ps, top trunk 145.2/6.2 ps, slices up to 146.6/39.4 ps (latency/skew), top registers 10.1 ps outside the slices' span (246.5 to 291.9 ps)
  clock_latency FAIL: top registers outside the slices' span by 10.1 ps at FF is over 2 ps

Every share of the trunk now passes at both corners. The top's registers still start 10.1 ps before the slices' earliest sink at FF, although they stand inside the span at SS. They set the block's earliest arrival at FF, and the block's skew there is 55.4 ps.

The flow's final reports (OpenSTA on the extracted DEF) read as follows. Synthesis and placement came out the same as in handoff-03, so the runs differ from it and from each other in the tree stage onward only.

.. list-table:: Final figures, ps
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Cells
     - Routing violations
   * - trunk-03
     - +67.0
     - +7.3
     - 39,501
     - 0
   * - trunk-05
     - +27.9
     - +9.2
     - 39,441
     - 0

Sign-off
~~~~~~~~

``signoff run signoff/home_agent.toml -D layout=... --only slack,electrical,clocks -j 4`` on the layouts of trunk-03 and trunk-05:

::

  trunk-03  PASS  electrical   13 of 13 items passed, 630 s
            PASS  slack        36 of 36 items passed, 631 s
  trunk-05  PASS  electrical   13 of 13 items passed, 580 s
            PASS  slack        36 of 36 items passed, 581 s
            PASS  clocks       16 of 16 items passed, 1396 s
            figures: period_ns=1.111 setup_slack_ns=0.027939 hold_slack_ns=0.009152

Setup on trunk-05 passes by 27.9 ps at SS and hold by 9.2 ps at FF. The clocks group on trunk-03 was stopped after 19 minutes, unfinished, to make room for the run of trunk-05.

Repeatability
~~~~~~~~~~~~~

We routed the global routes of trunk-03 and trunk-05 again with another seed of the detailed router (trunk-04 and trunk-06). The trunk's nets took the same length of wire on each layer to within 2 um, and every slice pin came within 0.6 ps (trunk-04) and 1.6 ps (trunk-06) of the first routing. The ECO's own routes then moved the slice pins by up to 3.1 ps in trunk-03 and 0.5 ps in trunk-05. Late arrivals at the slice pins at SS, ps:

.. list-table::
   :header-rows: 1

   * - Slice
     - handoff-03, final
     - trunk-03, routed
     - trunk-04, routed
     - trunk-05, routed
     - trunk-06, routed
     - trunk-05, final
   * - 0
     - 225.8
     - 205.0
     - 205.0
     - 197.5
     - 197.4
     - 197.5
   * - 1
     - 222.2
     - 205.8
     - 205.8
     - 198.8
     - 198.8
     - 198.8
   * - 2
     - 211.7
     - 202.4
     - 202.4
     - 195.8
     - 195.7
     - 195.8
   * - 3
     - 210.0
     - 204.4
     - 204.4
     - 197.2
     - 197.1
     - 197.2
   * - 4
     - 213.2
     - 217.2
     - 216.9
     - 204.8
     - 206.3
     - 204.9
   * - 5
     - 203.3
     - 215.0
     - 214.4
     - 202.3
     - 203.8
     - 202.5
   * - 6
     - 223.0
     - 219.9
     - 219.9
     - 204.3
     - 205.5
     - 203.9
   * - 7
     - 249.4
     - 218.5
     - 218.8
     - 204.4
     - 204.6
     - 203.9

These are the arrivals at the slice pins themselves, so they run about 10 ps below the check's trunk figures, which end at the first cell inside each slice.

Not checked
~~~~~~~~~~~

- The double-width rule on the trunk's nets had no effect. The detailed router wrote every M6 and M7 segment of them at the default width (``TAPER`` in the DEF) in every run here, so the trunk's wires are single width.
- trunk-04 and trunk-06 changed only the detailed router's seed on the same global routes. A second global route of the same tree, as between topfix-03 and topfix-05, was not tried.
- The top's registers start 10.1 ps before the slices' earliest sink at FF but stand inside the span at SS. Why the two corners differ by that much was not traced.
- The runs rebuilt only the top, with 4 threads, around the slice of handoff-03, on the flow before the 2.7 um pin pieces and the slices' M7 pairs (e055952). The trunk runs on M7 beside those pairs, and the two changes together were not built. Flat timing, the whole sign-off and the ring clock's tree were not checked on these layouts.

Top registers at FF
-------------------

We timed the databases of trunk-05 again to find why the top's registers start 10.1 ps before the slices' earliest sink at FF, while they stand inside the slices' span at SS. The flat figures use the clock check's own setup (both levels' netlists and extracted parasitics, late derate). The view figures time the routed top with the slices' SS and FF views, and the tree-stage figures time the tree stage's database on placement estimates. The flow was not changed.

Cause
~~~~~

The earliest sink of every slice, at both corners, is a line-buffer macro's clock pin on the slice's early macro branch. The top's earliest register at FF is ``u_merge.g_pair[0].u_stage.out_valid``. We traced the late clock path to it and to the macro of slice 2 at both corners:

::

  SS, to the top register
       1    1.26    8.04   17.41   59.37 ^ clkbuf_1_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
                   37.75    1.83  414.56 ^ u_merge.g_pair[0].u_stage.out_valid$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
  FF, to the top register
       1    1.49    4.46    9.88   35.53 ^ clkbuf_1_0_0_clk/Y (BUFx6f_ASAP7_75t_L)
                   20.48    1.90  236.43 ^ u_merge.g_pair[0].u_stage.out_valid$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
  SS, to slice 2's macro
       1   27.12   36.45   34.87   46.92 ^ clk_trunk_2_0/Y (BUFx12_ASAP7_75t_L)
                   92.56   28.63   75.55 ^ clk_trunk_1_0/A (BUFx12_ASAP7_75t_L)
                   30.27    2.66  388.43 ^ u_slice2/u_line_buffer.g_ram[1].u_ram.u_macro/rclk (fakeregfile_64x64)
  FF, to slice 2's macro
       1   27.35   10.63   19.11   26.95 ^ clk_trunk_2_0/Y (BUFx12_ASAP7_75t_L)
                   83.40   27.32   54.27 ^ clk_trunk_1_0/A (BUFx12_ASAP7_75t_L)
                   16.41    2.61  246.53 ^ u_slice2/u_line_buffer.g_ram[1].u_ram.u_macro/rclk (fakeregfile_64x64)

.. list-table:: Late clock paths in flat timing, ps (the port's driver adds 7.3 at SS and 3.1 at FF to each)
   :header-rows: 1

   * - Path
     - Buffers
     - Buffer delay SS / FF
     - Wire delay SS / FF
     - Arrival SS / FF
     - FF over SS
   * - to the top register
     - 14
     - 380.8 / 206.3
     - 26.4 / 27.0
     - 414.6 / 236.4
     - 0.570
   * - to slice 2's macro
     - 7 (3 in the trunk)
     - 296.4 / 162.3
     - 84.8 / 81.1
     - 388.4 / 246.5
     - 0.635

Every buffer on both paths takes 0.49 to 0.59 of its SS delay at FF, while the wire delay barely changes, because the kit has one set of parasitics for every corner. The register's path carries 84.4 ps more buffer delay and 58.4 ps less wire delay than the path to the macro. At FF the buffer surplus shrinks to 44.0 ps and the wire deficit stays at 54.1 ps, so the register moves about 36 ps earlier against the macro, from 26.1 ps after it at SS to 10.1 ps ahead of it at FF. The three top registers that we traced (the earliest at each corner and the latest) share a stem of eight buffers, ``clkbuf_0_clk`` to ``clkbuf_7_0_0_clk``, with 183.9 ps at SS and 101.9 ps at FF. Five of them are a chain of single-load ``BUFx6f`` cells, 86.1 ps at SS and 48.3 ps at FF, which the tree builder added for delay alone. Over all sinks the top registers' mean moves from 424.1 to 245.7 ps (0.579), and the slices' span from 388.0 to 462.7 ps to 246.5 to 291.9 ps.

The tree builder balances at SS. In its own result, taken from the tree stage's database with the trunk's root buffers put back behind its root buffer, the registers' mean stands 1.6 ps before the middle of the slices' span by their views at SS and 22.8 ps before it at FF. Its earliest register already leads the slices by 10.6 ps at FF. The later steps move both corners in step and nearly cancel at FF:

.. list-table:: Top registers against the slices' sinks, ps (last column: top's earliest register less the slices' earliest sink)
   :header-rows: 1

   * - Database and timing
     - Slices' sinks SS
     - Top registers SS, mean
     - Slices' sinks FF
     - Top registers FF, mean
     - SS / FF
   * - tree stage as the tree builder left it, views
     - 388.9 to 452.0
     - 412.3 to 436.1, 418.8
     - 246.9 to 284.8
     - 236.3 to 255.1, 243.0
     - +23.4 / -10.6
   * - tree stage with the trunk's roots on the port's net, views
     - 366.6 to 429.7
     - 414.9 to 438.7, 421.5
     - 234.0 to 271.9
     - 238.3 to 257.1, 245.0
     - +48.3 / +4.3
   * - routed, views
     - 377.4 to 451.1
     - 414.4 to 446.4, 424.1
     - 239.9 to 284.4
     - 236.4 to 259.3, 245.7
     - +37.0 / -3.5
   * - routed, flat (the clock check)
     - 388.0 to 462.7
     - 414.4 to 446.4, 424.1
     - 246.5 to 291.9
     - 236.4 to 259.3, 245.7
     - +26.4 / -10.1

Moving the trunk's root buffers onto the port's net takes 22.3 ps at SS and 13.0 ps at FF off the slice pins on these estimates, and the registers come 2.6 and 2.0 ps later as the tree builder's root buffer loses the trunk's load. Routing then makes the slices' earliest sink 5.9 ps later at FF and the top's earliest register 1.9 ps earlier. The flat timing puts the slices' earliest sinks 10.6 ps (SS) and 6.6 ps (FF) later than their views do, because the top's timing does not derate the views' clock tree paths (the same 181.3 to 183.0 ps and 110.8 to 111.7 ps with and without the derates), while flat timing derates every stage inside the slice by 5%. With the derates off, the views came within 1.4 ps (SS) and 1.0 ps (FF) of the flat arrivals.

Fix
~~~

At SS the top's registers have 26.4 ps of room before the slices' earliest sink and 16.3 ps after their latest. At FF they must move 10.1 ps later and have 32.6 ps of room. Delay added to the registers' tree after the tree builder has run must therefore keep at least 0.62 of its SS value at FF.

- The LVT buffers on the cell list take 0.46 to 0.59 in the kit's Liberty (10 to 80 ps of input slew at SS, 1.3 to 30 fF). At the best ratio, 0.59 for a lightly loaded ``BUFx12``, 10.1 ps at FF needs 17.1 ps at SS, which puts the latest register 0.8 ps past the slices' span at SS. Single cells come in steps that miss this pair (a lightly loaded ``BUFx6f`` gives 16.0 and 8.8 ps, a ``BUFx12`` 22.0 and 13.0 ps).
- Lightly loaded SLVT ``BUFx8`` to ``BUFx12`` take 0.62 to 0.64, but the plan keeps clock buffers LVT.
- Wire holds its delay. The trunk's root stage, a ``BUFx12`` with its 126 um branch, takes 63.5 ps at SS and 46.4 ps at FF (0.73).

The fix we propose is a root stage like the trunk's ahead of the registers' tree, built before the tree builder runs. The builder then balances at SS with about 63 ps less buffer delay of its own, about 35 ps at FF, where the stage keeps 46.4 ps, so the registers would come about 11 ps later at FF at the same place at SS. That leaves about 1 ps over the 10.1 ps lead, and a longer branch gives more. Counting the 5% derate in the views' clock tree paths would move the builder's aim about 10 ps later at SS. Its own buffers would carry that to FF as only about 6 ps, so this cannot close the lead alone. The tree builder's options name no corner, so balancing at both corners would have to come from the flow.

Not checked
~~~~~~~~~~~

- No fix was built. The 11 ps is an estimate from trunk-05's stage delays.
- Only the earliest top register at FF, the earliest at SS, the latest, and the earliest macro and register of slice 2 were traced stage by stage. Other sinks were compared by their first, last and mean arrivals.
- The tree-stage rows rest on placement estimates, and the trunk's roots were put back behind the tree builder's root buffer in the timing session alone.
- That the tree builder balances at SS is read from its result at both corners, not from its documentation.
- The timing sessions were run by hand, and they are not part of the flow or the checks.

Setup after the ECO route
-------------------------

The first whole build with the 2.7 um grid and the hand-built trunk (commit 662603f, a clean checkout built with 12 threads, here called final-03) left the top at -23.1 ps in the flow's final timing and -21.8 ps at sign-off, on one end:

::

  fail setup/func/SS: -0.021806 ns (at least 0), scan_in[10] to u_slice4/scan_in[2]; 1 of 17373 endpoints miss

The path runs from the scan input on the south edge to slice 4's chain input, about 270 um north, through seven ``BUFx2`` to ``BUFx5`` buffers that took 418 ps. The ECO's repair had left it at +8.7 ps on its estimate (``repaired_wns_ps`` in ``8_eco.rpt``), and its route, which took 344 gcells of overflow round the column, detoured the changed nets. The rounds after the ECO route extracted those wires again but repaired only slew and load, so nothing repaired setup on the new wires.

The rounds now also repair setup, with a 5 ps margin, while the extracted worst slack is negative (c3071ae). On the same routed database (run eco-route-01, the ECO and final stages of final-03 again with 4 threads) the first round read -41.6 ps on the router's extraction, which is more pessimistic than sign-off's, and the second +7.7 ps:

::

  ECO: 0 slew and capacitance misses and -41.6 ps of setup slack after 0 rounds, 0 detour buffers
  ECO: 0 slew and capacitance misses and 7.7 ps of setup slack after 1 rounds, 0 detour buffers

.. list-table:: Top, ps
   :header-rows: 1

   * - Run
     - Flow final, setup / hold
     - Sign-off setup at SS / hold at FF
     - Cells
   * - final-03
     - -23.1 / +8.0
     - -21.8 / +8.0
     - 37,944
   * - eco-route-01
     - +18.8 / +4.4
     - +18.8 / +4.4
     - 38,095

Sign-off's slack (36 of 36) and electrical (13 of 13) groups passed on eco-route-01. The clock check of final-03 (``make checks`` in that run) passed every figure: block 461 ps and 85 ps at SS, 55 ps at FF, top trunk 213 ps and 19 ps, top registers inside the slices' span at both corners. The ECO change does not touch the tree.

The setup repair took 4 ps of the top's hold margin (+8.0 to +4.4 ps at FF). Hold is not repaired again in the rounds, so a round that pads a path near its hold limit could leave a miss that only sign-off sees.
