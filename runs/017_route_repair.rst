=====================================
017: Repair on the Global Routes
=====================================

.. sectnum::
   :suffix: .

The route stage ran global routing, antenna repair and detailed routing
with no repair in between, so the nets were sized to placement estimates.
These runs used the netlist from before the frame header change, with the
pins of run 015 and the tree of run 016 (scratch chain B), and then the
full flow on the new netlist.

Cause and fix
=============

On chain B the routed layout missed setup by 1.019 ns on
u_bridge.spacecraft_id, whose global route to the builders ran round the
strip by the notch. A buf_1 left by placement repair drove the whole
detour:

.. code-block:: text

   1    0.377    2.351    4.180    7.430 ^ load_slew178645/X (sg13g2_buf_1)
   load_slew178646/A                       2.51    2.81   -0.30 (VIOLATED)

``flow/route.tcl`` now repairs slew, load and setup on the global routes,
then hold with the tree stage's margin of 0.1 ns, legalizes, applies the
supply connections and routes globally again. The stop on overflow follows
that second route. Hold repair was added because setup repair alone left
a -0.092 ns hold miss into a rate FIFO's B_ADDR at the slow corner.

On the new netlist the first global route had no crowded gcell, and the
second one, after repair, had one, at the south-west corner of FIFO pair b
(x 2,275 um, y 576 um), one track over the adjusted capacity with raw tracks
free. Fifty congestion rounds instead of the early end, and an incremental
route of the repaired nets (4 crowded gcells), did not clear it. On chain B
such a gcell had routed without a violation. The Metal3 adjustment was
therefore lowered from 0.30 to 0.25 (``flow/settings.tcl``), which left no
crowded gcell, and detailed routing took the same time as before.

Results
=======

The route stage figures are listed below. WNS and hold are the flow's
figures on global-route estimates after detailed routing. The SRAM read
stage reads about 0.15 ns short by the flow's aim and passes at sign-off.

================================  =========  =========  ==========  ==========
Run                               WNS (ns)   Hold (ns)  Crowded     Router
                                                        gcells      violations
================================  =========  =========  ==========  ==========
B, no repair                      -1.019     +0.034     1           0
B, setup repair                   -0.162     -0.092     1           0
B, setup and hold repair          -0.466     +0.062     1           0
New netlist, Metal3 0.30          stopped    stopped    1           not run
New netlist, Metal3 0.25          -0.144     +0.091     0           0
================================  =========  =========  ==========  ==========

Once extracted in the final stage, chain B with setup and hold repair read
-0.146 ns (the SRAM read stage alone) and +0.068 ns of hold, so the -0.466
at global route was the estimate. Sign-off timing on that final layout
passed setup in every mode and corner and missed hold in scan_shift by
0.003 ns (run 019).

Unchecked
=========

The lower Metal3 adjustment was tried on this one placement. The crowded
gcells of chain B and of the new netlist lay in different places, so a
later placement may crowd another corner.
