Whole sign-off of the top around the frozen slice (signoff-top-39)
==================================================================

The top of layout-39 (commit 9b9886c, around the slice of layout-39 with the RTL frozen at 2359bd9) was judged by a whole ``signoff run signoff/home_agent.toml -j 4`` from the configuration of commit ceedb97. When the session's work stopped, after 90 minutes, every check but DRC had reported: 29 passed, and slack and IR drop failed under their open items. DRC was still running on its windows and has no verdict here, so the run is not complete.

Against the first whole run (signoff-top-37), structure, crossings, equivalence and the RTL comparison pass with their entries, and the electrical check passes after the ECO's design repair on extracted routes and the slice's output slew limit. The bench, coverage, gate-level runs from every start, LVS, grid, placement, parasitics, power, clocks, constraints and exceptions pass.

Report lines
------------

::

  OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.037454 ns, u_slice2/rsp_two to u_merge.reserved[1]$_DFF_P_/D; 4 of 17325 endpoints miss
          fail hold/func/FF: -0.003476 ns, mf_rsp_id[22] to u_slice4/mf_rsp_id[2]; 1 of 17312 endpoints miss
          fail hold/shift/FF: -0.003476 ns, mf_rsp_id[22] to u_slice4/mf_rsp_id[2]; 1 of 17312 endpoints miss
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 11.262 % (at most 2.5), 78.8 mV at u_slice2 (160.218, 171.513)
          fail drop/VSS: 10.954 % (at most 2.5), 76.7 mV at u_slice6 (160.218, 422.265)

Diagnosis
---------

- Setup: the top's tree put its registers 230 ps after the slice pins at SS, as the slices' latency asks, where layout-37 had 275 ps. The paths from slice outputs into the response merge lost the 40 to 45 ps that they had had, and they run through chains of x2 buffers with up to 163 ps of slew. Sign-off reads -37.5 ps where the flow's own extracted timing read -61.5 ps.
- Hold: one fabric response input into slice 4, 3.5 ps short at FF.
- IR drop: as in signoff-top-37; the trial grid of *Static IR drop at both levels* is not in the flow yet.
