================================
Ogallala-PBM Block Specification
================================

.. sectnum::
   :suffix: .

Ogallala-PBM is the mass-memory playback multiplexer and CCSDS virtual-channel
formatter of the downlink ASIC. It takes file data from the mass-memory
controller, queues it per virtual channel (VC) and sends four streams of
channel access data units (CADUs) to the modulator. It is one flat block,
``ogallala_pbm``, on IHP SG13G2 with the PDK's own SRAMs, at 125 MHz, with
about 100,000 placed cells and 13 SRAM macros. The signoff level has the name
of the top module. There is no hardened partition, because the cells fit one
level and one flat tree per clock is simpler to balance than trees split
across partitions.

The ports, registers and every outcome seen at them are given in the
Ogallala-PBM Interface Specification. This document gives the organisation
behind them, the floorplan, the clocking, and the sizes and margins that
follow from them.

Design overview
===============

Data flows from west to east through the ingest, the channel queues, the bank
scheduler, the read crossbar, the frame builders, the rate FIFOs and the
modulator ports. A playback controller walks the file descriptors and
requests data from the memory controller only when a queue block has been
reserved for it, so the ingest never has to stall for a full queue. Every
answer word therefore has a place before it arrives.

Each stream has its own frame reader, builder, rate FIFO and output. The
reader picks the next VC of its stream that holds a full block, and reads that
block's data field through the scheduler and the crossbar into the builder.
The builder adds the frame header, the idle-packet pad and the frame error
control field (FECF), randomizes the frame, puts the sync marker in front and
writes 32-bit words into the rate FIFO. The output reads the FIFO in the
carrier clock and sends 16 bits per cycle. When no VC of a stream holds a full
block at a frame boundary, the builder sends an idle frame on VC 63, so the
FIFO never runs dry.

Units
=====

The RTL has one module per file, and every unit is instantiated under the
name below. The count of each unit is fixed by the architecture.

==================  ====================  ================  ============================================================
Instance            Module                Clock             Function
==================  ====================  ================  ============================================================
u_ingest            ingest                clk_mem           AXI4-Stream slave, matches each beat to the oldest outstanding
                                                            request, one queue write per cycle, drain window
u_playback          playback_controller   clk_mem           Walks the 64 descriptors, reserves blocks, issues requests,
                                                            holds the pause bits
u_descriptors       descriptor_store      clk_mem           Descriptor SRAM, staging register, bus against write-back
u_block_pool        block_pool            clk_mem           Free list of the 32 blocks, 8 per stream
u_vc_table[0..3]    vc_table              clk_mem           VC_COUNT channel states of one stream, in flops
u_reader[0..3]      frame_reader          clk_mem           Chooses the next VC of its stream and reads one data field
u_scheduler         bank_scheduler        clk_mem           One write and up to four reads per cycle on distinct banks
u_bank[0..7]        queue_bank            clk_mem           512x64 SRAM with input and output registers
u_crossbar          read_crossbar         clk_mem           Bank-to-lane select and transport to the builders
u_builder[0..3]     frame_builder         clk_mem           Header, pad, FECF, randomizer, sync marker, idle frames
u_rate_fifo[0..3]   rate_fifo             clk_mem, carrier  256x32 two-port SRAM with Gray pointers, core of the reset unit
u_output[0..3]      stream_output         carrier           32-to-16-bit serializer, CADU grid, fill, port registers
u_clock_mux_a, _b   glitch_free_mux       clk_hr, clk_lr    Rate select and rate-switch sequencer of each carrier
u_registers         config_registers      clk_cfg           AXI4-Lite slave, clk_cfg registers and interrupt
u_bridge            config_bridge         clk_cfg, clk_mem  Transfers between the bus and the clk_mem logic, clk_mem
                                                            registers
==================  ====================  ================  ============================================================

SRAMs, clock gates, synchronizers and test clock muxes stand behind wrappers
of their own. The wrappers and the cells or macros inside them are listed
below.

===================  ================================  ==================================================
Wrapper              Inside                            Used by
===================  ================================  ==================================================
sram_512x64          RM_IHPSG13_1P_512x64_c2_bm_bist   Each queue bank (u_bank[i].u_sram.u_macro)
sram_64x64           RM_IHPSG13_1P_64x64_c2_bm_bist    Descriptor store (u_descriptors.u_sram.u_macro)
sram_256x32_2p       RM_IHPSG13_2P_256x32_c2_bm_bist   Each rate FIFO (u_rate_fifo[i].u_sram.u_macro)
clock_gate           sg13g2_slgcp_1 (u_icg)            Glitch-free muxes and the gated clk_mem groups
test_clock_mux       sg13g2_mux2_2 (u_mux)             Each clock tree root
synchronizer         two or more flops                 Every crossing between asynchronous clocks
reset_synchronizer   two flops                         Every reset in every clock
===================  ================================  ==================================================

Every SRAM wrapper ties A_DLY and B_DLY high, as the macros' datasheets
require, ties the BIST inputs inactive and the bit masks to all ones.

Units talk over the signals listed below, all in clk_mem and active high.

==========================================  ====================  ===================================================
Signals                                     From, to              Function
==========================================  ====================  ===================================================
frame_valid, frame_ready                    reader to builder     Handshake of one frame header at a frame boundary
frame_idle                                  reader to builder     1 for an idle frame, with no data words
header_shift, header_beat[7:0]              reader to builder     One 8-bit beat of a data frame's header (VCID,
                                                                  VC frame count, word count) per cycle
lane_valid, lane_data[63:0]                 crossbar to builder   Data words of the frame, in order
lane_credit                                 builder to reader     One pulse per word of room freed in the builder's
                                                                  input buffer
stream_flush                                rate FIFO to reader   Level that clears the reader, its reads in flight,
                                            and builder           its credits and the builder
spacecraft_id[7:0], replay_flag             bridge to builders    Header fields, read at each frame start
rate_request_a, rate_request_b              bridge to muxes       Requested rate of each carrier, 1 for high rate
bus_valid, bus_write, bus_addr, bus_wdata   bridge to units       Internal configuration bus request, one-cycle
                                                                  pulse, byte address
bus_done, bus_rdata, bus_error              units to bridge       Answer in any later cycle, all 0 from a unit that
                                                                  does not decode the address, ORed together
==========================================  ====================  ===================================================

The reader's credit counter resets to LANE_CREDITS = 8, the depth of the
builder's input buffer, and each read takes one credit.

Queue organisation
==================

The queue holds 4,096 words of 64 bits in eight single-port banks,
interleaved by word. It is divided into 32 blocks of 128 words, and a block
holds the 127 words (1,016 octets) of one frame data field. Stream s owns
blocks 8s to 8s + 7, so a slow or busy stream can never take another stream's
room. The fields of a queue word address are listed below.

==========  ==============  ===================================
Field       Bits            Meaning
==========  ==============  ===================================
block       address[11:7]   Block, 0 to 31
offset      address[6:0]    Word within the block, 0 to 126
bank        address[2:0]    Bank, 0 to 7
row         address[11:3]   Row within the bank, 0 to 511
==========  ==============  ===================================

Every block is in exactly one state at a time, as listed below.

==========  ==================================================  ============================================
State       Entered when                                        Left when
==========  ==================================================  ============================================
free        Reset, the last read is granted, or a record ends   The playback controller reserves it
            with no word written
reserved    The playback controller issues its request          The record ends (the ingest closes it)
full        The record ends with 1 to 127 words written         The reader takes it at a frame boundary
reading     The reader takes it                                 The last read is granted, or a flush
==========  ==================================================  ============================================

A VC holds a list of its full blocks with their written lengths, in closing
order, and a count of its reserved blocks. A VC may hold several reserved
blocks at once, because one request never spans blocks. The outstanding
request queue holds {stream, vc, block, word_count, file_id} for each issued
request, in issue order, 32 deep, one entry for every block.

Playback
========

The playback controller serves a descriptor by reserving one free block of
the descriptor's stream, issuing one request for n = min(127, remaining)
words at the descriptor's address, pushing the record, and writing back
address + n and remaining - n. The conditions for service and the outcome of
bus writes against the write-back are given in the Ogallala-PBM Interface
Specification, section Requests that meet.

The service order follows the rules below.

* When servable descriptors exist in more than one stream, the next request
  goes to the stream with the fewest queued blocks, full and reserved
  together. Ties go to the lower stream number.
* Within a stream, servable descriptors are served in turn, in index order
  from the one after the last served. After rst_mem_n the turn of each
  stream starts at descriptor 0.
* One descriptor at a time feeds a VC. A descriptor of an owned VC waits until
  the owner is released.

The controller reads the 64 descriptors in a pass, one each cycle from
descriptor 0, and keeps for each stream the first descriptor that is
servable but for a free block, both overall and after the last served. At
the end of the pass it applies the free blocks and queued counts as they
stand then, reads the winner again and serves it if it is still servable. A
pass is dropped, and the next starts from descriptor 0, when the request
channel is busy at its end or when playback_enable is cleared. The choice is
made on the descriptors, free blocks and queued counts as they stand at most
75 clk_mem cycles before req_valid rises, one cycle more for each bus access
to a descriptor in that time, however long the request channel or a cleared
playback_enable has held the request back.

A block closed with fewer than 127 words, which is the last block of a file or
a block of a short answer, is sent with one idle packet in the rest of its
data field.

Frame reader
------------

At each frame boundary the reader takes the oldest full block of the next
enabled VC of its stream, in rotating order from the VC after the last one
sent. After rst_mem_n the rotation starts at VC 0. A flush keeps it, so the
VC after that of the last block taken comes first. The choice reads the ready
flags of the VC tables directly, in the cycle in which they change. When no
enabled VC holds a full block, it presents an idle frame. The idle header is
offered to the builder only while no enabled VC holds a full block. In the
cycle in which a block of an enabled VC is closed, the offer falls, the
builder cannot take the idle header, and the reader takes the block in its
place, so no idle frame is sent while a full block is queued. The reader
presents the frame header, then issues one read per data word of the block,
at most one every second cycle, because the builder writes one 32-bit FIFO
word per cycle and a 64-bit word fills two of them. Each read needs a lane
credit. The block is freed when its last read is granted.

The offer is formed as the reader's frame register and not (frame_idle and
any_ready), where any_ready is the OR of the ready flags. The path runs from
the VC tables through the OR of 16 flags to the builder's header accept and
its gate enables, across the strip to the notch, and its slack is reported
on its own at placement and at sign-off.

The header of a data frame travels to the builder over a narrow bus, because
the reader and the builder stand on either side of the strip to the notch
(review item F1). After taking a block the reader sends the VCID, the VC frame
count and the word count as 37 bits in five 8-bit beats, most significant
first, with three spare bits leading the first beat. The builder registers
each beat and shifts it into a shadow register, which it reads when it
accepts the header. frame_valid rises one cycle after the last beat, so a
data header takes 7 cycles from the take to the offer. Idle headers send no
beats, since the builder uses VC 63 and its own idle count for them.

Read pipeline and scheduler
===========================

The bank scheduler decides the bank conflicts of five requesters (the ingest
and four readers) on eight banks in one cycle. Read data reach the builder's
input register five cycles after the grant. The stages, counted in clk_mem
edges from the grant G, are listed below.

=====  ======================================================  ====================================
Edge   Stage                                                   Place
=====  ======================================================  ====================================
G      Grant registered                                        Scheduler, south edge of upper west
G+1    Bank input register (address, enables, write data)      Beside each bank's pins
G+2    SRAM access                                             Bank
G+3    Bank output register, straight at DOUT                  Bank pin channel
G+4    Lane register after the 8-to-1 bank select              Lane select region
G+5    Builder input register                                  Builder
=====  ======================================================  ====================================

The scheduler follows the rules below.

* The ingest write always wins its bank.
* The four readers share the other banks in least-recently-granted order. A
  granted reader drops below every reader that was not granted, so a refused
  reader wins its bank within four tries unless the ingest takes it. A
  refused read is repeated in the next cycle, so each reader's reads stay in
  order.
* A reader holds at most one request at a time and asks at most every second
  cycle.
* A block is marked full only when its last write has been granted. Its first
  read can then reach the SRAM no earlier than three cycles after that write.

Frame format
============

Each CADU is the 32-bit attached sync marker 0x1ACFFC1D followed by a
1,024-octet AOS transfer frame. The marker is defined in TM Synchronization
and Channel Coding, section Frame Synchronization, and is not randomized. The
frame follows AOS Space Data Link Protocol, section 4.1.2 (Transfer Frame
Primary Header) and section 4.1.6 (Frame Error Control Field), with no insert
zone, no operational control field and no frame header error control. The
octets of a frame are listed below.

============  ===========  ====================================================================
Octets        Field        Value
============  ===========  ====================================================================
0 to 1        Identifier   TFVN 01, SCID[7:0] from SPACECRAFT_ID, VCID[5:0]
2 to 4        Count        VC frame count [23:0]
5             Signaling    {replay flag, usage flag 0, spare 00, count cycle 0000}
6 to 1021     Data field   1,016 octets carried as the VC access service data unit
1022 to 1023  FECF         CRC-16 of octets 0 to 1021
============  ===========  ====================================================================

The FECF uses the polynomial 0x1021 with preset 0xFFFF and no final XOR. The
pseudo-randomizer of TM Synchronization and Channel Coding, section
Pseudo-Randomizer (h(x) = x^8 + x^7 + x^5 + x^3 + 1, preset all ones),
restarts at octet 0 of each frame and covers all 1,024 octets. Its first
octets are 0xFF, 0x48, 0x0E and 0xC0.

A data frame's data field holds the block's words in order, each with its
bits [63:56] first. When the block holds w words and w is below 127, the
rest of the field is one idle packet of pad = 8 x (127 - w) octets, at least
8, as defined in Space Packet Protocol, section Packet Primary Header. Its
fields are listed below.

======================  ===================================
Field                   Value
======================  ===================================
Version, type           000, 0
Secondary header flag   0
APID                    0x7FF (idle)
Sequence flags, count   11, 0
Packet data length      pad - 7
Packet data             pad - 6 octets of 0x00
======================  ===================================

An idle frame has VCID 63, the builder's own count for VC 63, replay flag 0
and 1,016 data octets of 0x00. Every frame, idle frames included, carries
SPACECRAFT_ID. The CADU goes to the modulator port as 514 16-bit words, the
first octet in bits [15:8].

Clocking and modes
==================

Clocks
------

The five clocks are created on their ports under the names below. No clock
is created on an inner pin.

=========  ===========  =====  ===============================================================
Clock      Period (ns)  Edge   Source and relation
=========  ===========  =====  ===============================================================
clk_mem    8            West   Main clock, set by the memory controller's rate
clk_cfg    16           West   clk_mem divided by 2, rising edges aligned, timed both ways
clk_hr     10           East   Modulator high-rate word clock, asynchronous
clk_lr     40           East   Modulator low-rate word clock, asynchronous
clk_scan   50           West   Test clock, scan shift only
=========  ===========  =====  ===============================================================

Each carrier (a for streams 0 and 1, b for streams 2 and 3) is clocked by a
glitch-free mux of clk_hr and clk_lr. Each mux is two clock gates whose
enables are synchronized into their own clocks on the falling edge, and an OR
cell that joins the gated clocks. Either enable falls before the other rises,
so no output pulse is shorter than the shorter half period of its inputs
(5 ns). The mux's own synchronizer and enable flops run on clk_hr and clk_lr.
Behind each mux, one tree serves both rates.

A test clock mux stands at each tree root (clk_mem, clk_cfg, clk_hr, clk_lr
and the two carrier roots after the glitch-free muxes) and passes clk_scan
when test_mode is 1.

Modes
-----

The three modes share one netlist and one layout. The case analysis of each
mode is listed below. The rate is chosen at the inputs of each mux's OR cell
(u_or), not at the clock gates' enables, so that the enable synchronizers and
the enable-to-gate paths stay timed and visible to the crossing analysis in
both rate modes.

===========  =============================================================  ==================================
Mode         Case analysis                                                  Clocks timed
===========  =============================================================  ==================================
high_rate    test_mode 0, scan_en 0, u_or input B (clk_lr side) 0           clk_mem, clk_cfg, clk_hr, clk_lr
low_rate     test_mode 0, scan_en 0, u_or input A (clk_hr side) 0           clk_mem, clk_cfg, clk_hr, clk_lr
scan_shift   test_mode 1, scan_en 1                                         clk_scan
===========  =============================================================  ==================================

Crossings
---------

Every crossing between clk_mem or clk_cfg and clk_hr, clk_lr or a carrier
clock passes through the synchronizer wrapper, as Gray pointers or as held
data qualified by a synchronized control. Each is bounded by
set_max_delay -ignore_clock_latency of one clk_mem period (8 ns) with
set_false_path -hold, never by clock groups. The crossings are listed below.

=======================  =====================  ==============================================
Signal                   From, to               Scheme
=======================  =====================  ==============================================
FIFO write pointer       clk_mem to carrier     Gray code through the synchronizer
FIFO read pointer        carrier to clk_mem     Gray code through the synchronizer
Flush request and reply  both ways              Level handshake of the reset unit
Rate request             clk_mem to carrier     Level from RATE_SELECT
Mux enables              clk_hr and clk_lr      Each select into its own clock, falling edge
Rate, busy, underrun     carrier to clk_mem     Level or held data with a synchronized control
Resets                   port to every clock    Reset synchronizer, asynchronous assert
=======================  =====================  ==============================================

clk_mem and clk_cfg are synchronous, so the bridge uses timed single-cycle
paths and no synchronizer. A signal launched in clk_mem is held for two
clk_mem cycles so that clk_cfg sees it, and events are carried so that a
one-cycle clk_mem pulse is never lost.
The bridge's launching flops have synchronous resets, so a reset of one side
changes them only on a timed edge.

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer: rst_mem_n for clk_mem, rst_cfg_n for
clk_cfg, and rst_mod_n for clk_hr, clk_lr and both carrier clocks. test_mode
bypasses no reset. A rate FIFO, its builder, its reader with its reads in
flight and credits, and its output's CADU count form one reset unit. A reset
on either side holds both sides, through the other side's synchronizer,
until each has seen it. The output then sends fill until the first CADU
written after the flush, so the CADU grid never loses its alignment. The
effect of each reset, its minimum length and what is seen at the ports
afterwards are given in the Ogallala-PBM Interface Specification, section
Resets.

The descriptor SRAM keeps its contents through rst_mem_n, so each of its
inputs comes from a register without an asynchronous clear. The registers
take each access at a rising edge of clk_mem from logic that the reset
clears asynchronously, at the times at which the reset tree reaches it, so
the access taken at the edge after the reset falls may be a mix of old bits
and zeros. The macro's enable is therefore taken again at the falling edge
that follows, from the registered enable and the synchronized reset, and
the macro acts on the next rising edge. By the falling edge the reset has
reached that register, since its path from the reset synchronizer is timed
within half a period, so the mixed access is dropped. An access taken
before the reset fell is done whole. A descriptor access takes one cycle
more than a bare SRAM access.

Floorplan
=========

Outline
-------

The outline is an L with a 3:2 bounding box and its northeast quarter cut out
for the housekeeping processor. The box is 2,805 x 1,870 um, with the notch at
x above 1,402.5 um and y above 935 um, 3.934 mm2 in all, which is the outline
that 62% utilization gives for the gated netlist of release 1.2 (section
Utilization). The notch holds no cell, wire, grid or fill.

The floorplan scripts take the width and height of the box from one pair of
settings. Every other place follows from them, from the PDK's site and row
grid, and from the macros as the layout holds them. The core edges lie on
whole sites (0.48 um) and rows (3.78 um). Each outer edge of the core is the
first grid line at least 10 um inside the die, the edge beside the notch's
west side is the first site within 10 um of it, and the edge under the notch
is the last row at least 5 um below it (5.12 um on this outline). The core is
listed below.

=========================  ==========================================
Figure                     Value
=========================  ==========================================
Core, west half            10.08 to 1,392.96 by 11.34 to 1,859.76 um
Core, lower arm            1,392.96 to 2,794.56 by 11.34 to 929.88 um
Core height of lower arm   918.54 um
Core area                  3.844 mm2
Core less macros           2.207 mm2
=========================  ==========================================

Bank array
----------

The eight banks stand in two columns on the core's south edge, so that the
read data flow from west to east. A column of four facing pairs is 975 um
tall and fits only the west half, which is full height. The west column
therefore holds three pairs and rises into the upper arm, and the east column
holds one pair, which leaves the lower arm free above it. Each pair faces
across its pin channel (the lower bank MX, the upper one R0), and back-to-back
pairs keep 10 um. The array is placed from the core's south-west corner and
the banks' own size, and the east column stands one bank width and the column
gap east of the west one, so the array stands at the same place on every
outline. The places are listed below.

===========  ====================  ==================  =========================
Column       Banks                 x (um)              y (um)
===========  ====================  ==================  =========================
West         0 to 5, three pairs   30.24 to 814.72     11.34 to 1,479.38
East         6 and 7, one pair     943.20 to 1,727.68  11.34 to 474.02
===========  ====================  ==================  =========================

The west column is 6 x 191.34 + 3 x 100 + 2 x 10 = 1,468.04 um tall and the
east one 2 x 191.34 + 80 = 462.68 um. The west pin channels lie at y 202.68
to 302.68, 695.36 to 795.36 and 1,188.04 to 1,288.04 um, and the east one at
202.68 to 282.68 um. The column gap between them is 128.5 um. The east pair
reaches 308 um into the lower arm and stands 467 um below the notch. Its east
edge ends just short of a 7.2 um global-route cell edge, because the corner
cell that it cut into had a third of its vertical tracks blocked and stayed
one track over after repair.

Above the east pair an open area (x 815 to 1,740 um, y 484 to 941 um) joins
the upper west to the lower east. It carries the read data of the two upper
west pairs, the frame header bus, the bus registers' outputs and the clock
trunks, and its rows hold the south part of the upper west and the west part
of the lower east. The read data of the southern west pair cross the east
pair on Metal5, over the bank of the same height, through one repeater per
bit in the column gap. The east pair's read data leave its channel at the
east end, into the lane select. The middle west pair sends its read data east
through the open area, and the top pair east across the upper west and then
down into it. Each bank output register is placed in the first two rows beside
its DOUT pin and fixed there, so nothing can stand between the pin and the
register.

Channel widths
--------------

The widths follow from the nets that cross each channel's open ends, counted
on the placed netlist of run 019 (bank interface, read data and the reset and
scan enable trees), against the tracks that global routing offers there. A
horizontal channel of width w has w / 0.42 tracks on Metal3 and on Metal5, of
which 75% and 85% are left after the routing adjustments, so 3.81 w tracks. A
vertical one has w / 0.48 tracks on Metal2 and Metal4, with 70% and 85% left,
so 3.23 w tracks. The figures are listed below.

===============================  ========  ===================================  =========  ======
Channel                          Width     Nets crossing                        Tracks     Share
===============================  ========  ===================================  =========  ======
West pin channel (east end)      100 um    up to 361 for one pair               381        95%
East pin channel (both ends)     80 um     297, over two ends                   305 a end  49%
Column gap below y = 484 um      128 um    inputs of the southern west pair     415        97%
                                           and of the east pair with their
                                           tree nets, up to 402
Open area above the east pair    457 um    read data of two pairs (256), about  1,741      28%
                                           150 from upper west to lower east
===============================  ========  ===================================  =========  ======

The west pin channels keep the 100 um that routed clean in run 020. Their
nets also leave on Metal5 over the banks beside them, which the table does
not count. The column gap is 28 um wider than in the first floorplan,
because both southern pairs take their inputs through it. Its 402 nets are
the case in which every input of the east pair comes down the gap, and the
east pair's channel also opens east, beside the lane select, where the rest
can enter.

Regions
-------

The regions follow the data flow from west to east, as listed below. Each
region has a planned density from the logic placed in it, given as the
placed cell area of its units on run 019's placement over the rows of the
region.

The placement stage finds the bank columns in the layout and bounds the
regions by them, by the core and by the notch. The upper west starts a halo
above the west column and above the east pair. The inner corner reaches
220 um west of the notch and 303.5 um above it, and the lower east reaches
west over the open area to 30 um short of the notch. The lane select stands
12.32 um east of the east pair, 150 um wide, from y = 130 to 700 um.

=============  ================================================  =============================================  ========
Region         Boxes (um)                                        Contents                                       Density
=============  ================================================  =============================================  ========
Upper west     10 to 815 by 1,489 to 1,882, 815 to 1,150 by      Ingest, playback controller, descriptor SRAM   71.6%
               484 to 1,882, 1,150 to 1,410 by 1,250 to 1,882    on the north edge, VC tables, block pool,
               and by 484 to 941                                 readers, scheduler
Bank array     The two columns, their channels and the gap       Bank interface logic of each pair in its own   40%
                                                                 pin channel, read data repeaters in the gap
Lane select    1,740 to 1,890 by 130 to 700                      Bank-to-lane select and lane registers         68.5%
Inner corner   1,150 to 1,410 by 941 to 1,250                    Bus registers and bridge, west of the notch    47%
Lower east     1,890 to 2,830 by 11 to 941, 1,410 to 1,740 by    Builders, rate FIFOs, stream outputs, clock    71.2%
               484 to 941, 1,740 to 1,890 by 700 to 941 and by   muxes
               11 to 130
=============  ================================================  =============================================  ========

At 62% of the core less macros, the channels, the gap and the halos take
little logic, so the main regions cannot stay below about 70%. The plan's
limit at placement is therefore 72% a region, where the first floorplan had
70%. The tree and repair add about 5% of cell area, which brings the upper
west to about 74% and the lower east to about 75% on the routed layout. The
limit holds only while the global route of the placement, and the route
after the tree, show no crowded cell in the region.

The macros and their places are listed below. The PDK's macros are larger
than the first estimate (1.64 mm2 against 1.50), and the floorplan uses the
PDK's figures.

===============================  =====  =================  ==========  ====================================
Macro                            Count  Size (um)          Area (mm2)  Place
===============================  =====  =================  ==========  ====================================
RM_IHPSG13_1P_512x64_c2_bm_bist  8      784.48 x 191.34    1.201       Bank array
RM_IHPSG13_1P_64x64_c2_bm_bist   1      784.48 x 64.36     0.050       North edge, x = 360, pins south
RM_IHPSG13_2P_256x32_c2_bm_bist  4      702.83 x 136.97    0.385       x = 2,116.32, two facing pairs
Total                            13                        1.636
===============================  =====  =================  ==========  ====================================

The rate FIFOs stand in two facing pairs at the east edge, 10.45 um inside
the core, with 120 um pin channels. The southern pair (streams 0 and 1)
stands at y 20.16 to 414.10 um and the northern one at 536.76 to 930.70 um,
and the 122.7 um between them hold the clock muxes. The FIFO column stands on
the last site that keeps it a halo (10 um) inside the core's east edge, and
the northern pair on the last row that keeps its top a halo under the core's
edge below the notch, so both follow the outline. The floorplan stage stops
with an error where the FIFO column would come within a halo of the lane
select, or the pairs within 68 um of each other (two halos and the clock
muxes), which first happens on a box of about 2,640 x 1,760 um. The
descriptor SRAM's top edge stands 8.36 um under the core's north edge. Each pair's channel holds
its two streams' write and read logic and opens to their modulator pins. The
clk_mem reset and scan_en are distributed by one buffer in every bank channel
and in every 400 um tile of the other regions, fed from one buffer beside the
driver.

Pins
----

The port groups are placed on the edges listed below.

=========================================  ==================================================
Group                                      Edge
=========================================  ==================================================
Ingest, request channel                    West, 123 pins at a 2 um pitch from y = 1,860 um
                                           down to 1,602 um
Test ports                                 West, 34 pins at a 2 um pitch from y = 1,590 um
                                           down, below the request channel
clk_scan, clk_cfg, clk_mem, rst_mem_n      West, at y = 1,516, 1,508, 1,500 and 1,492 um,
                                           above the west bank column
AXI4-Lite, cfg_irq, rst_cfg_n              Notch west edge, 116 pins from y = 958 um to
                                           1,245.5 um at a 2.5 um pitch, ending 0.21 um inside
                                           the edge, beside the inner corner
Modulator ports, carrier a                 East, from y = 181 um up, in the southern FIFO
                                           pair's channel
clk_hr, rst_mod_n, clk_lr                  East, at y = 483, 475 and 467 um, between the pairs
Modulator ports, carrier b                 East, from y = 698 um up, in the northern FIFO
                                           pair's channel
=========================================  ==================================================

No west port stands beside the west bank column, because its wires would
have only the 20 um between the die edge and the banks to turn in.

The clock group stays at y = 1,500 um, above the west bank column, on every
outline. The ingest, request and test groups run down from 33 um under the
north edge to the clock group, with 8, 6 and 4 pitches after each group.
Where a smaller outline leaves too little edge for them at 2 um, they share
it at a smaller pitch of no less than three Metal3 tracks (1.767 um on a
1,853 um box). Each carrier's modulator ports start about 24 um above the
floor of its FIFO pair's pin channel, rst_mod_n takes the whole micron just
below the middle between the pairs, and the bus ports start 11.5 um above the
notch, so these groups follow the FIFOs and the notch.

Power grid
==========

The block grid is vertical TopMetal1 straps, Metal5 straps below them,
Metal1 rails in the rows, and Metal5 grids across each SRAM's Metal4 supply
pins (VDD!, VDDARRAY! and VSS!). The block uses no TopMetal2, which belongs
to chip power. The TopMetal1 straps are the block's supply pins. They are
fed where the chip's horizontal TopMetal2 straps cross them, and those
crossings are the sources of the IR analysis. The assumed chip straps are
given in the Ogallala-PBM Integration Notes. The notch holds no grid.

The TopMetal1 straps are 4 um wide at a 100 um pitch for each net, 28 for
VDD and 28 for VSS, from x = 35.08 um (VSS) and 85.08 um (VDD). On the
outline of 2,840 x 1,893 um the assumed chip straps cross them at 406 points
on VDD and 392 on VSS, which scripts/power_sources.py writes into the
sign-off configuration from the outline and grid settings.

Clock structure
===============

Skew in a domain is the spread of clock arrival over every register and macro
clock pin that the domain's clock reaches in a mode, at each corner. It stays
within 0.6 ns in every mode. Insertion delay from each clock port stays within
3.0 ns, measured through the glitch-free muxes for the carrier clocks.

The clk_mem tree reaches from the west edge to the rate FIFOs at the east
edge, about 3.8 mm of route, so it is built as a designed trunk on Metal4 and
Metal5 with a non-default rule, and local trees below it. The trunk runs east
from the port along the bottom rows of the upper west (y = 1,502 um) to the
column gap. There it splits into a spine across the upper west (y = 1,690 um)
and a run down the gap, which feeds the west pin channels and the east pair's
channel by ribs, and turns east at y = 700 um through the open area to the
lane select, the builders and the rate FIFOs. The clock stage finds the bank
columns and the FIFOs in the layout and places the nodes from them. The nodes
in the column gap, the spine and the builder node stand on the 10 um lines
nearest the middle of the gap, of the band between the west column's halo
and the core's north edge, and of the space between the lane select and the
FIFOs. The FIFO node stands 500 um inside the east edge, level with the clock
muxes. The tap boxes are bounded by the same macros, the notch and the
outline. clk_mem and clk_cfg enter side
by side on the west edge and run as parallel trunks to the inner corner,
where the clk_mem-to-clk_cfg paths end. The clk_cfg tree is much smaller than
the clk_mem tree, so a matched delay after its root brings its insertion at
the bridge within 0.3 ns of clk_mem's in every mode, and no later than 3.0 ns
from its port.

clk_hr and clk_lr enter on the east edge halfway between the two FIFO pairs,
so both muxes are equally far from both ports. The two carrier trees are
matched to each other. The muxes' own synchronizer and enable flops are
clocked from a delay branch that arrives 0.35 ns ahead of the carrier sinks,
inside the same skew window. In scan_shift, clk_scan passes no glitch-free
mux on its way to the carriers, so a branch matched exactly to them in the
functional modes would arrive after them there, and the lead avoids that.

In scan_shift, clk_scan reaches each root through a branch with its own
delay, so that all trees together stay within the skew window. The clk_mem
tree is the longest of them, so clk_scan enters beside clk_mem and reaches
the west test muxes through one tap buffer, with no root buffer in front,
and the other branches are padded to it. The clk_scan insertion is then
about that of clk_mem plus one buffer.

Clock gating
============

Most clk_mem registers hold their value under an enable, and in the high_rate
workload most of them load in only a few cycles of every hundred. Every group
of clk_mem registers that share one load condition and hold at least 8 flops
is clocked through a clock gate of its own, which takes the place of the
group's hold muxes. The registers that stay clocked every cycle are listed
below with the reason.

* The carrier registers (the rate FIFO read side, the stream outputs and the
  glitch-free muxes' sequencers), because gating them would save about 1.2 mW
  in all, and each carrier tree must meet the skew window in both rates with
  one set of buffers behind its mux.
* The clk_cfg registers, because they would save about 0.8 mW and the clk_cfg
  tree is matched to clk_mem at the bridge.
* Every synchronizer and reset synchronizer stage.
* Groups of fewer than 8 flops, and registers that load in most cycles or in
  every cycle (data staging registers such as the lane and write data).

The gated groups are listed below by unit. Gates and flops are those of the
RTL. The load fraction (the share of cycles in which a group loads, weighted
by flops) and the saving are those of the estimate of run 037, which groups
the registers of the released netlist by their enable nets, so its groups
match the RTL's by unit but not one for one.

==================  ======  =====  ========  ==========  ==============================================
Unit                Gates   Flops  Load      Estimated   Registers gated
                                   fraction  saving
                                             (mW)
==================  ======  =====  ========  ==========  ==============================================
u_builder[0..3]     68      3,148  0.060     18.96       Input buffer entries, header shadow and fields,
                                                         idle count, pad length, raw word, hold,
                                                         leftover, FIFO word, CRC and randomizer
u_vc_table[0..3]    64      1,536  0.0001    12.15       Frame count of each VC
u_ingest            35      755    0.0003    5.09        Outstanding request records and head, drain
                                                         and drop counts
u_reader[0..3]      16      300    0.022     2.01        Header beats, chosen VC, block and word count,
                                                         offset
u_playback          5       314    0.221     1.81        Request and record, evaluation stage, pause
u_crossbar          4       256    0.113     1.64        Lane registers
u_bridge            3       90     0.009     0.68        clk_mem bus command, answer, SPACECRAFT_ID
u_descriptors       2       71     0.004     0.56        Bus staging registers
u_block_pool        4       32     -         -           Free block mask of each stream
u_rate_fifo[0..3]   4       72     0.403     0.28        Write pointer and its Gray copy
u_scheduler         1       12     0.116     0.05        Reader priority
Total               206     6,586  0.049     43.21
==================  ======  =====  ========  ==========  ==============================================

Gate cell and enables
---------------------

Each gate is the kit's sg13g2_slgcp_1 behind the clock_gate wrapper. Its
enable is the group's load condition, written once in the unit, and the
registers behind it load their next value on every edge that the gate passes,
so they have no hold mux. The test enable is scan_en, so the gate passes
every edge in shift, and in capture (test_mode high, scan_en low) each group
loads under its own enable, as in operation. A capture cycle therefore shows
a fault in logic that feeds only an enable. Release 1.2 took test_mode or
scan_en, which opened every gate in capture too (review item K8), and release
1.3 mends that in metal.

Every enable also holds while the unit's synchronized reset is asserted, so
each gate passes the clock during reset. The registers behind a gate keep
their asynchronous reset, which acts without a clock. The open gate gives the
bridge's registers with a synchronous reset their edge, and a simulation that
starts with the reset already low still resets every register on its first
clock edge. A synchronous clear of a unit (stream_flush) loads exactly the
registers that it loaded before the gating, because each enable is the
condition under which the ungated register changed. After reset release the
latch takes the enable while the clock is low, so the first rising edge loads
a group exactly when its load condition holds in that cycle.

Gates in the clock tree
-----------------------

Each region of the clk_mem tree (section Clock structure) has one tap for its
ungated sinks and, beside it on the same rib, gate branches that feed the
clock pins of the region's gates, eight at most to a branch, with a feed
buffer in front where the rib would drive more than eight loads. Each gate
stands at the middle of its registers and drives them through its own local
tree, which keeps the kit's fanout limit of 8. Placement spreads some groups
over the logic that reads them (the frame count of one VC over 2 mm), so a
gate whose registers span more than 400 um (width and height added) gets a
copy for each part, with the same enables and clock. A gated group has from 8 to 134 flops, so the gate
branch, the gate and its local tree take the place of the tap and the upper
levels of an ungated tree of several hundred sinks, and the gate adds no level
to the clk_mem insertion. Every tap and every gate is padded to the latest
of them, the taps in front of the tap buffer and the gates in front of their
clock pins, as the taps were before.

The gate's clock pin comes early on its registers by the gate and its local
tree (the lead, about 0.4 to 0.6 ns). The enable must be at the gate before
that earlier edge, less the gate's setup, at the slow corner, and must hold
after it at the fast corner. Launched in the same domain, the enable has

   8 ns - 0.24 ns - (late launch latency - early gate latency) - t_setup

where the launch latency carries the 5% late derate and the gate latency the
5% early one. Sign-off times these paths as clock gating checks in every mode.
The gates' clock pins are left out of the skew spread of a domain, which is
taken over register and macro clock pins, because they are held by those
checks instead.

Estimate
--------

The estimate is built from the sign-off power table of run 036 on the
released layout (typical corner, high_rate workload, 113.9 mW) and the
workload's activity, by scripts/gating_estimate.py, and is recorded as
run 037. Its parts are listed below. It counts no power for padding or for
the gate branches, which the sign-off power of the gated layout includes.

==========================================  ==========
Part                                        Power (mW)
==========================================  ==========
Before gating (run 036)                     113.91
Clock pins of the gated flops, saved        -28.40
Local tree of the gated flops, saved        -15.00
Hold muxes and their enable buffers         -0.19
Clock gates added (195)                     +0.39
After gating                                70.70
Target                                      85.00
==========================================  ==========

The gated flops' clock pins cost 4.86 uW each at 125 MHz on average, and
their share of the local tree 2.56 uW each, both saved in the cycles in which
the group does not load. The load fraction is taken from the static
probability of the enable, which stands for the share of cycles.

Sizes and margins
=================

Utilization
-----------

Utilization is the placed standard-cell area after the clock tree and repair,
filler cells excluded, divided by the area of the L-shaped core less the
macros. The target is 62%. For an L of box height H, the area is
0.75 x 1.5 H x H = 1.125 H^2. The routed layout of run 020, on the first
outline of 3,000 x 2,000 um, held 1.427 mm2 of cells after the tree and
repair on 2.764 mm2 of core less macros (51.6%), and 62% called for the
2,840 x 1,893 um outline of releases 1.0 and 1.1, where the routed layout
held 1.434 mm2 (62.27%). The clock gating of release 1.2 takes the hold muxes
out, and the gated layout on that outline held 1.361 mm2 after the tree
(run 039), about 59%. With the same core margins, 62% calls for the outline
of 2,805 x 1,870 um below, which the floorplan uses.

==========================  ===================  ===================  ===================
Figure                      First outline        Releases 1.0, 1.1    Release 1.2
==========================  ===================  ===================  ===================
Bounding box (3:2)          3,000 x 2,000 um     2,840 x 1,893 um     2,805 x 1,870 um
Area of the L               4.500 mm2            4.032 mm2            3.934 mm2
Core less macros            2.764 mm2            2.303 mm2            2.207 mm2
Core height of lower arm    983 um               929.88 um            918.54 um
==========================  ===================  ===================  ===================

A column of four facing pairs (975 um) does not fit the lower arm, which is
why the bank array has three pairs in the west column and one in the east
(section Bank array). The two rate FIFO pairs still fit the 918.54 um lower
arm, and the floorplan stops if the pairs come closer than 68 um. The cell area
of each new layout is measured again after the tree and repair, and the
outline is kept only while that area gives 62% within half a point.

SRAM read path
--------------

The bank output register sits at the DOUT pins with no logic in between,
because the SRAM's access takes most of the period. The budget at the slow
corner is built up below.

=====================================================  ================
Item                                                   Time (ns)
=====================================================  ================
Period                                                 8.00
Setup uncertainty, 3% of the period                    -0.24
Clock to DOUT, 6.42 to 6.56 ns, with 5% late derate    -6.74 to -6.89
Scan register setup (sg13g2_sdfrbpq_1)                 -0.33
Left for the DOUT wire and clock skew                  0.54 to 0.69
=====================================================  ================

The DOUT figures are those of the macro's slow-corner Liberty model, from
0.8 to 64 fF of load with a sharp clock. A clock slew of 0.6 ns at the macro
raises clock to DOUT to 6.73 ns, so the bank clock pins need sharp edges. A
register at the pins leaves a short DOUT wire, so most of the remainder covers
the skew between the macro clock pin and the register, and the derate on the
part of their clock paths that is not shared. The bank clocks are therefore
placed early by useful skew, within the skew window.

From the output register the read data have a whole cycle to the lane
register after the 8-to-1 select. The farthest output register, at the west
end of the top west pair, is 2.3 to 2.9 mm of wire from the lane registers,
against 1.7 mm in the first floorplan, which buffered wire and the select
cover in about 3.4 ns at most. The lane registers are up to 1.3 mm from the
builder input registers.

Clock insertion and skew
------------------------

The clk_mem insertion budget is listed below. A gated group's gate stands in
its local tree, where it takes the place of one buffer level of the ungated
trees (section Gates in the clock tree), so the gate's 0.25 ns is a part of
the local tree and no sink is delayed for it.

=================================  ==========
Part                               Time (ns)
=================================  ==========
Port buffer and test clock mux     0.50
Metal4 and Metal5 trunk, 3.8 mm    1.10
Local tree, clock gate included    1.25
Total                              2.85
Limit                              3.00
=================================  ==========

This leaves 0.15 ns of margin on the limit. The carrier trees are shorter but
pass a test clock mux, the glitch-free mux and a second test clock mux, and
are held to the same 3.0 ns. Every domain is held to the 0.6 ns skew window in
every mode.

Throughput
----------

Each stream sends one 1,028-octet CADU per 514 carrier cycles. The figures
that follow from it are listed below.

=====================================================  ==========  ==========
Figure                                                 High rate   Low rate
=====================================================  ==========  ==========
CADU period (us)                                       5.14        20.56
CADU period in clk_mem cycles                          642.5       2,570
Rate per stream (Gb/s)                                 1.6         0.4
Rate of the four streams (Gb/s)                        6.4         1.6
Ingest words per clk_mem cycle, four streams           0.79        0.20
clk_mem cycles between requests, four streams          161         643
Cycles to read one data field, one read per 2 cycles   254         254
=====================================================  ==========  ==========

At high rate the ingest is loaded to 79% of its one beat per cycle, and each
reader is busy 254 of 642.5 cycles. The queue banks see about 1.6 accesses
per cycle against 8, so refused reads cost little.

A block is reserved when its request is issued and becomes full when its
answer ends. At the largest stated latency that takes 2,000 cycles to the
first beat, up to 381 cycles behind the answers of the other three streams,
and 127 beats, 2,508 cycles in all. A stream at high rate uses one block per
642.5 cycles, so it has 2,508 / 642.5 = 3.9, that is 4 blocks waiting on the
memory. With one block being read and one full block ready at the next frame
boundary, it needs 6 of the 8 blocks that it owns. The two spare blocks keep
the full rate up to a latency of about (8 - 2) x 642.5 - 508 = 3,350 cycles.

IR drop
-------

The limit is 3% static drop per rail. The chip's own TopMetal2 straps add
their drop to the block's, so the block grid is designed for 2% from the
TopMetal2 crossings, and the remaining 1% is left to the chip. On the
routed layout of the 62% outline sign-off measured 0.17% on VDD and 0.12% on
VSS from the 406 and 392 crossings (run 028).

Size parameter
--------------

VC_COUNT is the number of VCs per stream, 4 to 16, with the default 16. VC
state lives in flops in vc_table, so VC_COUNT sets most of the logic. The
parameter is set once, from the first synthesis, to the value whose placed
cell count (the synthesized count times the placed-to-synthesized ratio of the
first placement) comes nearest 100,000. It stays at 16 if 16 is still under
that count. The measured counts and the chosen value are given in the runs
record.

Scan
====

The block has 16 scan chains of nearly equal length, stitched by placement
after the first global placement. A lockup latch stands wherever a chain
passes from one tree to another, and no chain ends on a synchronizer's first
stage. The clock gates take scan_en on their test enable.

Layout stages
=============

The layout is built in the stages listed below. Each stage saves its
database, and a stage is built again only when the content of its inputs
changes.

=============  ==============================================================
Stage          Work
=============  ==============================================================
Synthesis      Slow-corner mapping with registers kept as written
Floorplan      L outline, macros, pins, supply grid, scan flops
Placement      Regions, held bank output registers, scan stitching, repair
Clock trees    The designed trees of the clock structure, then setup and hold
               repair with a hold margin of 0.1 ns at the fast corner
Routing        Global route with repair on its parasitics, a stop while more
               than two global-route cells are crowded, antenna repair,
               detailed route
ECO            Hold in scan_shift, timed with the scan_shift constraints on
               extracted parasitics, mended by delay cells at the register
               inputs and an incremental route of the touched nets
Final          Fill cells without decap cells, extraction with sign-off's via
               resistance and slow and fast capacitance scaling, SPEF and SDF
               per corner, netlist, DEF, GDS
=============  ==============================================================

The stages time the flow's own constraints, in which scan_en and test_mode
are free, so hold in scan_shift between the rate FIFO pointers and their
clk_mem synchronizers (a crossing in operation) is first seen on the routed
layout and mended there. The global-route share of Metal3 is 0.25, because
0.30 left one global-route cell one track over at the corner of the east
rate FIFO pair on the first outline. The router keeps the congestion markers
of an earlier global route and reports them for a route that stores none, so
the route stage clears them before each global route. From release 1.4 up to
two crowded cells, each one track over, are let through to the detailed
router, whose violation check judges them. With the spare cells the global
route leaves one or two such cells at the mouths of the bank pin channels,
and which cells they are follows small changes of the placement.

Spare cells
===========

From release 1.4 the base layers hold spare cells, so that a later change
of a few gates can be made in metal alone. They stand in clusters, each of
the mix below, on the standard-cell rows.

The mix of one cluster is listed below. The plan had two each of the NAND2,
NOR2, AND2, inverter and buffer, but with them the layout held 62.62% after
the tree and repair (run 051), over the half point of the utilization rule, so
the second copies of these plainest gates were dropped, and a change that
needs two of one kind takes the second from the next cluster. The block's ECOs
change enables, state machines and counters, which are two-input gates, AND-OR
terms, a selector, a parity or carry term, a register and a gate of its clock,
with inverters and a buffer for polarity and drive. Two antenna diodes let a
long new wire be protected at its gate.

================  ==================  =====  ==========================================
Function          Cell                Count  Inputs
================  ==================  =====  ==========================================
NAND2             sg13g2_nand2_1      1      tied low
NOR2              sg13g2_nor2_1       1      tied low
AND2              sg13g2_and2_1       1      tied low
Inverter          sg13g2_inv_1        1      tied low
Buffer            sg13g2_buf_4        1      tied low
AOI21             sg13g2_a21oi_1      1      tied low
OAI21             sg13g2_o21ai_1      1      tied low
MUX2              sg13g2_mux2_1       1      tied low
XOR2              sg13g2_xor2_1       1      tied low
Reset flop        sg13g2_dfrbpq_1     1      D tied low, RESET_B tied high, CLK on a
                                             clk_mem leaf
Clock gate        sg13g2_slgcp_1      1      GATE, SCE and CLK tied low
Antenna diode     sg13g2_antennanp    2      tied low
Tie low           sg13g2_tielo        4      at most 8 spare inputs each
Tie high          sg13g2_tiehi        1      the flop's RESET_B
================  ==================  =====  ==========================================

A cluster is 18 cells of 221.4 um2. Its outputs are left open. The flop's
reset is held inactive, and at placement its clock pin joins the clock net of
the nearest register, most often a gated one, so that the tree builder gives
it a leaf like any register and keeps the fanout limit. Sign-off requires
every register to be clocked in every mode, from the placed layout on, and one
more sink on a tree costs little. The flop is kept from repair once the trees
are built. An ECO that needs it on the free-running clock moves its clock pin
to an ungated leaf. The clock gate's clock pin is tied low, so the gate adds
nothing to a tree until an ECO joins it to one. The diodes' pins are tied low
too, so that no pin of the block is left undriven, and an ECO cuts a diode off
its tie before it joins a net. The spare flops are in no scan chain. No tie
drives more than 8 spare inputs, the kit's fanout limit, because spare cells
and their tie nets are kept from repair, which would otherwise split them. The
tie nets are routed on Metal2 and above like every signal, so each spare input
joins its tie net by a Via1 of its own, which an ECO cuts.

The clusters stand on a staggered grid of 200 um: rows of sites 200 um
apart, sites 400 um apart in a row, and every other row shifted by 200 um,
so that the diamonds of 200 um (width plus height) round the sites tile the
plane. The grid's phase is the one of four by four that needs fewest
clusters, each grid point goes to the nearest row position, and further
clusters fill the row positions that the macros and the L's edges leave out
of reach, until every row position lies within 200 um of a cluster. A
cluster's cells are created after repair at placement and legalized with the
design's own cells, then locked and marked dont_touch, so that no repair,
resizing, buffer removal or filler pass changes them. The plan gives 65
clusters, more than the 50 that the grid alone would need on an open L,
because the bank columns, the FIFO pairs and the notch leave narrow strips
of rows that need their own clusters.

Metal-only ECO of release 1.3
=============================

Release 1.3 changes the design in metal only. The base layers of release 1.2
(commit 0c7f992) are taken as made: no cell is added, removed, moved or
resized, fill included. rtl/ holds the RTL of release 1.3, and one patch under
eco/ states the change, so that the base's RTL is that patch applied in
reverse. The base layout is built from that RTL with the flow above, and the
ECO stage starts from the base's final DEF.

Changes
-------

The two pin moves of the ECO are listed below. Each is the whole change of
one RTL line.

==================  ====  ====================  ====================================  ==========================
Instance            Pin   Old net               New net                               RTL change
==================  ====  ====================  ====================================  ==========================
_07876_ (or2_1)     A     test_mode (buffered)  scan_en (scan_enable_15)              test_enable = scan_en
u_ingest._1994_     B     s_axis_tready         ~drain_active (output of the drain    beat_valid takes
(and2_2)                  register              flag's buffer load_slew167197)        s_axis_tvalid & ~drain_active
==================  ====  ====================  ====================================  ==========================

The first makes the OR that formed the test enable take scan_en on both
inputs, so that the gates follow their enables in capture (review item K8).
The second mends the drain window (erratum E2 of release 1.2). A beat taken
in the window's last cycle reached the input register and was judged one
cycle later, outside the window, so it was counted in DROPPED_BEATS and set
IRQ_STATUS.beat_dropped. The input register now takes a beat only outside
the window. s_axis_tready is high whenever the window has ended, so the new
condition differs from the old one only in the window's last cycle.

Routing of the new connections
------------------------------

The old net loses the via onto the moved pin, together with every wire that
then leads nowhere. Where the old net goes on past that via, the via's upper
metal is kept, so that its layer does not change. Each new connection is
routed in a scratch session in which every other net is special, with its
wires as special shapes, because the router otherwise moves the wires of
nearby nets. A short connection runs to the nearest pin of its net. The OR's
pins A and B face each other 0.24 um apart on Metal1, and the router joins
them there. A long connection runs to the nearest Metal4 or Metal5 wire of
its net on those two layers alone. The drain flag's new wire (587 um, of
which 375 um on Metal5 and 212 um on Metal4) broke the antenna rule at the
AND's input on Metal3 (ratio 337 against 200), and the base holds no spare
diode, so its long pieces stand on the upper layers, which are made after
the wire is joined to its driver. The new wires are spliced into the base's
DEF, and the whole layout is checked again.

Masks
-----

The layers that differ from release 1.2 are Metal1 to Metal5 and Via1 to
Via4. Every front-end layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
those of release 1.2. The first change alone needs Metal1 and Via1. The
drain window needs the others.

Errata of release 1.3
---------------------

The idle offer (E1) is not mended in release 1.3. The reader decided in
IDLE_OFFER on ready_q, a registered copy of the ready flags, and its frame
register was the offer itself, so an idle header could still be taken one or
two cycles after a block of an enabled VC was closed, and an idle CADU then
went out ahead of the full block. Moving the loads of ready_q onto the ready
flags would have been a pure rewiring (172 pin moves), but it mends the
second of those cycles only. The strict fix needs new cells, and the base
layers of release 1.3 hold none. Release 1.4 makes it as section Frame
reader gives it.

RTL freeze
==========

The RTL is frozen at commit 1fbb2d6, the narrow frame-header bus. Every unit
of this specification is in it, the testbench passes all of its runs with
coverage of 100% of lines and 99.8% of branches, and the final netlist is
proved equal to it. After the freeze an RTL change needs a reason from a
report, a review item or a failing test, and is recorded with that reason.

Release 1.2 changes the RTL once after the freeze, for power: the clock gates
of section Clock gating, whose reason is the sign-off power table of the
released layout (run 037). The change keeps every register name and is
meant to keep the function of every register and port in the functional
modes. The final netlist is proved equal to the gated RTL. Against the RTL of
release 1.1, with the gates read as enables, the equivalence checker gave no
proof (run 038): it finds a difference only at the clock edge on which the
synchronized reset is released, where it lets a gated register load as the
reset ends, which the removal check at every register's reset pin rules out
in the layout, and with that edge held as reset it found no answer in 44
minutes. A lock-step simulation of both RTLs under every bench run found no
difference at any port or gated register.

Release 1.4 changes the RTL once more, for erratum E1, whose reason is the
directed test of the idle offer (run 044). The reader loses its 16 ready_q
registers in each stream and reads the ready flags directly, its frame
register keeps its name and is gated with not (frame_idle and any_ready) to
form the offer, IDLE_OFFER tests any_ready ahead of frame_ready, and the
frame_ready term leaves the choice load. Every other register keeps its name
and function. The change is stated in eco/release_1_4.patch, which applied in
reverse gives the RTL of release 1.3.

Release 1.5 changes the RTL for two faults. The service order is decided as
section Playback gives it, whose reason is the directed test of the service
order, which the RTLs of 1.3 and 1.4 fail. The descriptor SRAM's inputs come
from the registers of section Resets, whose reason is the check that every
input of the macro is driven by a register without an asynchronous clear,
which the synthesis of the RTL of 1.4 fails. The read pipelines of the
controller and the descriptor store take the added stage. The change is
stated in eco/release_1_5.patch, which applied in reverse gives the RTL of
release 1.4.
