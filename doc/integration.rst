==============================
Ogallala-PBM Integration Notes
==============================

.. sectnum::
   :suffix: .

Ogallala-PBM is placed in the downlink ASIC as one hard block, once per chip,
with the housekeeping processor in its notch. The memory-controller ports
are on its west edge, the modulator ports on its east edge south of the
notch, and the AXI4-Lite port of the processor on the notch's west edge. The
chip provides five clocks, three resets, the TopMetal2 supply straps over the
block, and a modulator that keeps to the contract of the Ogallala-PBM
Interface Specification. Coordinates are in um in the block's frame, with the
origin at the southwest corner of the bounding box.

Outline
=======

The block is an L with a 3:2 bounding box and its northeast quarter cut out.
Its figures are listed below, as the final layout of run 040 has them.

=====================  ==============================================================
Figure                 Value
=====================  ==============================================================
Bounding box           2,805 x 1,870 um
Notch                  x above 1,402.5 um and y above 935 um (1,402.5 x 935 um)
Vertices               (0, 0), (2,805, 0), (2,805, 935), (1,402.5, 935),
                       (1,402.5, 1,870), (0, 1,870)
Area                   2,805 x 1,870 - 1,402.5 x 935 um2 = 3.934 mm2
Core, west half        10.08 to 1,392.96 by 11.34 to 1,859.76 um
Core, lower arm        1,392.96 to 2,794.56 by 11.34 to 929.88 um
=====================  ==============================================================

The notch holds no cell, wire, supply strap or fill of the block on any
layer, so the housekeeping processor and its wiring may use all layers
there. The block has no TopMetal2 shape anywhere, and TopMetal2 over the
block is free for the chip.

The chip needs to keep no halo around the block. The cells of the block
stay inside the core, which is inset from the outline by about 10 um (9.54 um
along the notch's west edge and 5.12 um along its south edge), and only the
signal pins and their wires reach the outline. The LEF abstract obstructs
Metal1 to TopMetal1 over the L, so a chip router keeps the spacing of each
layer from the block by itself, and its OVERLAP rectangles give the L to the
placer. On Metal3 each signal pin is cleared of the obstruction by 0.60 um
(the layer's spacing to a shape as wide as the block), and the opening runs
out to the edge that the pin faces. In a test chip floorplan with a buffer
outside each pin, the router reached all 352 signal pins of the release 1.5
abstract along Metal3 with no violation (run 056). Access by a via from
Metal2 or Metal4 over a pin was not tried, and those layers stay obstructed
there.

Pins
====

Each signal pin is a Metal3 rectangle 0.72 um long and 0.20 um wide,
normal to its edge. West pins span x = 0 to 0.72 um and east pins x = 2,804.28
to 2,805.00 um. The notch pins span x = 1,401.57 to 1,402.29 um, so they end
0.21 um (one Metal3 spacing) inside the notch edge, because the router takes
the notch as an obstruction. Chip wires must therefore reach 0.21 um into the
outline to meet them.

The ingest, request and test groups share the west edge from 33 um under the
north edge (y = 1,837 um) down to the clock group, 172 pitches in all with
the gaps between the groups. On this outline that edge is too short for a
2 um pitch, so the floorplan gives them (1,837 - 1,516) / 172 = 1.866 um.
Pin centres lie on the 0.42 um Metal3 track grid, so both the nominal
1.866 um of the west groups and the 2 um of the east groups give gaps of
1.68 and 2.10 um, and the 2.5 um of the notch group gives 2.10 and 2.52 um.
No two signal pins are closer than 1.68 um centre to centre (1.48 um between
their shapes).

The pin groups are listed below with the y of their first and last pins,
as the final DEF of run 040 places them.
Bits are placed lowest index first, in the order of the ports column. West
groups run downward from the first pin, and the east and notch groups upward.

=============  ==========  ======  ======  ========  ========  ====  ===================================================
Group          Edge        Layer   Pitch   First y   Last y    Pins  Ports, from the first pin
=============  ==========  ======  ======  ========  ========  ====  ===================================================
Ingest         West        Metal3  1.866   1,837.08  1,702.68  73    s_axis_tdata, s_axis_tuser, s_axis_tlast,
                                                                     s_axis_tvalid, s_axis_tready
Request        West        Metal3  1.866   1,687.56  1,596.42  50    req_data, req_valid, req_ready
Test           West        Metal3  1.866   1,585.08  1,523.34  34    test_mode, scan_en, scan_in, scan_out
West clocks    West        Metal3  8       1,516.20  1,491.84  4     clk_scan, clk_cfg, clk_mem, rst_mem_n
Carrier a      East        Metal3  2       181.02    251.16    36    mod0_data, mod0_start, mod1_data, mod1_start,
                                                                     mod_a_strobe, mod_a_rate
East clocks    East        Metal3  8       461.16    477.12    3     clk_lr, rst_mod_n, clk_hr
Carrier b      East        Metal3  2       686.70    756.84    36    mod2_data, mod2_start, mod3_data, mod3_start,
                                                                     mod_b_strobe, mod_b_rate
AXI4-Lite      Notch west  Metal3  2.5     946.68    1,233.96  116   s_axil_awaddr, s_axil_awvalid, s_axil_awready,
                                                                     s_axil_wdata, s_axil_wstrb, s_axil_wvalid,
                                                                     s_axil_wready, s_axil_bresp, s_axil_bvalid,
                                                                     s_axil_bready, s_axil_araddr, s_axil_arvalid,
                                                                     s_axil_arready, s_axil_rdata, s_axil_rresp,
                                                                     s_axil_rvalid, s_axil_rready, cfg_irq, rst_cfg_n
=============  ==========  ======  ======  ========  ========  ====  ===================================================

The 352 signal pins are all the ports of the Ogallala-PBM Interface
Specification. No pin stands on the north edge, on the notch's south edge or
beside the west bank column (y below 1,480 um on the west edge). The exact
pin shapes are in the LEF abstract.

Supply
======

The block's supply pins are its vertical TopMetal1 straps on the nets VDD
and VSS, 4 um wide at a 100 um pitch for each net. The VSS straps are centred
at x = 35.08 + 100k um and the VDD straps at x = 85.08 + 100k um, so the two
nets alternate every 50 um. The final layout of run 040 has 28 VDD and 28
VSS straps, from x = 35.08 to 2,785.08 um. Those west of the notch (14 of each net, up to
x = 1,385.08 um) run the height of the west half, from y = 11.12 um to about
1,860 um, and the others run the height of the lower arm, to y = 933.36 um.
Metal5 straps, Metal1 rails and the SRAM grids lie below and are not pins.

The chip feeds the block through horizontal TopMetal2 straps that cross the
TopMetal1 straps, with TopVia2 vias at each crossing of the same net. The IR
analysis of the block assumes the chip straps below, and takes each crossing
of a chip strap with a block strap of the same net as an ideal source.

=============================  =====================================================
Item                           Assumption
=============================  =====================================================
Layer and direction            TopMetal2, horizontal, over the whole block except
                               the notch
Width                          10 um
Pitch                          100 um per net, VDD and VSS alternating
Centre lines                   VDD at y = 100k + 25 um, VSS at y = 100k + 75 um
Crossings on the outline       406 on VDD and 378 on VSS
=============================  =====================================================

Adjacent chip straps are then 40 um apart. The PDK's rule TM2.bR requires
5 um between TopMetal2 lines where one of them is wider than 5 um and they
run side by side for more than 50 um. The chip must keep that rule over the
block, for its straps, rings and any other TopMetal2 line there. A chip grid
with a wider pitch or narrower straps must be checked again against the block.

The limit on static IR drop is 3% of the supply on each rail. The drops of
the chip and the block add, so the limit is shared between them as listed
below.

=====================================================  ======  ==========================================
Part                                                   Share   Measured
=====================================================  ======  ==========================================
Chip, from its supply to the TopMetal2 crossings       1%
Block, from the crossings to the cell and SRAM pins    2%      0.10% on VDD, 0.08% on VSS (run 056)
Total                                                  3%
Left for the chip, 3% less the block's measured drop           2.90% on VDD, 2.92% on VSS (run 056)
=====================================================  ======  ==========================================

The block's figure is sign-off's static analysis from the 406 (VDD) and 378
(VSS) crossings above, on the final layout of run 056 (commit 761df4d), with
the worst drops 1.17 mV on VDD and 1.00 mV on VSS. The chip may use what is
left only while its straps keep to the assumption.

The block draws 74.22 mW at the typical corner (typ_1p20V_25C) in the
high_rate workload of the testbench, with clk_mem at 125 MHz (sign-off run
056). Release 1.1 drew 113.9 mW in the same workload (run 036). The parts
are listed below.

==========================  ==========
Part                        Power (mW)
==========================  ==========
Clock tree cells            23.47
Sequential cells            34.52
Combinational cells         5.09
SRAM macros                 11.14
Total                       74.22
==========================  ==========

The leakage is 0.023 mW of the total. The activity comes from a simulation
without cell delays, so glitch power is left out.

Clocks
======

Each clock enters at its own port, and the block balances its trees from the
port. The clocks are listed below.

=========  =====  ===========  ====================  ====================================================
Clock      Edge   Period (ns)  Modes timed           Relation
=========  =====  ===========  ====================  ====================================================
clk_mem    West   8            high_rate, low_rate   Main clock
clk_cfg    West   16           high_rate, low_rate   clk_mem divided by 2, rising edges aligned at the
                                                     ports, timed both ways against clk_mem
clk_hr     East   10           high_rate, low_rate   Modulator high-rate word clock, asynchronous
clk_lr     East   40           high_rate, low_rate   Modulator low-rate word clock, asynchronous
clk_scan   West   50           scan_shift            Test clock, shift only
=========  =====  ===========  ====================  ====================================================

Insertion delay from each port to its sinks is at most 3.0 ns, measured
through the glitch-free muxes for clk_hr and clk_lr, and skew within each
domain is at most 0.6 ns in every mode. The insertion delays of the release
1.5 layout are listed below, in ns, as its clock report gives them at each
corner from the extracted parasitics of that corner.

===========  =========  ==========  ==========  ==========  ==========
Mode         Clock      Slow min    Slow max    Fast min    Fast max
===========  =========  ==========  ==========  ==========  ==========
high_rate    clk_mem    2.111       2.513       0.904       1.128
high_rate    clk_cfg    2.346       2.359       0.998       1.006
high_rate    clk_hr     1.421       1.873       0.603       0.773
high_rate    clk_lr     1.497       1.570       0.652       0.686
low_rate     clk_mem    2.111       2.513       0.904       1.128
low_rate     clk_cfg    2.346       2.359       0.998       1.006
low_rate     clk_hr     1.421       1.529       0.603       0.651
low_rate     clk_lr     1.497       1.880       0.652       0.774
scan_shift   clk_scan   2.264       2.777       0.968       1.239
===========  =========  ==========  ==========  ==========  ==========

The figures are those of the clock report of run 056 on the final layout of
commit 761df4d, at sign-off's slow and fast RC corners with the 5% late
derate. In each functional mode the clock that no carrier follows reaches
only the mux's own flops. The clk_cfg sinks at the bridge arrive within
0.070 ns (slow) and 0.029 ns (fast) of the clk_mem sinks there.

The modulator clocks, measured through the glitch-free muxes from the block
port to the carrier sinks, are listed below in ns.

===========  =======  =======  ==========  ==========  ==========  ==========
Mode         Carrier  Clock    Slow min    Slow max    Slow skew   Fast max
===========  =======  =======  ==========  ==========  ==========  ==========
high_rate    a        clk_hr   1.758       1.873       0.116       0.773
high_rate    b        clk_hr   1.707       1.815       0.108       0.738
low_rate     a        clk_lr   1.764       1.880       0.116       0.774
low_rate     b        clk_lr   1.710       1.818       0.108       0.738
===========  =======  =======  ==========  ==========  ==========  ==========

At the fast corner the carrier skews are 0.055 ns (a) and 0.043 ns (b) in
both modes.

The chip must deliver clk_cfg as clk_mem divided by two, with its rising
edges aligned to those of clk_mem at the block's ports. Inside the block,
clk_cfg is balanced against clk_mem at the bridge within 0.3 ns, where the
clk_mem-to-clk_cfg paths end. The block's constraints generate clk_cfg from
the clk_mem port with no offset, so its sign-off covers no offset between the
two ports. The timing models hold no path between the two clocks either, so
a chip timing run cannot see such an offset. Any offset that the chip's clock
tree leaves between the two ports must be checked against the slack of the
clk_mem-to-clk_cfg paths in the timing of the block.

clk_hr and clk_lr are asynchronous to clk_mem and to each other. Both must
run whenever either carrier may switch rate and while any reset is asserted.
Otherwise a clock that no carrier runs on may stop.

The block gates the clocks of 207 groups of clk_mem registers (6,657 flops)
that hold their value in most cycles. Each gate is the kit's integrated
clock gate sg13g2_slgcp_1 inside the clk_mem tree, and the layout of release
1.5 holds 329 of them, because the tree stage copies a gate whose registers
spread over more than 400 um (run 056). The gating changes nothing
at the ports. The port list, the clocks, the constraints and the port
budgets are those of release 1.1, and no enable reaches the chip. The test
enable of every gate is scan_en (test_mode or scan_en in release 1.2), so
every gate passes every clk_mem edge while scan_en is high. Every enable of a
group with a reset also holds its gate open while the unit's synchronized
reset is asserted. The descriptor SRAM's input registers have no reset, and
their gate opens for an access only. The clk_cfg registers,
the carrier registers and every synchronizer stage are not gated. The gates'
clock pins are not among the sinks of the insertion and skew figures above,
because sign-off times each enable against its gate by a clock gating check
in every mode.

Port timing
===========

The external delays that the block is timed against are listed below, in ns.
They count from the mean clock arrival at the block's registers, not from the
clock port, so the insertion delay is not part of them. The minimum input
and output delays are 0.0 ns.

==================  ========  =====  ======  ===========================================================
Group               Clock     Input  Output  Ports and modes
==================  ========  =====  ======  ===========================================================
Ingest inputs       clk_mem   4.0            s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid,
                                             req_ready
Ingest outputs      clk_mem          3.6     s_axis_tready, req_data, req_valid
AXI4-Lite           clk_cfg   6.4    6.4     s_axil_* and cfg_irq
Modulator           clk_hr           4.5     mod* in high_rate
Modulator           clk_lr           18.0    mod* in low_rate
Scan in operation   clk_mem   4.0    3.6     scan_in and scan_out in high_rate and low_rate
Scan shift          clk_scan  20.0   20.0    Inputs s_axis_*, req_*, s_axil_* and scan_in, and all
                                             outputs, in scan_shift
==================  ========  =====  ======  ===========================================================

The resets are asynchronous and have no budget. The wire from each reset port
to the first stages of its synchronizers is bounded to 8.0 ns with no hold
check. test_mode and scan_en are held constant by case analysis in each
mode.

The block was signed off with its inputs driven by sg13g2_buf_2, its clock
ports by sg13g2_buf_8, and 20 fF on each output. The timing models are tables
of port transition and load, so they take the drivers and loads of the chip
instead.

Timing exceptions
=================

The exceptions in the constraints of the three modes are listed below, each
with the reason written above it there. The clock crossings are bounded by
set_max_delay, and the constraints hold no clock group, multicycle path or
disabled timing arc.

===  ============================================  ===========  ==========================================================
No.  Exception                                     Modes        Reason
===  ============================================  ===========  ==========================================================
1    set_case_analysis 0 on test_mode and scan_en  high_rate,   In operation test_mode and scan_en are low, so every tree
                                                   low_rate     root takes its functional clock and every scan flop takes D.
2    set_case_analysis 0 on u_clock_mux_a.u_or/B   high_rate    Both glitch-free muxes run on clk_hr between rate
     and u_clock_mux_b.u_or/B                                   switches, so the gated clk_lr that each one joins in is
                                                                low. Holding that OR input, rather than the enables,
                                                                keeps the enables and their synchronizers timed. A live
                                                                switch is covered by the netlist simulation, not by this
                                                                mode.
3    set_case_analysis 0 on u_clock_mux_a.u_or/A   low_rate     Both glitch-free muxes run on clk_lr between rate
     and u_clock_mux_b.u_or/A                                   switches, so the gated clk_hr that each one joins in is
                                                                low. Holding that OR input, rather than the enables,
                                                                keeps the enables and their synchronizers timed. A live
                                                                switch is covered by the netlist simulation, not by this
                                                                mode.
4    set_case_analysis 0 on clk_scan               high_rate,   clk_scan reaches only the test clock muxes, which
                                                   low_rate     test_mode 0 closes to it.
5    set_case_analysis 1 on test_mode and scan_en  scan_shift   In shift mode every tree root takes clk_scan through its
                                                                test clock mux and every scan flop takes SCD.
6    set_case_analysis 0 on clk_mem, clk_cfg,      scan_shift   The functional clocks reach only the test clock muxes,
     clk_hr and clk_lr                                          which test_mode 1 closes to them.
7    set_max_delay -ignore_clock_latency 8.0 and   all          Each reset is asserted asynchronously and released
     set_false_path -hold from rst_mem_n,                       through a reset synchronizer in its own clock. Only the
     rst_cfg_n and rst_mod_n                                    wire to the first stages is bounded, and the synchronizer
                                                                outputs are timed inside their domains.
8    create_generated_clock clk_cfg, divided by    high_rate,   The chip divides clk_mem by two ahead of the block with
     2 from the clk_mem port                       low_rate     rising edges aligned, so clk_cfg is generated from clk_mem
                                                                on its own port and the paths between the two are timed
                                                                as synchronous in both directions.
9    set_max_delay -ignore_clock_latency 8.0 and   high_rate,   clk_hr and clk_lr come from the modulator and are
     set_false_path -hold between clk_mem or       low_rate     asynchronous to clk_mem and clk_cfg. Every signal between
     clk_cfg and clk_hr or clk_lr, both ways                    them passes a synchronizer, Gray pointers or held data
                                                                qualified by one, so each crossing is bounded to one
                                                                clk_mem period of wire and logic and has no hold check.
10   set_max_delay -ignore_clock_latency 8.0 and   high_rate,   The glitch-free muxes hand each enable to the other
     set_false_path -hold between clk_hr and       low_rate     modulator clock through a synchronizer. Those crossings
     clk_lr, both ways                                          get the same bound, which is shorter than the clk_hr
                                                                period.
===  ============================================  ===========  ==========================================================

The constraints that synthesis and the layout stages optimize against hold
the case analysis of high_rate and leave scan_en free, timed within one
clk_mem period. They are not part of the hand-off.

Resets
======

rst_mem_n, rst_cfg_n and rst_mod_n are asynchronous and active low, and
each is released inside the block through a reset synchronizer in each clock
that it drives. Their domains and minimum lengths are listed below.

==========  ==================================================  ===============
Reset       Logic                                               Minimum low
==========  ==================================================  ===============
rst_mem_n   clk_mem logic and the registers at 0x0100 and up    1.0 us
rst_cfg_n   Registers below 0x0100, clk_cfg half of the bridge  1.0 us
rst_mod_n   Both glitch-free muxes and both carrier domains     1.0 us
==========  ==================================================  ===============

The resets may be asserted and released in any order and at any time
relative to each other. clk_mem, clk_cfg, clk_hr and clk_lr must run while
any reset is asserted, because the synchronous resets and the handshake of
the rate FIFO reset units need their edges. The longest chain that a reset
must clear is a rate FIFO reset unit whose far side runs on clk_lr in the
middle of a live rate switch, which takes 461 ns, and the minimum of 1.0 us
is more than twice that. The effect of each reset and what is seen at the
ports afterwards are given in the Ogallala-PBM Interface Specification,
section Resets. Three points matter at the chip level:

* The memory controller need not be reset with rst_mem_n. After its release
  the block holds s_axis_tready high for a drain window of 8,192 clk_mem
  cycles and discards the answers that were owed at the reset.
* rst_mem_n returns RATE_SELECT to high rate on both carriers, so a carrier
  that ran at low rate switches to high rate until software selects the low
  rate again.
* The descriptor SRAM is not cleared by any reset.

After power-up, software brings the block up in the order listed below.

=====  ===================================================================
Step   Action
=====  ===================================================================
1      Hold all three resets low for at least 1.0 us with clk_mem, clk_cfg,
       clk_hr and clk_lr running, then release them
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
rate switch, gives. During a switch the carrier clock has no edge for up to
125 ns, and the words are held until the first new word, at most 645 ns
after the rate output changes. The strobe keeps the modulator from taking a
held word twice.

Test
====

test_mode and scan_en must be held at 0 in operation. In scan shift, clk_scan
drives all clock trees through the test clock muxes, and the block has 16
chains on scan_in[15:0] and scan_out[15:0].

The clock gates are open while scan_en is high, so every gated register
loads on every clock edge in shift. In capture (test_mode high, scan_en low)
each gate follows its functional enable, and a gated register loads only
where its load condition holds, as in operation. A capture pattern therefore
tests the logic that feeds the enables, and a pattern generator must model
each gate as a latch-based clock gate whose enable is sampled while the
clock is low. test_mode alone no longer opens a gate. In release 1.2 the test
enable was test_mode or scan_en, which opened every gate in capture too.

A netlist simulation of scan test on the final netlist (16 chains loaded, one
capture cycle, unload) detects every enable fault of the gates, held at 0 and
at 1, except those listed with their reason in the project's capture test
(runs record, run 045).

Errata
======

Release 1.5 has no known deviation from the Ogallala-PBM Block
Specification and Interface Specification. Release 1.4 kept two. Its
service order could rest on stale state: a block freed during a pass of the
descriptors counted only for the descriptors read after it, a request held
back by req_ready went out on the queued counts of before the stall, and a
pass stopped by a cleared playback_enable kept its results, so files of one
stream could be served out of turn and streams out of order. And a
rst_mem_n asserted just before a clk_mem edge at which a descriptor was
written could leave that descriptor, or another, a mix of old bits and
zeros, although the descriptor SRAM keeps its contents through the reset.
Release 1.5 mends both in the RTL (run 055).

Release 1.3 kept one deviation, in section Frame reader: when a block of an
enabled VC was closed one or two clk_mem cycles before the frame builder
took an idle header, that idle CADU (VC 63) was still sent, and the full
block went out in the next frame. No data was lost or reordered. Release
1.4 mends it in the RTL (run 050).

Release 1.2 counted a beat taken in the last cycle of the drain window after
rst_mem_n in DROPPED_BEATS and set IRQ_STATUS.beat_dropped. Release 1.3
discards it without counting, as the Ogallala-PBM Interface Specification
states.

Spare cells
===========

From release 1.4 the block holds 66 clusters of spare cells in its base
layers, for changes of a few gates in metal alone. Each cluster has one
NAND2, NOR2, AND2, inverter, buf_4, AOI21, OAI21, MUX2 and XOR2, one reset
flop, one clock gate, two antenna diodes and their ties, as the Ogallala-PBM
Block Specification, section Spare cells, gives them. Every row position of
the block lies within 200 um (width plus height) of a cluster (193.6 um at
most in release 1.5, run 056). The cells are named spare_CC_function_n, with CC the
cluster, in the netlist and the DEF that are handed over, so an ECO finds
them by name. Their outputs are open, their inputs are tied, each on a Via1
of its own, and each flop's clock pin is on a leaf of a clk_mem tree, most often a
gated one. They are fixed
in place and are not in the scan chains.

The spare cells change nothing at the block's pins. The abstracts of
releases 1.4 and 1.5 have the outline and every pin shape of release 1.3,
which the project's abstract compare holds them to (runs 053 and 056).

Metal fill
==========

The block is handed over without metal fill. The final stage fills the empty
row sites with filler cells alone (sg13g2_fill_1 to sg13g2_fill_8). It places
no decap cells, because they break the Metal1 spacing rule M1.b next to some
cells. The PDK's metal density rules are not run at block level. They must be
run at chip assembly, after the chip's metal fill has been added over the
block.

Timing models and constraints
=============================

A Liberty model is written for each mode (high_rate, low_rate and
scan_shift) at the slow corner (slow_1p08V_125C) and the fast corner
(fast_1p32V_m40C), for example ogallala_pbm_high_rate_slow_1p08V_125C.lib.
The chip's timing run loads the model of the mode that it times. The fast
models use the SRAMs' fast_1p32V_m55C views, the nearest that the PDK gives.
Each model is measured by the timer on the routed layout in a session that
holds its own corner alone, with that corner's extracted SPEF, propagated
clocks, the mode's constraints and zero clock uncertainty, since the
uncertainty belongs to whoever times the block. The library is named after
the file, and its cell ogallala_pbm has the area of the L outline
(3,934,012.5 um2) and every one of the 352 signal ports.

The model holds the arcs listed below. Setup and hold are given for a
rising and a falling input, and every delay for a rising and a falling
output or clock.

=====================  =============  ===========================  ================================================
Arc                    Pins           Index                        Content
=====================  =============  ===========================  ================================================
min_clock_tree_path,   Clock ports    Clock transition             Earliest and latest insertion from the port over
max_clock_tree_path                                                every sink that takes the clock upright: register,
                                                                   latch and SRAM clock pins, the glitch-free muxes'
                                                                   synchronizers and the lockup latches
setup_rising,          Data inputs    Clock and input transition   Time before and after the clock edge at its port
hold_rising                                                        by which the input must be stable, from the
                                                                   worst path with the input switching at the edge
rising_edge            Data outputs   Clock transition and load    Early and late delay from the clock edge at its
                                                                   port, and the output transition by load
=====================  =============  ===========================  ================================================

The clock tree paths are positive unate, from a rise at the port to a rise
at the sinks and from a fall to a fall. The glitch-free muxes' enable flops
take their clock inverted, so their active edge comes from the falling edge
at the port, and each model lists their latencies in its comment instead.
For that reason the models' maximum insertion of the clock that no carrier
follows in each functional mode lies up to 68 ps below the clock report's
figures in section Clocks, which count those flops (clk_hr in low_rate at the
slow corner, runs 040 and 042).
Each clock-to-output arc is given as two timing groups, and the group with
an sdf_cond holds the early delays. The chip's timer takes the larger group
for late paths and the smaller for early ones. The transitions of the
tables are 0.005, 0.015, 0.035, 0.08, 0.25 and 1.0 ns, and the largest is
each input's max_transition. The loads are 0, 5, 10, 20, 80 and 280 fF outside the
block plus the output pin's own capacitance, because the chip's timer adds
that capacitance to the net. An output's max_capacitance is the largest load,
and its max_transition its own transition at that load. Each pin's
capacitance is the total of its port net at the corner, pins and wire.

Every delay and check of a model carries the block's on-chip variation, as
sign-off times it with the mode's derates (0.95 early and 1.05 late on cells
and nets). Late delays and setup checks take late-derated data against an
early-derated clock, and early delays and hold checks the opposite. The chip
must therefore time the block's instance with no derate of its own, for
example with set_timing_derate -early 1.0 -cell_delay and
set_timing_derate -late 1.0 -cell_delay on the instance, while its global
derates stay on its own cells and nets. The models must be timed with
propagated clocks, because with ideal clocks the timer takes the model's
insertion off every check.

clk_cfg is generated from clk_mem on its own port, divided by two with rising
edges aligned. The model holds no path between the two clocks, so the chip
must keep the offset between the edges at the two ports within the slack of
the block's register paths between them. Those slacks and the offset that
they allow are listed below, in ns, at the mode's own uncertainty. They are
the same in high_rate and low_rate, were measured on the routed block by
make views in run 056, and also stand in each functional model's comment.
A negative offset means that the clk_cfg edge comes first.

======  ==================  =====  =====  ============================
Corner  Paths               Setup  Hold   clk_cfg edge after clk_mem
======  ==================  =====  =====  ============================
Slow    clk_mem to clk_cfg  6.236  0.532  -0.515 to 0.532
Slow    clk_cfg to clk_mem  6.419  0.515
Fast    clk_mem to clk_cfg  6.993  0.176  -0.168 to 0.176
Fast    clk_cfg to clk_mem  7.228  0.168
======  ==================  =====  =====  ============================

Some port paths have no form in Liberty, and the models list them in a
comment with their figures. They are listed below, with the time from the
port in ns at zero port transition (slow and fast corner, run 056).

==================  =====================  =========================================  ============  ============
Ports               Modes                  Constraint                                 Slow          Fast
==================  =====================  =========================================  ============  ============
rst_mem_n           All                    set_max_delay 8.0 ns to its synchronizers  1.728         0.689
rst_cfg_n           All                    set_max_delay 8.0 ns to its synchronizers  0.123         0.057
rst_mod_n           All                    set_max_delay 8.0 ns to its synchronizers  0.758         0.314
scan_in[1]          high_rate, low_rate    set_max_delay 8.0 ns from clk_mem into     0.695         0.335
                                           the carrier clock
scan_in[2]          high_rate, low_rate    set_max_delay 8.0 ns from clk_mem into     0.419         0.214
                                           the carrier clock
==================  =====================  =========================================  ============  ============

The model also carries no arc for s_axil_awaddr[1:0] and s_axil_araddr[1:0],
which the block does not read, and none for a port that the mode holds
constant (test_mode, scan_en, clk_scan outside scan_shift, and the functional
clocks in scan_shift). In the functional modes scan_in[0] is captured by a
clk_cfg flop, so its arcs are against clk_cfg. The models have no
min_pulse_width or minimum_period arcs. The clk_lr pin in high_rate and the
clk_hr pin in low_rate reach only the muxes' own flops and have no arc but
their clock tree paths, which the timer then does not report as latency. The
chip's driver sees each input as one lumped capacitance, while the routed
port net is a wire, so a chip driver's delay into the model differs slightly
from its delay into the block. At the sign-off port drivers the models' hold
times were from 2.3 ps below to 2.1 ps above the routed block's, and their
setup times from 1.8 ps below to 2.8 ps above (run 056).

make views-readback compares every arc of the six models with the routed
block at the same mode and corner, at the sign-off port drivers and loads,
with the models timed as stated above. In run 056 it compared 8,116 figures
(setup, hold, clock to output and insertion), all within 2.8 ps, and listed
the 54 figures of the ports above as not carried.

The hand-off SDC of each mode holds the mode's case analysis, clocks, port
budgets and exceptions, each exception under its reason, with the clocks
propagated and the register pin that each budget counts from written out. It
reads no file outside the hand-off. It is meant for timing the block's
netlist with its SPEF, alone or flat in the chip. In a flat chip run the
chip's constraints must carry the block's case analysis on the glitch-free
muxes and its crossing bounds, with the block's instance path in front of each
pin name.

Views
=====

The views handed over are listed below. make final writes its files into
build/final and make views into build/views, where it also lists each file
handed over with its SHA-256 in manifest.txt.

=============  ====================================  ===========================================================  ===========
View           Files                                 Content                                                      Made by
=============  ====================================  ===========================================================  ===========
GDS            ogallala_pbm.gds                      Layout of the block, merged with the standard-cell and SRAM  make final
                                                     layouts
Netlist        ogallala_pbm.v                        Final Verilog netlist with the SRAMs as instances, without   make final
                                                     filler cells or supply pins
SPEF           ogallala_pbm_slow.spef,               Parasitics of the routed block at each corner                make final
               ogallala_pbm_fast.spef
SDF            ogallala_pbm_slow.sdf,                Delays of the routed block at each corner                    make final
               ogallala_pbm_fast.sdf
SDC            One file per mode                     Hand-off constraints of high_rate, low_rate and scan_shift   make views
LEF abstract   ogallala_pbm.lef                      Outline, notch, pins, TopMetal1 supply straps, obstructions  make views
Liberty        ogallala_pbm_MODE_CORNER.lib          Port timing model of each mode at each corner, six in all    make views
=============  ====================================  ===========================================================  ===========

The PDK's extraction rules hold one nominal model, so each corner's SPEF is
the nominal extraction with its capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, and its resistance nominal. The final stage also
writes the constraints of the layout stages as ogallala_pbm.sdc, which is not
a hand-off constraint.

The views of release 1.5 come from the final layout of run 056 (commit
761df4d), which the release sign-off run on a clean checkout of commit
733ac4a rebuilt byte for byte and signed off (SIGNOFF PASS, run 057), and
they were written and read back in run 056 (8,116 model figures within 2.8
ps, every pin reached). Its
outline and pins are those of releases 1.2 to 1.4. The supply, power and
clock figures, the model figures and the pin access trial in these notes
are those of run 056. The other figures name the run that made them, and
those of runs 040 to 042 are of release 1.2, whose outline, pins, grid and
port budgets release 1.5 keeps.
