===========================================
027: Replanned Floorplan on the 62% Outline
===========================================

.. sectnum::
   :suffix: .

The block was taken from synthesis to the final stage on the 2,840 x
1,893 um L of the block specification (section Floorplan), with three bank
pairs in the west column and one in the east (review item F3). The netlist
is that of RTL freeze (1fbb2d6). Every stage ran at 8 threads. The figures
below are those of the last of four route attempts, whose layout is the one
of the full sign-off run 028.

Route attempts
==============

The first three attempts stopped before detailed routing, each on one
crowded global-route cell, always in the band just above the east pair's top
edge (y 468 to 482 um) where the read data of the two southern pairs turn
north beside the lane select:

.. code-block:: text

   comment: capacity:18 usage:19 congestion:1
   bbox = (1728.0000, 468.0000) - (1735.2000, 475.2000) on Layer -

=======  =====================================================  ====================================
Attempt  Change                                                 Route stage result
=======  =====================================================  ====================================
1        Replanned floorplan, column gap 120 um                 0 crowded before repair, 1 after
                                                                (x 1,757 um, 23 of 22 tracks)
2        Gap 130 um, a soft blockage over the corner's mouth,   stopped on 1 marker at the corner
         regions evened out (inner corner smaller)              cell, which the bank cut to 18
                                                                vertical tracks (not known whether
                                                                stale, see below)
3        East pair's edge moved to 1,727.68 um, just short of   stopped on 1 marker
         a 7.2 um route cell edge
4        Markers of an earlier route cleared before each route  0 crowded after repair, router 0
                                                                violations
=======  =====================================================  ====================================

Attempt 3 in fact routed clean after repair. The router copies the markers
of an earlier global route into the report of a route that stores none
(warning GRT-1279), and the stage counted the stale marker of the route
before repair. The stage now clears the markers before each global route.
Re-routing the saved global-route database of attempt 3 with Metal2 at
0.25, Metal4 at 0.10 or 100 iterations each left the band one track over
somewhere else, so the band is the tightest place of the floorplan and was
left as it is.

Densities
=========

The densities from the project's floorplan check are listed below, at
placement and on the final layout.

=============  ==============  ==================
Region         Placement       Final (after tree)
=============  ==============  ==================
Upper west     71.3%           74.3%
Lane select    59.5%           62.0%
Inner corner   58.6%           64.3%
Lower east     71.6%           75.8%
Bank array     38.5%           44.9%
=============  ==============  ==================

Utilization on the final layout is 1.434 mm2 of cells over 2.303 mm2 of core
less macros, 62.27%, which reads 62% as the specification asks. The trial
global route of the placement left two cells in the same band one track over
(at x 1,728 and 1,814 um), in the lane select and its halo, and none in the
main regions.

Stages
======

The stage figures are listed below, from the flow's own reports. WNS and
hold are the flow's sign-off-aimed figures, in which the SRAM read stage
reads about 1 ns short. The plain table figures of the final stage are
+0.914 ns setup and +0.098 ns hold.

===========  ============  =========  =========  ==========  ==========
Stage        Run time (s)  WNS (ns)   Hold (ns)  Crowded     Router
                                                 gcells      violations
===========  ============  =========  =========  ==========  ==========
Placement    72            +0.393     -0.718     2 (trial)   -
Tree         264           -0.197     +0.100     -           -
Route        43            -0.209     +0.065     0           0
ECO          15            -          -          -           0
Final        29            -0.256     +0.060     -           -
===========  ============  =========  =========  ==========  ==========

The ECO stage added 29 delay cells for hold in scan_shift and left no
register input under its 0.040 ns margin. The antenna check found no
violation.

Clock trees
===========

The clk_mem trunk now runs to the FIFO taps in fewer stages, so the taps are
padded to 2.288 ns at the estimate instead of 2.524 ns in attempt 1. clk_scan
enters beside clk_mem and feeds the west test muxes through one tap buffer,
and the two carriers are matched to each other (1.942 ns) with the mux
branches 0.35 ns ahead of them. The clock report on the final layout, at
sign-off's RC corners, passes:

.. code-block:: text

   high_rate   slow   clk_mem    11833   1.989   2.496   0.507
   high_rate   slow   clk_hr       640   1.601   2.004   0.402
   low_rate    slow   clk_lr       641   1.646   1.981   0.335
   scan_shift  slow   clk_scan   12731   2.254   2.834   0.579
   CLOCKS PASS

The clk_scan skew of 0.579 ns leaves 21 ps on the 0.6 ns limit and is the
closest clock figure. The route check passed (0 router violations, 0
antennas, every net routed, grid connected).

Not run here
============

Sign-off itself is run 028. The layout picture and the hand-off views are
made from the same layout.
