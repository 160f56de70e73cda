Hand-off views of layout-39 (handoff-01)
========================================

The hand-off set is written from the routed databases of layout-39, rebuilt at commit 27f958c, with the hand-off scripts of commits 781b35a to 7e385c0. The set of each level holds its GDS, abstract, Liberty views at SS, TT and FF, netlist, parasitics per corner and constraints per mode.

Cause
-----

The hand-off constraints were a copy of ``constraints/LEVEL.sdc``. That file reads its mode from a variable and sources the sign-off command's procedures to count the port budgets from the mean clock arrival, so no other team's tools could read it. The netlist and the parasitics were also copied apart, so a net that the netlist writer renamed would have lost its parasitics, and the Liberty views were only parsed together in one session.

Fix
---

``scripts/handoff_sdc.tcl`` reads the committed constraints on the routed database with SS, TT and FF loaded, lets the sign-off procedure pick the register nearest the mean arrival at every corner, and writes the timer's own constraints with every port delay on that register's clock pin (``-reference_pin``). It drops the library name from each driving cell, since that names the slow corner's library, and heads the file with the register and the arrivals. Netlist and parasitics come from one session of ``scripts/export_level.tcl``, so their names agree.

Every file is then read back alone. The router's timer reads each level and mode from the hand-off netlist, parasitics and constraints, and its slack at SS, TT and FF must equal the routed database's to 0.05 ps. OpenSTA reads every Liberty view in a session of its own and must find the abstract's pins in it, and reads each level and mode, whose slack it only reports. Both checks fail on their cases in ``tests/cases`` (``make handoff-cases``):

::

  handoff_view FAIL: ha_slice_SS.lib lacks 1 LEF pins (rsp_valid) and has 1 pins that the LEF lacks (rsp_ready)
  handoff_check FAIL: 2 loaded nets have no parasitics, such as the one driven by clk

The first version of the check compared OpenSTA's slack with the routed database's to 0.5 ps, and failed:

::

  handoff_check FAIL: ha_slice shift: hold at FF 6.58 ps against 1.50 on the routed database
  handoff_check FAIL: home_agent func: setup at SS -56.31 ps against -61.50, setup at TT 168.61 ps against 148.87, setup at FF 252.19 ps against 237.23 on the routed database

Neither miss is in the constraints. In the router's timer the same files give the database's figures exactly. On the top's worst path OpenSTA's delay calculation gives ``_27012_`` (``AO332x1``) 29.15 ps where the router's timer gives 33.25 ps at the same input slew and load, and the path ends 5.2 ps apart. In the slice's shift mode the worst hold end of the database, ``u_tracker.g_entry[6].victim_dest_field[0]``, behind a clock gate whose test pin is held high, has no path at all in OpenSTA, which passes no clock edge through such a gate. The slack is therefore judged in the router's timer only, and OpenSTA's is recorded.

Results
-------

::

  handoff_check: home_agent func SS setup -61.50 ps (database -61.50), hold 17.06 ps (database 17.06)
  handoff_check: home_agent func FF setup 237.23 ps (database 237.23), hold -3.61 ps (database -3.61)
  handoff_check PASS: home_agent func, 3532 ports as in the LEF, slack at SS, TT and FF within 0.05 ps of the routed database
  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (handoff-01)
   * - constraints
     - one file for both modes, sourcing the sign-off procedures
     - one file a mode, standard SDC with reference registers
   * - constraints read alone, slack against the routed database
     - not read
     - equal at SS, TT and FF in both modes at both levels
   * - parasitics
     - one file, copied apart from the netlist
     - one file a corner, written with the netlist
   * - Liberty views read back
     - parsed together in one session
     - each in its own session, pins equal to the abstract's
   * - OpenSTA, top, functional setup at SS / TT / FF
     - not read
     - -56.3 / 168.6 / 252.2 ps, against -61.5 / 148.9 / 237.2 ps in the database

Slice views against flat timing
-------------------------------

``make handoff-compare`` times the top's boundary paths from the hand-off files twice in the router's timer, through the slice views and flat with the slice's netlist and parasitics under every slice. It takes the worst setup and hold of the paths into each slice and out of each slice, and of the paths that end in the top, at SS and FF in both modes. The hand-off constraints are read in both, with the slice's ring-to-core bound added. A positive difference means the views are optimistic.

.. list-table:: Functional mode, worst over the eight slices
   :header-rows: 1

   * - Paths and check
     - Views (ps)
     - Flat (ps)
     - Views less flat, range over slices (ps)
   * - into a slice, setup at SS
     - -16.4 (slice 7)
     - -16.4 (slice 7)
     - 0.0 to +3.3
   * - out of a slice, setup at SS
     - -61.5 (slice 2)
     - -57.9 (slice 2)
     - -4.6 to -3.5
   * - into a slice, hold at SS
     - 17.1 (slice 4)
     - 16.3 (slice 4)
     - +0.5 to +1.2
   * - out of a slice, hold at SS
     - 37.2 (slice 4)
     - 34.0 (slice 4)
     - +2.8 to +3.5
   * - into a slice, setup at FF
     - 290.1 (slice 3)
     - 288.2 (slice 3)
     - +1.6 to +2.0
   * - out of a slice, setup at FF
     - 322.2 (slice 4)
     - 324.9 (slice 4)
     - -2.8 to -2.4
   * - into a slice, hold at FF
     - -3.6 (slice 4)
     - -3.6 (slice 4)
     - -0.3 to +0.4
   * - out of a slice, hold at FF
     - 20.9 (slice 5)
     - 19.0 (slice 5)
     - +1.8 to +2.0
   * - ending in the top, every check
     - equal
     - equal
     - 0.0

The views are within 4.6 ps of flat timing in the functional mode. They are up to 3.5 ps optimistic on hold out of a slice and up to 3.3 ps on setup into one, so a top that closes hold through the views with less margin than that can still miss flat. The shift mode shows the same hold figures, but setup out of a slice reads up to 241.5 ps worse through the views (627.1 against 868.5 ps at SS), because the views are written in the functional mode and keep arcs that ``scan_en`` blocks. At the 10 ns shift period this costs nothing.

On the current flow (handoff-02)
--------------------------------

We laid both levels out again at commit 0af25fa, whose flow has the slice's slew repair and the power grid of runs irgrid-01 and irgrid-02, and wrote the set from the new databases (38 minutes of layout at four threads, 2.5 minutes for the set). The slice's abstract now has 209 supply pin pieces a rail on M6, and the top's 45 M9 straps a rail. Every read-back passed again:

::

  handoff_check: ha_slice func SS setup 22.33 ps (database 22.33), hold 13.90 ps (database 13.90)
  handoff_check: home_agent func SS setup -91.15 ps (database -91.15), hold 24.63 ps (database 24.63)
  handoff_check: home_agent func FF setup 162.95 ps (database 162.95), hold 2.14 ps (database 2.14)
  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases

OpenSTA read the top's functional setup at SS as -65.7 ps against -91.2 ps. Through the slice views the boundary slack lay within 3.8 ps of flat timing in the functional mode, at most 2.8 ps optimistic (hold out of a slice at SS), and the shift mode again read setup out of a slice up to 232.4 ps worse.

The new top misses the clock split, which the check on these layouts reports:

::

  clock_latency FAIL: block skew 124.9 ps at SS is over 100 ps; top trunk skew 29.8 ps at SS is over 22 ps; top registers outside the slices' span by 37.6 ps at SS is over 2 ps; top trunk latency 244.1 ps at SS is over 230 ps; top trunk skew 27.0 ps at FF is over 22 ps; top registers outside the slices' span by 18.8 ps at FF is over 2 ps

Its setup at SS (-91.2 ps in the flow's extraction, -42.2 ps into slice 7 through the views) is worse than layout-39's. Both are the closure's and were not pursued here.

Not checked
-----------

- The GDS of both levels holds empty cells for both SRAMs, since the kit has no layout for them. DRC and LVS of the hand-off GDS were not run here.
- The set of handoff-01 predates the slice's supply pins in pieces. Handoff-02 has them, but its top has not been judged by sign-off.
- No hold budget between the levels exists yet, so the boundary hold figures above are not judged against one.
- OpenSTA's figures are recorded, not judged. The shift mode's registers behind clock gates are untimed in it.

From a clean checkout (handoff-03)
----------------------------------

``make handoff`` ran on a fresh clone of commit 0617ebe with an empty build folder, which laid out both levels again with the slice's slew fix and the later top flow. It ended in 35 minutes with every file and read-back passing:

::

  handoff PASS: 22 files in build/handoff, 6 Liberty views read back, 4 levels and modes equal to the routed databases
  handoff_check: home_agent func SS setup -12.70 ps (database -12.70), hold 24.26 ps (database 24.26)
  handoff_check: home_agent func SS setup 36.75 ps (database -12.70), hold 24.26 ps (database 24.26)

The second line is the router's timer, the third OpenSTA, on the same files. They differ by the reference register's early or late arrival at the top's output ports (record *Flat timing in sign-off's timer*). No sign-off ran on these layouts.
