First whole sign-off of the top (signoff-top-37)
================================================

The top of layout-37 (commit e1102a4, around the slice of layout-36) was judged by a whole ``signoff run signoff/home_agent.toml`` with ``-D layout=build/layout_t37``. It took 67 minutes, of which DRC took 24 and the IR check 8. The verdict was SIGNOFF FAIL with 21 checks passed, and three not applicable (frozen, antenna, rebuilt).

Report lines
------------

::

  FAIL  structure    3 of 6 items passed
          fail latch: 72 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
          fail constant_output: 10 constant outputs not listed ...: link_rsp_hdr[22], ...
          fail unread_input: 45 unread inputs not listed ...: link_req_hdr[1], link_req_hdr[24], ...
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 13 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
          u_ring_reset.u_sync.first_stage (ring_clk), rst_n (asynchronous) to u_core_reset.u_sync.first_stage ...
  FAIL  equiv        5 of 6 items passed
          fail macros: 54 of 4112 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], ...
  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.004451 ns, u_ingress.req_data[69]$_DFF_P_/QN to u_slice7/req_data[69]
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _27356_/A1 0.4205 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 11.231 % (at most 2.5), 78.6 mV at u_slice2 (160.191, 171.513)
          fail drop/VSS: 10.926 % (at most 2.5), 76.5 mV at u_slice6 (160.191, 422.265)
  FAIL  levels       0 of 1 items passed
          fail ha_slice: .../so_slice_35/report.json says FAIL, but changed since: rtl/ha_tracker.sv
  ERROR record       runs/signoff.csv has no row for home_agent

Passed: lock, size, design, bench, coverage (99.4% lines, 99.1% branches), gatesim (22 of 22), mutants (27 of 30 and 20 of 20), grid, placement, LVS, macros, power (517.4 mW, of which 506.8 mW in the slices and their macros), parasitics, corners, DRC, exceptions, clocks (latency 504.5 ps, skew 29.1 ps over the top's own registers at SS), constrained, SDC, routing, goals.

Diagnosis and fixes
-------------------

- Structure: the lockup latches, the reserved response bits and the request bits that the specification ignores were not listed. They are now listed with their reasons (commit 3ced0be).
- Crossings: the top's six crossings (the reset pins into their synchronizers, the test_mode bypass around them, the slices' clear-walk flags and a core reset copy into the ring node) had no entries. With entries (commit 90352a1) the check passes on the same layout, and equivalence and the RTL comparison pass once the slices' scan inputs, which stitching rewires and the slices ignore with scan_en low, are held at 0 (run signoff-top-37-logic).
- Electrical: a top net over the slew limit only with its extracted wire. The ECO stage now runs the design repair on the extracted routes (commit 8c5bc0d). The slices' rsp_hdr[1] outputs, over the limit in earlier runs, get a 200 ps output slew limit in the slice's constraints (commit 517aa1d).
- Slack: one path from the ingress to slice 7, 4.5 ps short. The next build repairs on extracted routes with the new ECO stage.
- IR drop: each slice's 63.4 mW enters the top's grid at the slice, and the top drops 11% at the slices' centres; the top's own cells alone drop under 1% (run flowc-03 with the slices' power left out). The grid over the slices is being reworked and stays open.
- Levels: the slice had no passing whole run on this GDS and RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-37
   * - placed cells, top
     - 47,589
   * - setup slack, func SS / FF
     - -4.5 ps / +200.4 ps
   * - hold slack, func SS / FF
     - +25.0 ps / +7.5 ps
   * - clock arrival, mean of the top's registers, SS
     - 504.5 ps
   * - worst IR drop, VDD / VSS
     - 11.2% / 10.9%
   * - power on the bench workload
     - 517.4 mW
