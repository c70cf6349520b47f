=================================================
018: First Full Route on the Narrow Header Bus
=================================================

.. sectnum::
   :suffix: .

The netlist with the five-beat frame header (57,017 cells after synthesis)
was taken through every stage with ``make final``, after the changes of
runs 015 to 017. It is the first layout that the flow itself routes.

Congestion
==========

The trial global route of the placement, with the Metal3 adjustment of 0.30
that run 012e used, left one crowded gcell at the lane select's west edge
(x 1,699 um, y 367 um) and none in the strip between bank 7 and the notch,
where run 012e had 18. With the adjustment of 0.25 the trial route and both
global routes of the route stage left none.

Results
=======

The stage figures are listed below, from the flow's own reports. Timing at
the final stage uses the extracted parasitics. The clk_mem setup misses are
all on the SRAM read stage as the flow's sign-off aim reads it.

===========  ============  =========  =========  ==========  ==========
Stage        Run time (s)  WNS (ns)   Hold (ns)  Crowded     Router
                                                 gcells      violations
===========  ============  =========  =========  ==========  ==========
Placement    82            +0.392     -0.715     0           -
Tree         306           -0.155     +0.100     -           -
Route        52            -0.144     +0.091     0           0
Final        31            -0.122     +0.056     -           -
===========  ============  =========  =========  ==========  ==========

Antenna checks found no net or pin violation, check_wiring found no fault,
and every net with two or more pins has wiring. Sign-off timing on the
final layout (``--only slack,electrical,corners``) gave this:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 287 s
   FAIL  slack        60 of 63 items passed, 290 s
   fail hold/scan_shift/fast_1p32V_m40C: -0.0573 ns (at least 0),
   g_stream[3].u_rate_fifo.read_gray[2]$_DFFE_PN0P_/Q to
   g_stream[3].u_rate_fifo.u_read_pointer_to_mem.stage1[2]$_DFF_PN0_/D;
   17 of 26231 endpoints miss, by 0.5466 ns in all
   PASS  corners      15 of 15 items passed, 291 s
   figures: period_ns=8 setup_slack_ns=0.56904 hold_slack_ns=-0.0573

Setup passed in every mode and corner. Hold failed in scan_shift only, at
the fast (17 endpoints), typical (10) and slow (1) corners, always on the
read pointer's Gray bits of streams 2 and 3 into their clk_mem
synchronizer. Run 019 mends these.

Region density
==============

The floorplan check fails on this placement, because the lower east region
holds 0.443 mm2 of cells on 0.629 mm2 of rows, 70.4% against the planned
limit of 70%. The builders hold 0.323 mm2 of that, and their header shadow
registers are new. A trial moved the border between the lane select and the
lower east from x = 1,880 to 1,860 um. The lower east then read 68.3% and the
lane select 49.6%, but the route stage stopped on 2 crowded gcells inside
the narrower lane select (x 1,706 um y 281 um and x 1,786 um y 425 um), so
the border was left where the specification puts it.

Unchecked
=========

Utilization stays about 52% of the core, against 62%, as the open item of
the outline states. The full sign-off command was not run on this layout.
