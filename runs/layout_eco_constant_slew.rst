Slew on the test controls' nets in the ECO (eco-slew-01)
========================================================

Run portbuf-01 (record *Slice port buffers fixed at their pins*) passed the slice's slack at sign-off and failed its slew on 12 pins of one scan enable branch, worst ``rebuffer3248/A`` at 334.3 ps against 320 ps at SS. Placement repair had hung an ``INVx1`` on the enable tree's leaf net ``scan_enable_1_304`` and let it drive eight inverters over 46 um. The ECO's slew repair, with a 5% margin, left it alone, and its rounds counted no slew miss.

The cause is case analysis. The functional mode holds ``scan_en`` at 0, and the router's timer then gives every net behind it no transition at all, while OpenSTA, as sign-off runs it, still times the slew on such nets. On the routed slice of portbuf-01 with its extraction, in the router's timer:

::

  held:  rebuffer3247/Y ^ 0.00:0.00 v 0.00:0.00
  free:  rebuffer3247/Y ^ 131.38:332.20 v 112.78:240.81

The ECO now takes the test controls' case analysis off (``test_control_ports`` in the settings) while it counts and repairs slew and load, both before its route and in every round after it, and puts it back for timing repair. Timing of the functional mode is unchanged.

Run eco-slew-01 ran the ECO and the final stage of this change on the routed slice of portbuf-01. Repair buffered the one net (one buffer, two cells resized), and the final stage's report of slew, load and fanout misses in both modes is empty, where portbuf-01's held the same 12 pins as sign-off. The final stage's slack is +47.8 / +2.7 ps, as in portbuf-01.

The same blind spot sits in the placement and tree stages, whose repairs run with the test controls held, so they can still build such a branch for the ECO to mend. We did not change them here.
