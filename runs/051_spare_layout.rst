==============================================
051: Spare Cells and the Layout of Release 1.4
==============================================

.. sectnum::
   :suffix: .

Release 1.4 builds every layer again from the RTL of 1.4 (run 050) with
spare cells in the base layers, on the outline, macros, pins and grid of
release 1.3. These runs were made at eight threads in one build folder,
with the flow of commit e9bcc0e for the last.

Spare plan
==========

scripts/spare_sites.py plans the cluster sites from the rows: a staggered
grid of 200 um at the phase of four by four that needs fewest sites, grid
points moved to the nearest row position, then sites added where row
positions are still out of reach, and sites that others cover dropped. The
first plan of the placement stage, a plain grid with sites added at the
farthest sampled position, needed 91 clusters. The staggered plan needs 65,
and 66 with the lane select kept clear. The 55 to 60 clusters of the first
estimate assumed an open L. The bank pin channels, the FIFO pairs and the
notch leave strips of rows that need clusters of their own.

Iterations
==========

Four layouts were built. Each row gives what was changed and what the
layout showed.

====  ========================================  ============  ==========================================
Run   Change                                    Utilization   Finding
====  ========================================  ============  ==========================================
a     65 clusters of 23 cells, flop and gate    62.15%        Sign-off: structure fails on 130 undriven
      clock pins left open                                    clock pins, constrained on 65 registers
                                                              clocked in no mode
b     Clock gate's clock tied low, flop's       -             Tree stage stops: the nearest ungated
      clock on the nearest ungated clk_mem                    leaf of a cluster was up to 1,447 um away,
      leaf                                                    and one was a held pad net
c     Flop on the nearest clk_mem leaf, gated   62.62%        Over the half point of the rule; one
      or not; 24 cells a cluster (diodes tied)                crowded global-route cell in the lane
                                                              select, another at a pin channel mouth
d     Second copies of the plain gates          62.07%        Every check below passes
      dropped; no cluster in the lane select
====  ========================================  ============  ==========================================

The lane select and the last 100 um of the east pair's pin channel before
it hold no cluster, because a cluster at the channel's east end stood next
to the crowded cell of run c, where the read data of all banks turn north.
Global routing of run d still leaves one cell a track over, at the mouth of
a west pin channel, and run c showed that which cell it is follows small
changes of the placement. The route stage now lets up to two such cells
through to the detailed router, whose check then found no violation.

Figures
=======

The figures of the final layout of run d are listed below.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Clusters, cells                             66, 1,188 (18 a cluster)
Spare area, share of placed cells           14,610 um2, 1.82% of 65,340 cells (0.49%
                                            of their area), fill excluded
Farthest row position from a cluster        193.8 um (width plus height, rows sampled
                                            every 5 um)
Tie nets, spare inputs                      330, 1,716, at most 8 on one tie
Spare inputs on a Via1 of their own         1,716 of 1,716
Spare cells moved since placement           none (placement DEF against final DEF)
Spare flops' clock joins                    66 on clk_mem leaves, median 9.5 um from
                                            the nearest sink, farthest 253 um
Utilization after the tree and repair       62.07% (1,369,977 of 2,207,194 um2)
Global route                                1 crowded cell, let through
Router and antenna violations               0, 0
Plain table slack at the final stage        setup +0.81 ns, hold +0.088 ns
Hold buffers (tree, route, ECO stages)      2,118, 7, 4 and 560 delay cells
==========================================  ==========================================

The spare report (make spare-report) fails on a copy of the final DEF with
spare_00_nand2_0 moved by one site and not fixed, naming the cell.

Offer path
==========

The placement of the RTL of 1.4 without spare cells gave the paths from the
ready flags into the builders +2.383 ns of setup at the slow corner, and
into the readers +3.480 ns, with placement estimates (make offer-path
OFFER_STAGE=place). That is above the 0.5 ns that the plan asks at
placement, so neither the RTL nor the placement was changed for it. The
figures of the final layout are in the sign-off record (run 053).

Not done
========

The mix has one of each plain gate, not the two of the first plan. A
change that needs two of one kind takes the second from the next cluster.
