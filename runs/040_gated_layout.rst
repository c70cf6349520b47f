=====================================================
040: Gated Layout on the 2,805 x 1,870 um Outline
=====================================================

.. sectnum::
   :suffix: .

The gated netlist of commit 760b994 was taken from synthesis to the final
stage on the 2,805 x 1,870 um outline that 62% utilization calls for
(commit 3c30830), at 8 threads. The figures below are those of the fourth
attempt, whose layout is the one of sign-off run 041 and of the hand-off
views of run 042. The layout was built a second time from the committed
scripts before run 041, and its final DEF was byte for byte that of the
first build.

Attempts
========

Each attempt is listed below with what changed and how its route stage
ended. A crowded cell is a global-route cell over its capacity after the
route stage's repair, which stops the stage before detailed routing.

=======  ==========================================================  ==========================================
Attempt  Change                                                      Result
=======  ==========================================================  ==========================================
1        New outline, lane mouth 60 x 110 um, SRAM leads at most     Routed, 0 router violations; clock report
         0.40 ns ahead of the latest register                        fails: clk_scan skew 0.631 ns
2        SRAM leads at most 0.30 ns ahead                            1 crowded cell, Metal2, at x 1,800 to
                                                                     1,829, y 446 to 475 um
3        Mouth 90 um wide (a Metal2 adjustment of 0.28 was run       1 crowded cell at x 1,778 to 1,786, y 389
         beside it from the same placement and left 3)               to 396 um
4        Mouth 90 um wide from y = 370 to 540 um                     0 crowded cells before and after repair,
                                                                     0 router violations, clocks pass
=======  ==========================================================  ==========================================

In attempt 1 the earliest sinks of every domain were the bank SRAM clock
pins, which the tree stage puts ahead of the latest register by its skew
budget, and the gated groups spread the routed registers 0.27 ns above the
taps' mean at the slow corner, against 0.21 ns in release 1.1:

.. code-block:: text

   scan_shift  slow   clk_scan   12731   2.169   2.800   0.631  ogallala_pbm_slow.spef
   MISS scan_shift slow clk_scan: skew 0.631 ns

The budget was cut to 0.30 ns, since sign-off setup slack on that layout was
+0.905 ns, so the SRAM read paths could give up 0.1 ns of lead. Every
crowded cell of attempts 2 and 3 lay at the lane select's west edge beside
the east bank pair's north-east corner, where the read data of the southern
pairs turn north, the place that the mouth keeps free in global placement
(run 027 met the same band).

Densities
=========

The densities from the project's floorplan check are listed below, at
placement and on the final layout.

=============  ==========  ==================
Region         Placement   Final (after tree)
=============  ==========  ==================
Upper west     70.0%       75.1%
Lane select    52.9%       57.0%
Inner corner   57.5%       64.2%
Lower east     67.0%       74.5%
Bank array     38.7%       45.9%
=============  ==========  ==================

Utilization on the final layout is 1.361 mm2 of cells over 2.207 mm2 of core
less macros, 61.65%, within half a point of 62%.

Stages
======

The stage figures are listed below, from the flow's own reports. WNS and
hold are the flow's sign-off-aimed figures, in which the SRAM read stage
reads about 1 ns short.

===========  ============  =========  =========  ==========
Stage        Run time (s)  WNS (ns)   Hold (ns)  Router
                                                 violations
===========  ============  =========  =========  ==========
Placement    76            -0.037     -0.715     -
Tree         350           -0.315     +0.095     -
Route        44            -0.309     +0.083     0
ECO          21            -          -          0
Final        30            -0.270     +0.061     -
===========  ============  =========  =========  ==========

The ECO stage added 62 delay cells for hold in scan_shift in three rounds
(44, then 18, then 0 register inputs under its 0.040 ns margin), against 29
for release 1.1, since the gated groups add clock paths that the shift
paths between them do not share.

Clock trees
===========

The tree stage copied 118 gates whose registers spanned more than 400 um,
so the layout holds 324 clk_mem gates and the four of the glitch-free
muxes. The gates of each region hang on two to eight branch buffers beside
its tap. The clock report on the final layout, at sign-off's RC corners,
passes:

.. code-block:: text

   high_rate   slow   clk_mem    11833   2.095   2.557   0.461  ogallala_pbm_slow.spef
   high_rate   slow   clk_hr       640   1.477   1.858   0.381  ogallala_pbm_slow.spef
   low_rate    slow   clk_lr       641   1.457   1.877   0.421  ogallala_pbm_slow.spef
   scan_shift  slow   clk_scan   12731   2.249   2.710   0.461  ogallala_pbm_slow.spef
   CLOCKS PASS

clk_cfg arrives within 0.055 ns of clk_mem at the bridge (slow). The carrier
trees keep one set of buffers behind each mux, with 0.105 to 0.117 ns of
skew and 1.827 to 1.877 ns of insertion at the slow corner in both rates.
The route check passed (0 router violations, 0 antennas, every net routed,
grid connected).

Checks of the final netlist
===========================

The project's checks on the final netlist passed. The scan shift simulation
(``make scan-shift-final``) shifted through all 16 chains with the gates in
(4,010 bits each), the reset X-check left no control output unknown after
reset (16 outputs, 83,899 samples, four reset phases), and the equivalence
proof of the final netlist against the gated RTL, with the gate copies
merged back, ended EQUIVALENT in 52 s. The six live rate switch runs ended
as listed below, with no timing check outside the synchronizers, where
release 1.1 had eight report-only events:

.. code-block:: text

   Run         Result  CADUs  Data  Narrowest (ns)  Longest low (ns)  Delay (ns)  Checks (sync/other)  Time (s)
   slow_seed1  PASS    178    122   4.898           120.0             0.495       1864 (1828/0)        278
   slow_seed2  PASS    184    127   4.899           120.9             0.495       1294 (1257/0)        268
   slow_seed3  PASS    164    108   4.899           120.4             0.495       863 (822/0)          326
   fast_seed1  PASS    174    118   4.959           118.8             0.201       75 (72/0)            302
   fast_seed2  PASS    188    131   4.960           119.7             0.201       392 (389/0)          323
   fast_seed3  PASS    176    120   4.960           120.3             0.201       352 (349/0)          288
   switch_sim: PASS, 6 runs

Not run here
============

Sign-off, the gating checks and power are in run 041, and the views in run
042.
