Test-control trees at the top
=============================

``scan_en`` and ``test_mode`` enter at the south edge and reach every slice pin along the west column, 22 um to 458 um up the die. ``scan_en`` also drives 6,566 top registers and 55 clock gates, and ``test_mode`` drives the two reset bypass gates in the south strip. Both are held by case analysis in every mode that the flow and sign-off time, so no repair step sees their slew.

Before
------

Sign-off's electrical group failed on the top of run layout-32 (``signoff run signoff/home_agent.toml --only electrical``):

::

   fail slew/func/SS: 66 pins over; worst u_slice0/scan_en 1.107 ns (at most 0.317),
        u_slice7/test_mode 1.074 ns (at most 0.32)
   fail slew/func/FF: 38 pins over; worst u_slice7/test_mode 1.006 ns (at most 0.32),
        u_slice0/scan_en 1.002 ns (at most 0.3168)

``test_mode`` had no buffer at all, so the port's driver pulled one net past all eight slices. The ``scan_en`` tree grouped its pins 24 at a time in chain order and then in list order, which is local for the registers but not for the upper levels, and it put the eight slice pins and the clock gates into groups sorted by height, so single BUFx4 nets spanned up to 480 um of the column. It was also built at the scan stitch, on a first placement that the final global placement changes.

Fix
---

The placement stage now builds one tree for each control, on the final global placement and before repair:

- A trunk runs from a buffer at the port north up the column, with a BUFx8 beside each slice's pin that drives that pin and the next trunk buffer.
- Every other pin joins its nearest trunk buffer. Its pins are split by location into groups of at most 24 pins within 30 um, each group gets a BUFx4 at its centre, and the groups are grouped again with the span doubled at each level.
- A connection longer than 80 um gets repeaters on the straight line between its ends.
- The trees' buffers and nets are kept from repair, because repairs had resized buffers on the held nets to x2 and rebuilt some of their nets.

Both cells pass the cell list (no fractional drive, no buffer above x12). The test controls stay held in the flow, so the ECO's hold repair does not see the shift paths. Freeing them in the ECO had added 4,180 buffers and an ECO route that did not converge (run layout-33).

Slew at SS, placement estimates timed with the controls free and global-route estimates likewise, and sign-off's figure on the extracted final layout:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst ``scan_en`` pin (ps)
     - worst ``test_mode`` pin (ps)
     - slice pins (ps)
   * - layout-30
     - placement
     - 1,267.5
     - 1,528.6
     - up to 1,528.6
   * - flowc-01 (tree at the stitch)
     - placement
     - 391.5
     - 166.4
     - up to 147.8
   * - flowc-02 (tree at placement)
     - global route
     - 277.1
     - 105.0
     - up to 119.8
   * - flowc-03 (trees kept)
     - placement
     - 138.3
     - 73.0
     - up to 100.0
   * - flowc-03
     - global route
     - 183.5
     - 91.0
     - up to 106.7
   * - layout-32
     - sign-off, electrical
     - 1,107 (66 pins over)
     - 1,074
     -
   * - flowc-03
     - sign-off, electrical
     - no pin over
     - no pin over
     -

``scan_en`` has 385 buffers and ``test_mode`` 9 in run flowc-03. The slice has since lost its ``test_mode`` pin, which it never read. ``test_mode`` then reaches only the three pins of the reset bypass in the south strip, beside its port, and the placement stage builds the tree for ``scan_en`` alone. The ``scan_en`` trunk takes only the slice pins that are on the port's net. The top routed with no violation, and its final database has 38,122 cells.

What is still open
------------------

The electrical group of run flowc-03 still fails, on 11 pins that belong to neither control:

::

   fail slew/func/SS: 11 pins over; worst _24801_/A3 0.397 ns (at most 0.32),
        _24801_/A2 0.397 ns (at most 0.32)

They are the slices' ``rsp_hdr[1]`` outputs and the gates they drive in the column. The slice drives that pin from a buffer 109 um inside its west edge, and its port buffering treats a port driven by a buffer as already buffered. The same pins were over in run layout-32 (0.376 ns at ``u_slice7/rsp_hdr[1]``), behind the test controls. The fix belongs to the slice.

Setup of the extracted top in flowc-03 misses by 7.3 ps on three cluster recall outputs (``cl_rcl_slice[2]``, ``cl_rcl_addr[43]``, ``cl_rcl_entry[4]``), where run layout-34 met by 1.0 ps. Slack, clocks and the other sign-off groups were not run on flowc-03.
