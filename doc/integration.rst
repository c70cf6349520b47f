==============================
Ogallala-PBM Integration Notes
==============================

.. sectnum::
   :suffix: .

Ogallala-PBM is placed in the downlink ASIC as one hard block, once per chip,
with the housekeeping processor in its notch. It is handed over as an
abstract, a timing model and the views below, and it needs from the chip top
its clocks, three resets, its supply straps and a modulator that keeps to the
contract of the Ogallala-PBM Interface Specification. Items marked "not built
yet" are planned but do not exist at this revision.

Outline
=======

The block is an L with a 3:2 bounding box and its northeast quarter cut out.
The first floorplan has a 3,000 x 2,000 um box with the notch at x above
1,500 um and y above 1,000 um, in block coordinates with the origin at the
southwest corner, 4.5 mm2 in all. This is the outline of the hand-off and of
the LEF abstract. The 62% utilization target calls for a 2,840 x 1,893 um box,
which the bank array does not fit (Ogallala-PBM Block Specification, section
Utilization), so the outline stays at 4.5 mm2 until the array is replanned.
It is never larger than 7 mm2.

The notch holds no cell, wire, supply strap or fill of the block, so the
housekeeping processor and its wiring may use every layer there.

Pins
====

The port groups sit on the edges given in the Ogallala-PBM Block
Specification, section Floorplan. The memory-controller ports and clk_mem,
clk_cfg and rst_mem_n are on the west edge, the bus ports on the inner edges
of the notch, and the modulator ports with clk_hr, clk_lr and rst_mod_n on
the east edge south of the notch. Pins on the west and east edges and on the
notch's west edge are on Metal3, and pins on the notch's south edge are on
Metal2. The bus pins on the notch's west edge end 0.21 um (one Metal3
spacing) inside the notch edge, because the router takes the notch as an
obstruction, so the chip's wires must reach that far into the block
outline. The exact pin shapes are in the LEF abstract.

Supply
======

The block's supply pins are its vertical TopMetal1 straps, on the nets VDD
and VSS. The block uses no TopMetal2, which belongs to chip power. The chip
feeds the block through horizontal TopMetal2 straps that cross the TopMetal1
straps, with vias at each crossing.

The IR analysis of the block assumes the chip straps below. The crossings of
these straps with the block's TopMetal1 straps are the power sources of that
analysis. A chip grid with a wider pitch or narrower straps must be checked
again against the block.

======================  ============================================================
Item                    Assumption
======================  ============================================================
Layer and direction     TopMetal2, horizontal, over the whole block except the notch
Width                   10 um
Pitch                   100 um per net, VDD and VSS alternating
Centre lines            VDD at y = 100k + 25 um, VSS at y = 100k + 75 um
======================  ============================================================

Adjacent straps are then 40 um apart. Because the straps are wider than 5 um
and run side by side for more than 50 um, the PDK's TopMetal2 rule TM2.bR
requires at least 5 um between them, which the 40 um spacing meets.

The limit on static IR drop is 3% of the supply on each rail, shared between
the two levels because their drops add. The split is listed below.

=====================================================  ==========
Part                                                   Share
=====================================================  ==========
Chip, from its supply to the TopMetal2 crossings       1%
Block, from the crossings to every cell and SRAM pin   2%
Total                                                  3%
=====================================================  ==========

Clocks
======

Each clock enters at its own port, and the block balances its trees from the
port. The clocks, their entry edges and the latencies to expect are listed
below.

=========  =====  =======  ==================================================================
Clock      Edge   Period   Latency to expect
=========  =====  =======  ==================================================================
clk_mem    West   8 ns     At most 3.0 ns from the port to every sink
clk_cfg    West   16 ns    At most 3.0 ns, and within 0.3 ns of clk_mem at the bridge
clk_hr     East   10 ns    At most 3.0 ns from the port to every carrier sink, through the mux
clk_lr     East   40 ns    As clk_hr
clk_scan   West   50 ns    Scan shift only, the same 3.0 ns limit through the test clock muxes
=========  =====  =======  ==================================================================

The measured insertion delays come with the clock trees and the Liberty
timing model (not built yet). The chip must deliver clk_cfg as clk_mem divided
by two, with its rising edges aligned to those of clk_mem at the block's
ports. The AXI4-Lite ports are timed against clk_cfg at the block boundary,
and any offset between the two clock ports comes off the margin of the
clk_mem-to-clk_cfg paths, which the chip's timing run sees through the timing
model. clk_hr and clk_lr are asynchronous to clk_mem and to each other. Both
must run whenever either carrier may switch rate.

Resets
======

rst_mem_n, rst_cfg_n and rst_mod_n are asynchronous and active low. Each must
be held low for at least 1.0 us, and they may be asserted and released in any
order. The effect of each reset and what is seen at the ports afterwards are
given in the Ogallala-PBM Interface Specification, section Resets. Three
points matter at the chip level:

* The memory controller need not be reset with rst_mem_n. The block discards
  the answers that were owed at the reset.
* rst_mem_n returns RATE_SELECT to high rate on both carriers, so a carrier
  that ran at low rate switches to high rate until software selects the low
  rate again.
* The descriptor SRAM is not cleared by any reset.

After power-up, software brings the block up in the order listed below.

=====  ===================================================================
Step   Action
=====  ===================================================================
1      Hold all three resets low for at least 1.0 us, then release them
2      Wait until STATUS.drain_active reads 0
3      Write DESC_CONTROL of every descriptor, with enable 0 where unused
4      Write SPACECRAFT_ID, RATE_SELECT and the VC_CONFIG of every VC used
5      Write the descriptors to be played, address first
6      Set CONTROL.playback_enable
=====  ===================================================================

Modulator
=========

Each carrier's ports follow clk_hr while its rate output is 1 and clk_lr
while it is 0. The modulator must sample on the clock that the rate output
names, take a word only when the strobe changes, and change its sampling clock
within the time that the Ogallala-PBM Interface Specification, section Live
rate switch, gives. The output delays that the block meets are those of that
document's Ports section.

Test
====

test_mode and scan_en must be held at 0 in operation. In scan shift, clk_scan
drives every tree through the test clock muxes, and the block has 16 chains
on scan_in and scan_out.

Views
=====

The views handed over are listed below.

===================  =============================================================  ==============
View                 Content                                                        Made by
===================  =============================================================  ==============
GDS                  Layout of the block, merged with the SRAM macros               make final
LEF abstract         Outline, notch, pins, TopMetal1 supply straps, obstructions    make views
Liberty model        Port timing of the block, slow and fast corners, per mode      make views
Netlist              Final Verilog netlist, with the SRAM macros as instances       make final
SPEF                 Extracted parasitics of the routed block, one nominal corner   make final
SDC                  Constraints of high_rate, low_rate and scan_shift              constraints/
===================  =============================================================  ==============

Each Liberty model is written in a session of its own with one corner
loaded, so the fast model holds the fast corner's clock to output, and from
constraints without set_driving_cell, so no port driver is counted into the
arcs. The models carry the mode constraints' 5% derates, so the chip's timer
must not derate them again. The model writer leaves out exceptions given with
-through or -to, so a model can be tighter than the block. The block is not
signed off, and the views come from the layout that its README names.
