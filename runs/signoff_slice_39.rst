Whole sign-off of the frozen slice (signoff-slice-39)
=====================================================

The slice of layout-39 (commit 9b9886c, the RTL frozen at 2359bd9) was judged by a whole ``signoff run signoff/ha_slice.toml -j 4``, in 45 minutes. The verdict was SIGNOFF FAIL with 25 checks passed. Electrical failed, IR drop and the record were open, and frozen, rebuilt, antenna, levels, goals and faults had nothing to judge.

Since the first whole run (signoff-slice-01), the checks that could not load the final netlist pass: equivalence with the synthesized netlist and with the RTL, structure, crossings, parasitics and power. The gate-level runs pass from every start (22 of 22), after the RTL assertions were guarded until the reset has reached their unit and the bench held the ring reset long enough at power-up.

Report lines
------------

::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst rebuffer4937/A 0.3436 ns (at most 0.32), rebuffer4936/Y 0.3276 ns (at most 0.32)
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 1.8511 % (at most 0.5), 13 mV at u_line_buffer.g_ram[1].u_ram.u_macro (170.068, 45.48)
          fail drop/VSS: 1.897 % (at most 0.5), 13.3 mV at u_line_buffer.g_ram[1].u_ram.u_macro (170.068, 45.48)
  OPEN  record       runs/signoff.csv has no row for ha_slice

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-39
   * - setup and hold slack, worst of both modes and every corner
     - +12.4 ps, +1.7 ps
   * - clock latency and skew over the slice's registers, SS
     - 228.3 ps, 42.3 ps
   * - synthesized cells
     - 23,857
   * - coverage, lines and branches
     - 99.2%, 99.1%
   * - mutants caught
     - 28 of 30, 17 of 20
   * - power on the bench workload
     - 63.3 mW
   * - worst IR drop
     - 1.90%

Diagnosis
---------

- Electrical: two nets of the tracker's compare logic are routed about three times their span around the crowded area above the filter macros, and the ECO's design repair, held to the cells' footprints, left them just over the limit. The electrical row in ``signoff/pending`` was added after this run started, so the run counts the check as failed rather than open.
- IR drop: the line-buffer macros' M4 supply bars meet one or two M5 straps each. The trial grid in *Static IR drop at both levels* brings the slice to 0.41% and 0.40%, and is not yet in the flow.
