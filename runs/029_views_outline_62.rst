================================================
029: Hand-off Views of the 62% Outline Read Back
================================================

.. sectnum::
   :suffix: .

``make views`` and ``make views-readback`` ran on the final layout of run
027 (commit 6baf990, the layout of sign-off run 028), at 4 threads, while
sign-off ran beside them. The views took 2.5 minutes and the read-back
3 minutes. The abstract and the constraints read back clean. The models
match the routed block in every port arc, and differ in clock insertion,
which is listed in ``signoff/pending`` as ``model_insertion``.

Abstract
========

The LEF abstract was read into a fresh session with the kit's technology
LEF alone:

.. code-block:: text

   PASS outline: L of 2840.000 x 1893.000 um less the notch (1420.0, 946.5, 2840.0, 1893.0)
   PASS notch: no shape inside (1420.0, 946.5, 2840.0, 1893.0) on any of Metal1, Metal2,
        Metal3, Metal4, Metal5, OVERLAP, TopMetal1
   PASS topmetal2: no shape on TopVia2 or TopMetal2
   PASS obstructions: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 obstructed over the whole L
   PASS pins: 352 signal pins on their edges (ingest 123, mem_clock 4, test 34, bus 116,
        modulator 72, mod_clock 3), shapes as in the DEF

The first read-back failed the three west clock pins, because the check
still took the clock entry at the notch's height, as on the first outline.
The check now holds the west clock group (with clk_scan) to y = 1,500 um, the
block specification's figure.

Constraints
===========

Each hand-off SDC was loaded alone with the final netlist, the slow SPEF and
the slow Liberty files, and opened no other file. It times the same as the
source constraints, as listed below (worst slack in ns at the slow corner).

===========  =========  ========  ==========  ========  ==========  =======
Mode         Endpoints  Unloaded  Setup       Source    Hold        Source
             without              delivered             delivered
             clock
===========  =========  ========  ==========  ========  ==========  =======
high_rate    0          4         0.7239      0.7239    0.3335      0.3335
low_rate     0          4         0.7239      0.7239    0.3184      0.3184
scan_shift   0          4         5.2536      5.2536    0.1738      0.1738
===========  =========  ========  ==========  ========  ==========  =======

The four unloaded endpoints are s_axil_awaddr[1:0] and s_axil_araddr[1:0],
which the bus does not read.

Models
======

One input, one output and each clock of every model were timed against the
routed block at the same corner. Setup and hold of the inputs match within
0.1 ps, and clock to output within 1.5 ps of the routed figures without
derates (the models' delay arcs carry none). The insertion delays differ
as listed below (model less routed, in ps).

===========  ======  ========  =============  =============
Mode         Corner  Clock     Minimum        Maximum
===========  ======  ========  =============  =============
high_rate    slow    clk_hr    +95            0
high_rate    fast    clk_hr    +44            0
low_rate     slow    clk_lr    +68            0
low_rate     fast    clk_lr    +35            0
scan_shift   slow    clk_scan  +539           +47
scan_shift   fast    clk_scan  +245           +35
any          any     clk_mem   0              0
===========  ======  ========  =============  =============

The routed minimum of clk_scan is an SRAM clock pin (bank 3), which the
bank clocks reach early by design, and that of clk_hr and clk_lr is a
mux-branch flop or a lockup latch, which lead the carriers by 0.35 ns. The
model puts the minimum later, so a chip hold check that relies on the
block's earliest clock arrival must take it from the netlist and SPEF. The
integration notes say so.

Not checked
===========

Only one input and one output port per mode were timed against the models,
and the clk_cfg ports not at all. Whether a chip router reaches the pins
inside the abstract's obstructions was not tried.
