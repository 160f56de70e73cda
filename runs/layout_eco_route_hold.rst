Hold in the rounds after the ECO route (eco-hold-01, eco-hold-02)
=================================================================

The rounds after the ECO route extract the new wires and repair slew, load and setup on them (record *Closing the top around the slice of main*). They did not time hold again, and the setup repair of the last round took the top's hold at FF from +8.0 to +4.4 ps in signoff-make-02. Each round now reads hold in both modes on the extracted routes as well, repairs setup first and then hold of each mode whose worst end lies under ``eco_route_hold_margin``, and the stage fails if the last extraction still misses setup or hold.

The margin is 5.0 ps at the top, so that a round puts back what the setup repair took, and 0.0 ps in the slice, whose ECO already repairs only the ends that miss (``eco_hold_margin`` of -0.1 ps).

Both runs start from the top's routed database of signoff-make-02 (``8_route.odb`` and its extraction, built at c3071ae) and run the ECO stage of this change. The first round is the same in both, setup -41.6 ps repaired to +7.6 ps with hold at +4.4 ps.

::

  ECO: 0 slew and capacitance misses, setup -41.6 ps, hold 8.5 ps (shift 8.5 ps) after 0 rounds, 0 detour buffers
  ECO: 0 slew and capacitance misses, setup 7.6 ps, hold 4.4 ps (shift 4.4 ps) after 1 rounds, 0 detour buffers
  ECO: 0 slew and capacitance misses, setup 7.7 ps, hold 8.5 ps (shift 8.5 ps) after 2 rounds, 0 detour buffers

In eco-hold-01 the router's hold repair padded every end that met the margin narrowly, as it does unless told otherwise: one end under the margin (``u_fill.fill_line[240]``, a shift path at 4.4 ps) brought 437 buffers in the functional mode and 182 in the shift mode, and the round ended at +10.1 ps. In eco-hold-02 the round repairs only the ends under the margin, as the global-route stage already does, and one buffer took the top back to +8.5 ps.

.. list-table::
   :header-rows: 1

   * - Top, final stage (OpenSTA on the extracted routes)
     - signoff-make-02
     - eco-hold-02
   * - setup slack
     - +18.8 ps
     - +18.8 ps
   * - hold slack, both modes
     - +4.4 ps
     - +8.0 ps
   * - hold buffers added in the rounds
     - 0
     - 1
   * - cells
     - 38,095
     - 38,125

The final stage's cell count also holds the 29 buffers that the second round's slew repair added.

Not checked
-----------

- eco-hold-02 was not taken through sign-off; the figures above are the final stage's own timing, which read the same as sign-off's on signoff-make-02.
- The slice's rounds were not run with this change on a routed slice. Its margin of 0.0 ps repairs only ends that miss, which none did on signoff-make-02's slice.

The first hold repair of the ECO
--------------------------------

The ECO's first hold repair, on the extracted routes before the ECO route, pads narrowly met ends in the same way: 740 and 67 buffers on the top of signoff-make-02 for an ``eco_hold_margin`` of 2.0 ps. Runs eco-hold-03 and eco-hold-04 let it repair only the ends under the margin, on the same routed top, with the rounds' margin at 5.0 and 8.0 ps.

.. list-table::
   :header-rows: 1

   * - Top, final stage
     - eco-hold-02
     - eco-hold-03
     - eco-hold-04
   * - hold buffers of the first repair
     - 807
     - 13
     - 13
   * - rounds, hold at their last extraction
     - 2, +8.5 ps
     - 1, +5.4 ps
     - 2, +8.1 ps
   * - setup / hold, final stage
     - +18.8 / +8.0 ps
     - +19.8 / +1.8 ps
     - +19.1 / +2.0 ps
   * - cells
     - 38,125
     - 37,449
     - 37,468

Both save about 650 cells, but the final stage then reads hold at +1.8 and +2.0 ps on the top's fabric input ``mf_rsp_data[898]`` into slice 7 (``u_slice7/mf_rsp_data[2]``), where the rounds' own timing read +5.4 and +8.1 ps. That path runs from the port, counted from its reference register's clock, through its port buffer into the slice's view, and the router reads it about 6 ps kinder than OpenSTA, so raising the rounds' margin does not reach it. We kept the padding of the first repair, which holds that path at +8.0 ps, and did not trace the difference between the two timers further.
