Five defects at the ports after release 1.1
===========================================

Five defects were found at the block's ports on the RTL of afef8dd (release 1.1), each with inputs that *Home agent interface* allows. Each one needed an RTL change. We mended them in 9041370, added a check for each one to the testbench that fails on the old RTL and passes on the new, and laid out and signed off both levels again from a clean checkout. The whole run signoff-make-07 gives the figures below. The preview run signoff-make-06, made with the bench of c53c66f on the same RTL, is noted where it differs.

The defects and their mends
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Defect
     - Cause
     - Mend
     - Check
   * - A request in a high tracker entry starves under sustained load
     - The recall and grant sender, and the replay, filter update and fabric issue picks, took the lowest ready entry. While lower entries kept becoming ready, the highest waited for as long as the load lasted.
     - Each pick rotates its priority past the entry it served last (``ha_round_robin``). The sender forms every entry's message beside the entry, so the pick selects finished fields.
     - ``+test=sustained``: 2,500 cycles of load on one slice, then 800 over every slice, no request or fill waiting over 1,000 cycles
   * - The response merge is not round-robin, and the link idles while lines wait
     - A slice raised ``rsp_avail`` for one cycle and then held it low for two. The merge picked only among slices whose column flag was high in the cycle of the pick, so slices out of phase were passed over, and the link idled when no loaded slice offered.
     - The slice holds its offer as a level until it sees the grant. The merge's three-cycle mask after a pick covers exactly the cycles in which that offer is stale, and the merge picks only with two free places in the link queue.
     - ``+test=credits``, merge order phase: 4 to 8 slices loaded behind a stalled link, then served strictly in turn with a beat in every cycle while four slices hold lines
   * - At 24 entries one slice issues a line only every 6 cycles
     - One slice could hand the merge a line only every six cycles, and every five with the offer held, because it fetched its next line only after the grant.
     - With the held offer, the next line is popped when the grant is seen and offered while it is fetched, so one slice is picked every four cycles.
     - ``+test=workload`` at 12 and 24 entries in ``make check-entries``
   * - Slice ``STATUS`` keeps its old value through a held core reset, and a crossing register can change while the other side may sample it
     - The core reset held the status handshake, so the ring kept its last copy. The status word loaded whenever the request and acknowledgment were low, which the reset forced, and the clock gates in front of the command crossing's registers opened in reset.
     - The core's side of the status handshake takes the ring node's reset through a synchronizer of its own and runs on through a core reset. The gates of the held crossing registers stay shut in reset.
     - ``+test=core_reset``, status phase: six held core resets, ``STATUS`` of every slice and the top and one ``PARITY_LOG`` read from 16 ring cycles after ``rst_n`` falls
   * - The first ring frame after a ring reset has no cycle of margin
     - The release reaches slice 0's framing registers through five registers, and the first byte reached them on exactly that edge, so a release that the synchronizer took one edge late lost the frame's header.
     - Two delay stages without reset ahead of the top's node bring the first byte to slice 0's node two ring cycles after the node leaves reset, or one when the release is taken late.
     - ``+test=first_cycle``: two ID reads back to back from the first ring cycle after the release, released 1 ps before and 1 ps after a ring edge

Before and after
----------------

The new checks on the RTL of afef8dd, with the bench of 720618a (``signoff run signoff/home_agent.toml --only bench``, run defects-old-02)::

  FAIL  bench        12 of 16 items passed, 48 s
  fail run/test=credits: ... merge order, 4 slices loaded: not served in turn; the first 20 lines came from slices 0 3 2 3 4 0 3 4 0 3 4 0 3 4 0 3 4 0 3 4
  fail run/test=core_reset: ... status in a core reset 0: 9 of 10 registers wrong when read from 16 ring cycles after rst_n fell
  fail run/test=first_cycle: ... ring frame left the block after 5 of its 6 bytes
  fail run/test=sustained: ... cluster 1 exclusive fill of line 0036003ca (set 121) has waited 1008 cycles for its grant, limit 1000, while 138 host requests taken after it were answered

  entries FAIL: +test=workload at 24 entries, status 1, last line 'BENCH FAIL 9 errors'
  workload: a line every 6.000 cycles, the specification allows 4.125

The same checks on the RTL of 9041370::

  merge order, 8 slices: 192 lines, order judged over lines 16 to 184, beats in 378 of 378 cycles
  status in a core reset 5: slice 3 stopped, reset held 116 ring cycles
  first_cycle: ring reset released 1 ps after a ring edge, both frames behind it carried out
  sustained: 1024 host requests (315 writes) answered, 995 fills granted, 544 recalls; longest waits 335 cycles for a host request, 205 for a fill
  entries PASS: +test=workload at 24 entries

.. list-table::
   :header-rows: 1

   * - Figure
     - afef8dd
     - 9041370
   * - longest wait under ``sustained`` (host, fill), cycles
     - over 1,000 (fill, 1,008 when the run stopped)
     - 335, 205
   * - first 40 lines from 8 loaded slices (``credits``, the simulator, seed 1)
     - 0 2 4 7 3 5 7 3 5 7 and on: slices 3, 5 and 7 twelve or thirteen each, 1 and 6 none
     - five from each slice, in turn
   * - link cycles with a beat while four or more slices hold lines (same run)
     - 68.2% with 5 slices loaded, 84.2% with 7, 100% with 4, 6 and 8
     - 100% with 4 to 8
   * - ``workload`` at 24 entries, cycles a line (ratio)
     - 6.000 (1.500)
     - 4.125 (1.031)
   * - ``workload`` at 12 and 15 entries
     - 8.250 and 6.6 (1.031)
     - 8.250 and 6.6 (1.031)
   * - slice ``STATUS`` read in a held core reset
     - old value in 5 of 6 resets (``INIT_DONE`` and ``STOPPED`` still 1)
     - 0 in every reset, from 16 ring cycles after ``rst_n`` falls
   * - first ring frames after a release taken one edge late
     - 11 bytes, both reads taken as reads of slice 0
     - 12 bytes, both reads answered

Layout
------

The mends cost the slice about 54 um2 of cells, almost all of it in the four rotating picks of the tracker (synthesis of the tracker change alone on afef8dd: 7,700.5 against 7,646.4 um2 with the macros). At the 53% starting utilization the slice grew from 209.74 to 211.73 um, and the first whole run on the new RTL, signoff-make-06, built a 273.24 um die. The slice passed sign-off there, but the top failed the die-area goal and the clock check::

  FAIL  goals        1 of 2 items passed
          fail die_area_um2: 1.4932e+05 (at most 1.4756e+05)
  clock_latency FAIL: top registers outside the slices' span by 6.7 ps at SS is over 2 ps

The east strip holds only the fabric ports' buffers, so we narrowed it from 6.5 to 4.8 um, which brings the die back to 271.62 um (*Home agent plan*, section "Outline"). A cheaper rotating pick with a 4-bit pointer and the old message select together saved only 25 um2 in synthesis, half of what the old die needed, so the RTL was left as verified. Narrowing the west column instead broke the top's detailed placement (top-floor-01 and -02).

On the narrower die the tree builder put the top's registers 48 ps later than in signoff-make-06, from the same slice views (top-aim-01). A chain of buffers on the tree's root net only delays them, so we built the tree on copies of the slice views with clock tree paths 45 ps shorter at SS and 25 ps at FF, which aims it early, and then delayed the registers back into the slices' span. Each run below is the top alone, from floorplan to the final timing, on the layouts of the slice from signoff-make-06, judged by the project's clock check.

.. list-table:: Top clock aim, SS and FF arrivals of the top's registers against the slices' span
   :header-rows: 1

   * - Run
     - Aim and delay
     - Top registers SS / FF (ps)
     - Trunk skew SS (ps)
     - ECO setup / hold (ps)
     - Clock check
   * - signoff-make-06
     - views as written, BUFx3, 273.24 um die
     - 445.4-473.6 / 252.3-274.8
     - 15.2
     - 10.0 / 10.9
     - 6.7 ps late at SS
   * - top-aim-01
     - views as written, BUFx3
     - 489.7-523.7 / 275.4-298.9
     - 23.4
     - 4.6 / 10.2
     - 47.9 ps late at SS
   * - top-aim-02
     - views as written, no delay
     - 472.2-508.7 / 266.2-290.6
     - 19.8
     - 5.2 / 8.9
     - 39.6 ps late at SS
   * - top-aim-03
     - 45 / 25 ps early, no delay
     - 400.2-421.1 / 223.8-239.5
     - 14.5
     - 7.0 / 10.1
     - 22.7 ps early at FF
   * - top-aim-04
     - 45 / 25 ps early, two BUFx3
     - 439.8-459.5 / 244.4-260.4
     - 23.1
     - 2.1 / 5.3
     - trunk skew over 22 ps
   * - top-aim-05
     - 40 / 22 ps early, two BUFx3
     - 443.0-467.2 / 245.4-260.1
     - 22.2
     - 0.3 / 6.1
     - trunk skew over 22 ps
   * - top-aim-06
     - 45 / 25 ps early, two BUFx4f
     - 436.0-455.5 / 243.6-259.6
     - 21.3
     - 2.0 / 5.3
     - pass
   * - top-aim-07
     - 45 / 25 ps early, BUFx2 and BUFx3
     - 
     - 
     - 
     - the ECO stopped (ODB-0372, a slice clock pin on a trunk net)

A -max_skew of 10 ps in place of 30 gave the same trees as top-aim-01 and top-aim-02 (top-aim-08 and -09). The trunk's skew comes from its routing: in top-aim-04 the two upper-half trunk nets were routed 148.3 and 144.1 um long against 133.8 and 131.0 um in the lower half, for buffers placed symmetrically, so the upper slices' pins stand about 20 ps later. We took top-aim-06 into fd2732d. The run below repeated it from a clean checkout, with the same ECO line.

The whole run
-------------

signoff-make-07 is ``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a clean checkout of fd2732d with an empty build folder, from 01:03 to 02:35 UTC. It wrote the figures of both levels to ``runs/signoff.csv``::

  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases
  SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing PASS: SS: worst setup 11.3 ps, worst hold 18.4 ps over func/shift; FF: worst setup 242.5 ps, worst hold 3.0 ps over func/shift
  clock_latency PASS: latency block 471 ps (limit 595), top trunk 225 (230), slice 246 (265) at SS; skew block 86 ps (100), top trunk 21 (22), slice 66 (76), top registers 0 (2) at SS; skew block 61 ps (100), top trunk 16 (22), slice 45 (76), top registers 0 (2) at FF
  8 passed, 0 failed
  signoff: 4 steps passed, 0 failed

The top's goals read ``die_area_um2: 1.4755e+05 (at most 1.4756e+05)`` and ``slice_line_interval_ratio: 1.0312 (at most 1.05)``. Its worst setup is +8.3 ps (``mf_req_ready[1]`` into slice 1 at SS) and its worst hold +1.4 ps (``mf_rsp_data[929]`` into slice 7 at FF). The slice's worst setup is +4.9 ps, on ``scan_in[2]`` to ``u_request_queue.in_line[4]`` at SS in the functional mode, where release 1.1 had +42.8 ps. The slice's layouts are the same as in signoff-make-06. Record *Release 1.2* compares these layouts with release 1.1.

Not done
--------

- No ``signoff run --release`` was made in this work. signoff-make-08 rebuilt the same layouts from 2d02ad8, and the release runs of release 1.2 were made on them (record *Release 1.2*).
- The mutant check's seed-3 draw was not run in this work. It was run on the same RTL afterwards (record *Mutant survivors at both levels*, section "The seed-3 draw on the RTL of 9041370").
- The slice's slack lost 38 ps between release 1.1 and this run, and its worst path now is a scan input into the request queue. Record *Release 1.2*, section "The slice's worst setup path", reads that path.
