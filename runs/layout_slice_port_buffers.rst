Slice port buffers fixed at their pins (portbuf-01)
===================================================

Until now the slice's ports were buffered in the ECO stage. By then most inputs already had a hold or repair buffer somewhere on their net, and the ECO added a buffer only to the 63 ports that were still bare. Those were legalized up to 33.5 um from their pins (record *Port buffers and slew after the ECO route*). The load that the slice's views give at an input pin was therefore the wire to wherever repair had put the first cell, and it changed with every slice build. In the views of signoff-make-02 the input capacitance ran from 0.61 to 34.9 fF, and ``req_data[64]`` carried 34.9 fF. The top had to be rebuilt around each new slice.

Fix
---

The stitch stage now puts a ``BUFx6f_ASAP7_75t_L`` beside every signal pin, bare or not, before the first placement. Only the two clock ports are left out. Each buffer is placed on the free run of sites nearest its pin, one site clear of the row-end caps, the taps and the other port buffers, and is fixed there. The buffer and the short wire to its pin are dont-touch, so no later repair resizes, moves or bypasses it. The scan ports are buffered in the same stage once the chains and the enable tree reach them. This gives 1,040 buffers.

Detailed placement failed its padding check on every fixed buffer at first (``DPL-0011 Padding check failed (1040)``), even with two free sites between buffers (378 left). The placer legalizes its neighbours against a fixed cell's body only, and the check then finds them inside the fixed cell's own padding. Fixed cells now keep no padding, and the movable cells keep their one site each side.

The ECO still calls its own port buffering, which the top needs. On the slice it now finds nothing to buffer, because every port's net holds only its fixed buffer.

Results
-------

Run portbuf-01 rebuilt the slice of release 1.0's netlist from its floorplan to its views on 4 threads, with the flow of commit 13005ef but the ECO rounds as they stood before be6f9b6. Its ECO ran no round, since it found no slew miss and no negative slack. The release column is the slice of signoff-make-02. The distance is from the pin's centre to the centre of the first buffer or inverter on the port's net, over the 1,040 signal ports, and the hold buffers are counted by ``scripts/hold_buffers.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-make-02
     - portbuf-01
   * - first buffer from its pin, final (median / max)
     - 7.8 / 109.9 um, 335 ports beyond 20 um
     - 2.7 / 4.6 um
   * - buffers added by the ECO's port buffering
     - 63
     - 0
   * - input capacitance in the SS view (min / median / max)
     - 0.61 / 7.25 / 34.91 fF
     - 1.26 / 1.46 / 2.11 fF
   * - ``req_data[23]``, ``req_data[133]``, ``mf_rsp_data[7]``
     - 20.53, 9.50, 15.37 fF
     - 1.38, 1.31, 1.97 fF
   * - ``req_valid``, ``rst_n``, ``scan_in[0]``, ``scan_en``
     - 4.42, 4.71, 0.77, 1.74 fF
     - 1.47, 1.54, 1.36, 1.44 fF
   * - setup / hold at 5_place (ps)
     - +43.1 / -19.9
     - +37.9 / -2.2
   * - setup / hold at 6_cts (ps)
     - -15.8 / +8.6
     - +17.1 / +7.7
   * - hold buffers at 6_cts (port inputs, shift, functional)
     - 796, 3,061, 187
     - 535, 2,884, 221
   * - hold buffers, final
     - 797, 3,156, 194
     - 617, 2,952, 231
   * - flow's final extracted setup / hold (ps)
     - +34.8 / +2.2
     - +47.8 / +2.7
   * - sign-off setup / hold (ps)
     - +34.1 / +2.2
     - +45.2 / +2.8
   * - cells, final (flow count)
     - 31,958
     - 32,055

The clock pins keep their tree's load (17.5 fF on ``clk`` and 7.4 fF on ``ring_clk``). Fewer inputs need hold buffers, since the buffer at the pin adds delay ahead of every input register.

Sign-off
--------

``signoff run signoff/ha_slice.toml --only slack,electrical`` on portbuf-01 passes slack, 36 of 36 items, and fails electrical on one scan enable branch:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst rebuffer3248/A 0.3343 ns (at most 0.32), rebuffer3250/A 0.3343 ns (at most 0.32)
           fail slew/shift/SS: 12 pins over; worst rebuffer3248/A 0.3343 ns (at most 0.32), rebuffer3250/A 0.3343 ns (at most 0.32)

Repair at the placement stage hung an ``INVx1`` on the enable tree's leaf net ``scan_enable_1_304`` and let it drive eight ``INVx11`` over 46 um of routed wire. The other three pins are scan enable pins of ``u_tracker.rcl_line`` at 325 ps. The flow's own final report shows the same 12 pins, while the ECO's slew rounds, on the router's extraction, found no miss and did not run. The fixed buffers are not on this net. Repair cells on the enable tree's nets are not new, since the release slice has 57 of them and portbuf-01 has 127. The change brought on this branch only through a different placement, and we did not trace which repair step builds such cells on a net that the constraints hold constant in both modes.

Not checked
-----------

- The electrical miss above is repaired by the ECO since run eco-slew-01 (record *Slew on the test controls' nets in the ECO*). Sign-off was not run again on the repaired slice.
- Only one slice was built with the fixed buffers, so the claim that the pin loads stay put between builds rests on the buffers' fixed sites and dont-touch wires, not on a second build.
- One top was built around the views of portbuf-01, with the slice taps (run taps-02, record *Slice taps on the column chains*), which passes sign-off's slack and electrical groups at +46.9 / +6.9 ps. No whole sign-off, flat timing or DRC was run on it or on the slice.
