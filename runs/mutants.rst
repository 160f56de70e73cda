Mutant survivors at both levels
===============================

We ran sign-off's mutant check on both levels, with the committed draw and with the draw of seed 3, to find the mutants that the bench lets through and answer each with a check or a reason. Every run used ``--only lock,design,bench,mutants``, and the seed-3 runs added ``--seed 3`` on the command line only. The slice's RTL is the same in every run before the last section. The top's response column changed at 8b6e934, between runs mutants-top-s3-1 and mutants-top-s3-2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Draw
     - Commit
     - Caught, all modules
     - Caught, control
   * - mutants-slice-1
     - ``ha_slice``
     - committed
     - 27f958c
     - 28 of 30 (1 set aside)
     - 17 of 20 (2 equivalent)
   * - mutants-top-1
     - ``home_agent``
     - committed
     - 27f958c
     - 27 of 30 (1 equivalent)
     - 20 of 20 (2 equivalent)
   * - mutants-slice-s3-1
     - ``ha_slice``
     - seed 3
     - fa31fab
     - 25 of 30, fails (1 set aside)
     - 16 of 20
   * - mutants-top-s3-1
     - ``home_agent``
     - seed 3
     - fa31fab
     - 25 of 30, fails (2 equivalent)
     - 18 of 20 (1 by a hang)
   * - mutants-slice-s3-2
     - ``ha_slice``
     - seed 3
     - 7f8d675
     - 25 of 30, fails (1 set aside)
     - 18 of 20
   * - mutants-slice-s3-3
     - ``ha_slice``
     - seed 3
     - a3cd903
     - 26 of 30, passes (1 set aside)
     - 18 of 20
   * - mutants-top-s3-2
     - ``home_agent``
     - seed 3
     - a3cd903
     - 26 of 30, passes (2 by a hang, 1 equivalent)
     - 18 of 20 (1 by a hang)
   * - mutants-slice-2
     - ``ha_slice``
     - committed
     - a3cd903
     - 26 of 30, passes (1 set aside)
     - 17 of 20 (2 equivalent)
   * - mutants-top-2
     - ``home_agent``
     - committed
     - a3cd903
     - 27 of 30, passes (1 equivalent)
     - 20 of 20 (2 equivalent)

The first seed-3 runs failed the bar of 85% over all modules, and the last run of each level passes it::

   FAIL  mutants      1 of 2 items passed, 602 s     (mutants-slice-s3-1)
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

   PASS  mutants      2 of 2 items passed, 719 s      (mutants-slice-s3-3)
   PASS  mutants      2 of 2 items passed, 1844 s     (mutants-top-s3-2)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - slice, committed
     - 9, 12, 94, 104, 111 (mutants-slice-1)
     - 2, 9, 12, 26, 94, 104, 111 (mutants-slice-2)
   * - top, committed
     - 4, 17, 20 (mutants-top-1)
     - 4, 17, 20 (mutants-top-2)
   * - slice, seed 3
     - 0, 8, 16, 21, 29, 91, 99, 108, 109 (mutants-slice-s3-1)
     - 0, 8, 21, 29, 99, 108 (mutants-slice-s3-3)
   * - top, seed 3
     - 7, 13, 16, 20, 30, 90, 107 (mutants-top-s3-1)
     - 7, 13, 16, 20, 90, 107 (mutants-top-s3-2)

Cause and fix
-------------

Most survivors change nothing at the ports, or move a transfer within the freedom that the specification leaves. The verification plan gives the reason for each. Four gave way to new checks.

- Slice 16 stopped the victim search at way 5. Fills alone always leave the not-recently-used bit set in way 0 or 1, so no run reached ways 6 and 7. ``victim_in_upper_ways`` in ``parity`` writes a set through the ring with the bit clear in ways 0 to 5, and the mutant then leaves the fill without a grant.
- Slice 91 let other slots' completions write one slot's error flag. With the link always ready the slots are reused from the lowest, so high slots such as 21 were seldom in use. ``credits`` now stalls the link until every slice holds 30 or more read responses, with a fabric error on about half of the reads, and the mutant turns statuses 1 into 0 and back.
- Top 30 made tracker entry 13 of slice 6 recall a victim from cluster 1 as well. ``eviction_from_every_entry`` in ``fill_evict`` holds 0 to 14 writes at the fabric in every slice before each evicting fill, and the mutant's extra recall is reported behind 13 held writes.
- Slice 22 (fill lookups read the wrong set when set bit 4 is high) was caught by chance in mutants-slice-s3-1 and survived mutants-slice-s3-2, after the top's response timing changed. ``filter_address_sweep`` in ``smoke`` now has every swept line taken over by the next cluster's exclusive fill, which must recall the first.

Slice 109 was caught in mutants-slice-s3-2 by ``workload`` (fabric write data differ from the host write), though no check aims at it.

Two mutants of the committed slice draw that were caught in mutants-slice-1 survive mutants-slice-2. Both runs hold the same slice RTL, and the top's response column of 8b6e934 lies between them.

- Slice 2 keeps a slice's line offered to the response arbiter without the two-cycle pause after each offer. In mutants-slice-1 the old arbiter then answered a line twice (``first_cycle``: "response with tag 0003, which no outstanding request has"). The new arbiter keeps a granted slice out of three decisions, so the top no longer shows it. It now changes nothing at the block's ports.
- Slice 26 inverts the data-ready flag of tracker entry 6, which lets a write that took its data through the line buffer issue before its copy or never. ``random`` caught it in mutants-slice-1 (fabric write data differ from the host write) and not in mutants-slice-2, whose traffic met other timing. A trial that sent a recalling host write from every tracker entry behind held writes did not catch it and was not kept.

The two-order fill check was seen to fail once, on a copy of the RTL whose set-writer compare ignores parked entries, built outside the repository. ``fill_evict`` then reported unexpected recalls in the pass with X sent first and an eviction, and in both passes with X sent first that no slice took the fills in the order sent.

Late write data, the offer rhythm and the fourth queue place
------------------------------------------------------------

We ran the committed draw of the slice again at 8966daf (mutants-slice-3). It left the survivors of mutants-slice-2, and we answered slice 2, slice 26 and top 7 with new checks. Runs mutants-slice-5, mutants-top-3 and mutants-top-s3-3 hold the bench of cb7d997 and the slice configuration of 87e7aa4, and used the same options as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Draw
     - Bench
     - Caught, all modules
     - Caught, control
   * - mutants-slice-3
     - ``ha_slice``
     - committed
     - 8966daf
     - 26 of 30, passes (1 set aside)
     - 17 of 20 (2 equivalent)
   * - mutants-slice-4
     - ``ha_slice``
     - committed
     - first form of the new checks
     - 28 of 30, passes (1 set aside)
     - 17 of 20 (2 equivalent)
   * - mutants-slice-5
     - ``ha_slice``
     - committed
     - cb7d997
     - 28 of 30, passes (1 set aside)
     - 17 of 20 (2 equivalent)
   * - mutants-top-3
     - ``home_agent``
     - committed
     - cb7d997
     - 27 of 30, passes (1 equivalent)
     - 20 of 20 (2 equivalent)
   * - mutants-top-s3-3
     - ``home_agent``
     - seed 3
     - cb7d997
     - 27 of 30, passes (2 by a hang, 1 equivalent)
     - 18 of 20 (3 by a hang)

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - slice, committed
     - 2, 9, 12, 26, 94, 104, 111 (mutants-slice-3)
     - 9, 12, 94, 104, 111 (mutants-slice-5)
   * - top, committed
     - 4, 17, 20 (mutants-top-2)
     - 4, 17, 20 (mutants-top-3)
   * - top, seed 3
     - 7, 13, 16, 20, 90, 107 (mutants-top-s3-2)
     - 13, 16, 20, 90, 107 (mutants-top-s3-3)

- Slice 26 inverts the data-ready flag of tracker entry 6. A host write takes its data through the line buffer when the slice decides it before its second beat is in the input queue. The random runs leave at most three cycles between a write's beats, so the copy had mostly finished before the fabric read the rows. ``late_second_beat`` in ``smoke`` sends one write to every slice with its second beat 12 cycles after the first, behind 0 to 14 writes held at the fabric, so that every tracker entry takes one. The mutant then sends the write to the fabric before the host has finished it::

     BENCH ERROR cycle 10558: slice 0 fabric write of line 0ed75bc50 that no host request asked for

- Slice 2 keeps ``rsp_avail`` high while a line waits. *Home agent plan*, section "Response merge", has the slice offer a line for one cycle and then wait two, and the top's merge masks the stale copy that this rhythm leaves, so the top bench cannot see the mutant. ``tb/ha_slice_tb.sv`` drives one slice at its own ports with 48 reads and writes, grants one or two cycles after an offer or lets the offer pass, and checks the rhythm, the beats of each grant, the headers and the data. The slice's sign-off runs it beside the top bench, and the mutant fails it as soon as it offers in two cycles in a row::

     BENCH ERROR cycle 327: rsp_avail high 1 cycles after an earlier offer

- Top 7 copies a late write from the wrong place of slice 4's input queue when it stands fourth and the head is at place 0 or 1. The wrong place holds a write that goes straight to the fabric, so the copy only marks that place finished. The place is then freed before its write has left, and a request written into it changes the write's data. The first two forms of ``writes_queued_behind_writes`` in ``credits`` held three such writes and a late fourth in every slice at once, with and without reads behind them, and passed on the mutant, because the reads reached the freed place only after the held write had left. The check now works one slice at a time. It stalls the fabric port, sends three writes, a fourth with its second beat 12 cycles late and four reads behind them, and then lets the fabric take one beat in four. Reads ahead of each round move the head through its four places. On the mutated netlist of an interrupted seed-3 run of the top, ``credits`` with mutant 7 alone failed twice and passed with no mutant, and mutants-top-s3-3 caught it in ``credits``::

     BENCH ERROR cycle 21409: line 0cdb087a2: fabric write data differs from host write tag 062e

Slice 99 is not killed, and nothing was run for it. A ``CONTROL`` write made during a core reset keeps its crossing open until the clear walk ends, and a debug read written behind it waits. Busy then reads clear too early only between the two acknowledgments, a few ring cycles, which a ring read every six ring cycles cannot aim at.

The slice bench counts for mutants and coverage only. Sign-off's bench and gate-level checks do not run it, and a release counts the design's own bench alone, which catches 27 of 30 in mutants-slice-5. Coverage of the slice in the same run is unchanged at 99.214% of lines and 99.072% of branches.

The seed-3 draw on the RTL of 9041370
-------------------------------------

The RTL of 9041370 (record *Five defects at the ports after release 1.1*) numbers the seed-3 draw anew. We ran it on both levels at 2d02ad8, whose RTL and bench are those of 9041370, with ``-j 4`` and the options above. Both levels pass their bars::

   PASS  mutants      2 of 2 items passed, 362 s     (mutants-slice-s3-4)
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  mutants      2 of 2 items passed, 944 s     (mutants-top-s3-4)
           pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Every survivor makes a change of a kind that survived before, and the verification plan gives its reason under the earlier number:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change, as sign-off prints it
     - Same change as
   * - slice 0
     - ``'!hit_below' stuck at 1`` in ``u_filter.hit_select``
     - slice 0 (mutants-slice-s3-1)
   * - slice 8
     - ``u_config.status_request stuck at 0`` in ``u_config.status_data``
     - slice 8 (mutants-slice-s3-1), slice 94
   * - slice 24
     - ``'host_alloc && free_slot == 5'(number)' stuck at 1`` in ``u_tracker.slot_busy``
     - slice 21 (mutants-slice-s3-1), another line slot that is never freed
   * - slice 99
     - ``'command_op != DEBUG_NONE' stuck at 1`` in ``u_ring_node.debug_busy``
     - slice 99 (mutants-slice-s3-1)
   * - slice 108
     - ``u_filter.clear_count[8] stuck at 1`` in ``u_filter.update_start``
     - slice 108 (mutants-slice-s3-1)
   * - top 9
     - ``'bit_index > int'(index)' stuck at 1`` in slice 3's ``u_tracker.u_update_pick.priority_mask``
     - slice 12 (mutants-slice-6), the filter update pick's mask
   * - top 14
     - ``u_recall.u_wavefront.grant[5] stuck at 1`` in the free-row and free-column terms
     - top 13 (mutants-top-s3-1)
   * - top 17
     - ``u_ack.g_cluster[1].u_queue.push stuck at 1`` in the enable of entry 0
     - top 16 (mutants-top-s3-1)
   * - top 21
     - ``u_ack.g_slice[2].u_arbiter.priority_mask[1] stuck at 0``
     - top 20 (mutants-top-s3-1)
   * - top 108
     - ``u_slice6.u_tracker.update_load inverted`` in ``'update_load && update_pick == ENTRY_W'(entry)'``
     - top 107 (mutants-top-s3-1)

Top 90 of mutants-top-s3-1, a snoop result written in cycles without a decision, is drawn again as top 90 (``snoop_valid`` stuck at 1 in slice 6's ``slot_snoop``) and is now caught by ``random``. Slice 29 of mutants-slice-s3-1 is not in this draw. No check was added for these runs.

What is open
------------

- With the link stalled, each slice sent 30 or 31 reads to the fabric (``credits``, with and without mutant 21), so a slice holds 30 responses and keeps two line slots for its pipeline. *Home agent interface* says that a host request waits only while all 32 are taken. A check of 32 fails on the design and is not in the bench.
- Slice 99 is not killed. It needs a debug command written while a ``CONTROL`` write crosses.
- The seed-3 draw of the slice was not run again with the checks of cb7d997.
- The slice bench has no gate-level run. A trial on the synthesized slice netlist built in 13 minutes and gave no verdict within 5 minutes of simulation.
- The gate-level runs were not repeated after the new checks.

Coverage
--------

Sign-off's coverage check on commit a3cd903 (runs coverage-slice-1 and coverage-top-1) passes at both levels::

   ha_slice     lines 99.214 % (at least 90), 1010 of 1018 covered
                branches 99.072 % (at least 90), 427 of 431 covered
   home_agent   lines 99.392 % (at least 90), 1307 of 1315 covered
                branches 99.074 % (at least 90), 535 of 540 covered
