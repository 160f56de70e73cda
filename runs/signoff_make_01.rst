Whole sign-off from a clean checkout (signoff-make-01)
======================================================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit b500e1b with an empty build folder. It built both levels from synthesis to GDS with their views and the hand-off set, ran the whole sign-off of the slice and then of the top, and ran the project's checks, in 66 minutes. The top's sign-off was stopped by the kernel's out-of-memory killer 12 minutes in, while the slice's last checks and the top's timing ran side by side: the sign-off process itself held 13.6 GB. The top was then judged alone on the same layouts with ``signoff run signoff/home_agent.toml -j 6 --record`` (run signoff-top-make-01), in 64 minutes, DRC taking the last 13. Both runs wrote their figures to ``runs/signoff.csv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Failed or open
   * - build and hand-off
     - failed
     - OpenSTA's read-back of the top stopped on ``get_nets -of_objects`` with a port (fixed in 2548263); every other hand-off file and read-back passed
   * - slice sign-off
     - SIGNOFF FAIL, 25 passed
     - electrical, record
   * - top sign-off (signoff-top-make-01)
     - SIGNOFF FAIL, 25 passed
     - slack, electrical and record, each only on a pending row with nothing left under it; levels open on the slice's FAIL
   * - project checks
     - 5 passed, 2 failed
     - flat timing, clock shares

The slice's two failures are real:

::

  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 1 pins over; worst load_slew11378/A 0.4331 ns (at most 0.32)
          fail port_buffers: 51 ports meet logic with no buffer or pad between: ack_entry[2], req_data[109], req_data[113], req_data[118], req_data[121] and 46 more
  FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row ha_slice:record: remove the row

The top passed every item of slack, electrical, IR, DRC, LVS and the goals. Its three failures are pending rows that the run found nothing under (``home_agent:slack``, ``home_agent:electrical``, ``home_agent:record``), which had been written for the earlier top of run topcol-06:

::

  FAIL  slack        36 of 37 items passed
          fail pending/*: nothing fails under the pending row home_agent:slack: remove the row
  OPEN  levels       0 of 1 items passed
          fail ha_slice: .../signoff/ha_slice/report.json says FAIL
  PASS  goals        2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 308 of the die's 1540 windows; --seed draws others

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack, worst of both modes and every corner
     - +29.3 ps (``slice_id[1]`` at SS)
     - +4.1 ps (output ``cl_rcl_addr[28]`` at SS)
   * - hold slack
     - +2.4 ps at FF
     - +4.6 ps at FF (``mf_rsp_id[1]`` into slice 0)
   * - worst slew at SS
     - 433.1 ps (fails)
     - 249.8 ps
   * - static IR drop, VDD and VSS
     - 0.448%, 0.436% (fed over whole pin pieces)
     - 0.417%, 0.390%
   * - die area
     - 12,458 um2
     - 147,555 um2 (goal at most 147,555)
   * - synthesized cells
     - 23,857
     - 15,850
   * - cells in the final netlist, macros included
     - 32,175
     - 41,242 (8 slice instances included)
   * - coverage, lines and branches
     - 99.2%, 99.1%
     - 99.4%, 99.1%
   * - mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 20 of 20
   * - power on the workload, TT
     - 63.2 mW
     - 518.3 mW with the slices
   * - DRC windows run, all clean of judged rules
     - 36 of 126
     - 308 of 1540

Project checks on the same layouts:

::

  scan_shift PASS home_agent: 18 chains, 69414 flops, 72 lockup latches, lengths 961 to 4219, 82506 bits compared, none wrong
  reset_x PASS: 48 core control outputs known 6 core cycles and ring_out_valid 5 ring cycles into the reset
  flat_timing FAIL: setup -43.6 ps at SS in func (top) (worst setup -43.6 ps, worst hold 2.4 ps over func/shift at SS/FF)
  clock_latency FAIL: top trunk skew 23.7 ps at SS is over 22 ps (latency block 439 ps (limit 595), top trunk 195 (230), slice 243 (265) at SS;
    skew block 87 ps (100), top trunk 24 (22), slice 63 (76), top registers 0 (2) at SS; skew block 61 ps (100) ... at FF)
  check_cells_layout PASS: 0 of 24 layout netlists fail

The floorplan check was not among ``make checks`` at b500e1b. Run by hand on the same layouts it passed (7, 19 and 20 items), and it now runs with the other checks (500bf2f). The flat timing of b500e1b ran in the router's timer, which counts output delays from the reference register's early arrival. The flat timing of commit eed935e, in OpenSTA with sign-off's port reference, passed on the same layouts at +4.1 ps setup at SS and +2.4 ps hold at FF (run flat-03).

Cells by what placed them
-------------------------

Counted by ``scripts/cell_breakdown.py`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice
     - Top
     - Block
   * - synthesized, with the SRAM macros
     - 23,669
     - 15,855 (8 slice instances)
     - 205,199
   * - hold buffers
     - 4,147
     - 8,486
     - 41,662
   * - repair buffers (slew, capacitance, wire length, setup)
     - 3,618
     - 12,675
     - 41,619
   * - column repeaters
     - 0
     - 2,170
     - 2,170
   * - clock tree
     - 531
     - 560
     - 4,808
   * - scan enable tree
     - 198
     - 377
     - 1,961
   * - port buffers
     - 12
     - 1,047
     - 1,143
   * - lockup latches
     - 0
     - 72
     - 72
   * - total
     - 32,175
     - 41,242
     - 298,634

The synthesized logic matches the estimate of about 204,000 placed cells. The 93,000 cells above it are buffers that the layout adds: hold buffers at the slices' port and SRAM inputs and along the shift paths, repair buffers, most of the top's on its 230 um column and cluster nets, and the trees.

What followed
-------------

- The slice's port buffers and the slew after the ECO's route were fixed in 638b556 and 2421308 (record *Port buffers and slew after the ECO route*, run eco-slew-03: electrical, slack, routing and LVS pass, +34.1 ps and +2.2 ps).
- The stale pending rows of the top were removed by then, and the record rows are removed with this record.
- With the read-back fixed (2548263), OpenSTA read the top's hand-off files of this run in both modes without a warning. It gave +3.7 ps of setup at SS, where the router's timer reads -4.25 ps on the same files, because that timer counts the output delays from the reference register's early arrival.
- The top's flow changed after b500e1b (record *Closing the top around the slice of main (topfix-01 to topfix-05)*). Its run topfix-05 passes slack and electrical at +45.6 ps and +8.5 ps, but misses the block's skew, at 111.8 ps.

Not run: a whole sign-off of the layouts of the later commits, DRC on the windows not drawn, and ``signoff run --release``.
