=====================================
015: Bus Pins Clear of the Notch Edge
=====================================

.. sectnum::
   :suffix: .

The AXI4-Lite pins, cfg_irq and rst_cfg_n stand on the notch's west edge.
Their Metal3 shapes ended exactly on the die edge (x = 1,500 um), and the
detailed router takes the notch as an obstruction, so every one of the 116
pins shorted to it. These runs are scratch routes of the tree stage on the
earlier netlist, with the route stage's stop on overflow taken out of a copy
of the script, since one gcell was over by one track.

Cause and fix
=============

The first fix ended each pin one manufacturing grid (0.005 um) inside the
edge. The shorts became spacing violations, because the gap to the
obstruction is then far below the Metal3 spacing of 0.21 um:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:s_axil_awaddr[0] obstruction:
   	bbox = (1499.9950, 1012.1000) - (1500.0000, 1012.3000) on Layer Metal3
   [WARNING DRT-9950] 116 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: cfg_irq). No wire mends them.

``flow/pins.tcl`` now ends each notch pin one minimum spacing of its layer
inside the edge, with the spacing read from the technology. The pins on the
outer west and east edges still end on the die edge, where the router sees
no obstruction. The same layout with the notch pins moved by that spacing
routed without a violation.

Results
=======

The detailed routes are listed below.

=========================================  ===================  ==========
Pin end                                    Router violations    Kind
=========================================  ===================  ==========
On the notch edge (run T of the records)   116                  Short
One grid step inside                       116                  Spacing
One Metal3 spacing (0.21 um) inside        0                    none
=========================================  ===================  ==========

Unchecked
=========

The notch pins now end 0.21 um short of the block's edge, so a wire of the
chip must reach 0.21 um into the block outline to meet them. That was not
tried at the chip level. The routes above used the netlist from before the
frame header change, and the full flow on the new netlist is in run 018.
