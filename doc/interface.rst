====================================
Ogallala-PBM Interface Specification
====================================

.. sectnum::
   :suffix: .

The block ``ogallala_pbm`` takes file data from the mass-memory controller
over a 64-bit AXI4-Stream port, requests that data over a 48-bit valid/ready
channel, and sends four streams of CCSDS channel access data units (CADUs)
to the modulator, 16 bits per carrier cycle on each stream. The housekeeping
processor configures it over a 32-bit AXI4-Lite port. This document gives
everything that is seen at the ports and registers. The frame contents and
the internal organisation are given in the Ogallala-PBM Block Specification.

Ports
=====

All ports are listed below. The reset value is the value driven while the
logic behind the port is in reset. Streams 0 and 1 belong to carrier a, and
streams 2 and 3 to carrier b.

======================  ====  =====  ==========  =======  =========================================================
Port                    Dir   Width  Clock       Reset    Function
======================  ====  =====  ==========  =======  =========================================================
clk_mem                 in    1                           Main clock, 125 MHz
clk_cfg                 in    1                           Bus clock, 62.5 MHz, clk_mem divided by 2 with rising edges aligned
rst_mem_n               in    1      async                Reset of the clk_mem logic, active low
s_axis_tdata            in    64     clk_mem              Ingest data, first octet in [63:56]
s_axis_tuser            in    6      clk_mem              File ID of the beat
s_axis_tlast            in    1      clk_mem              Last beat of an answer
s_axis_tvalid           in    1      clk_mem              Beat valid
s_axis_tready           out   1      clk_mem     0        Beat taken
req_data                out   48     clk_mem     0        Read request {file_id[47:42], word_count[41:32], word_address[31:0]}
req_valid               out   1      clk_mem     0        Request valid
req_ready               in    1      clk_mem              Request taken
s_axil_awaddr           in    16     clk_cfg              Write byte address
s_axil_awvalid          in    1      clk_cfg              Write address valid
s_axil_awready          out   1      clk_cfg     0        Write address taken
s_axil_wdata            in    32     clk_cfg              Write data
s_axil_wstrb            in    4      clk_cfg              Write strobes
s_axil_wvalid           in    1      clk_cfg              Write data valid
s_axil_wready           out   1      clk_cfg     0        Write data taken
s_axil_bresp            out   2      clk_cfg     0        Write response
s_axil_bvalid           out   1      clk_cfg     0        Write response valid
s_axil_bready           in    1      clk_cfg              Write response taken
s_axil_araddr           in    16     clk_cfg              Read byte address
s_axil_arvalid          in    1      clk_cfg              Read address valid
s_axil_arready          out   1      clk_cfg     0        Read address taken
s_axil_rdata            out   32     clk_cfg     0        Read data
s_axil_rresp            out   2      clk_cfg     0        Read response
s_axil_rvalid           out   1      clk_cfg     0        Read data valid
s_axil_rready           in    1      clk_cfg              Read data taken
cfg_irq                 out   1      clk_cfg     0        Interrupt, high while any enabled status bit is set
rst_cfg_n               in    1      async                Reset of the clk_cfg logic, active low
clk_hr                  in    1                           Modulator high-rate word clock, 100 MHz, asynchronous
clk_lr                  in    1                           Modulator low-rate word clock, 25 MHz, asynchronous
rst_mod_n               in    1      async                Reset of the clock muxes and both carrier domains, active low
mod0_data, mod1_data    out   16     carrier a   0x0000   Stream 0 and 1 words, first octet in [15:8]
mod2_data, mod3_data    out   16     carrier b   0x0000   Stream 2 and 3 words, first octet in [15:8]
mod0_start..mod3_start  out   1      carrier     0        High on the first word (0x1ACF) of each CADU
mod_a_strobe            out   1      carrier a   0        Toggles with every new word of carrier a
mod_b_strobe            out   1      carrier b   0        Toggles with every new word of carrier b
mod_a_rate              out   1      carrier a   1        Rate of carrier a words (1 follows clk_hr, 0 follows clk_lr)
mod_b_rate              out   1      carrier b   1        Rate of carrier b words
test_mode               in    1      static               Test mode, 0 in operation
scan_en                 in    1      clk_scan             Scan shift enable, 0 in operation
scan_in                 in    16     clk_scan             Scan chain inputs
scan_out                out   16     clk_scan    0        Scan chain outputs
clk_scan                in    1                           Scan shift clock, 20 MHz, shift mode only
======================  ====  =====  ==========  =======  =========================================================

The block has no other ports. Every input except the clocks, the resets and
test_mode is sampled on the rising edge of its clock, and every output
changes after the rising edge of its clock. The carrier clock of a port is
clk_hr while the carrier runs at high rate and clk_lr while it runs at low
rate, as seen at the block's port. scan_in is unused and scan_out is held low
until the scan chains are stitched.

The external delays that the block is timed against are listed below. They
are measured from the rising edge of the port's clock at the block boundary.

======================================  ==========  ==========  ============
Ports                                   Clock       Input (ns)  Output (ns)
======================================  ==========  ==========  ============
s_axis inputs, req_ready                clk_mem     4.0
s_axis_tready, req_data, req_valid      clk_mem                 3.6
s_axil_*, cfg_irq                       clk_cfg     6.4         6.4
mod* at high rate                       clk_hr                  4.5
mod* at low rate                        clk_lr                  18.0
scan_in, scan_out in operation          clk_mem     4.0         3.6
every port in scan shift                clk_scan    20.0        20.0
======================================  ==========  ==========  ============

Ingest
======

Transfer
--------

A beat is taken on a rising edge of clk_mem where s_axis_tvalid and
s_axis_tready are both high. s_axis_tready is high in every cycle in which
the clk_mem logic is out of reset, because every beat already has a place
reserved for it and the queue write of the ingest always wins its bank. There
is no TKEEP, so every beat carries eight octets. Octet 0 of a beat (the first
octet sent) is s_axis_tdata[63:56].

Matching beats to requests
--------------------------

Every request that the block issues leaves a record in an outstanding-request
queue, in issue order. Each beat belongs to the oldest record. The record
holds the stream, the virtual channel (VC), the block of 128 queue words, the
word count and the file ID of its request. A beat is handled as the table
below shows.

=======================================  =====================================================
Beat                                     Outcome
=======================================  =====================================================
File ID matches, count not reached       Written at the next word of the record's block
File ID differs from the record          Dropped and counted
word_count beats already kept            Dropped and counted
No record outstanding                    Dropped and counted
s_axis_tlast high                        Handled as above, and then the record (if any) ends
=======================================  =====================================================

A dropped beat increments DROPPED_BEATS and sets IRQ_STATUS.beat_dropped.
When a record ends, its block is closed as full with the number of words
written (1 to 127) and queued on the record's VC. If no word was written, the
block returns to the free list and no frame is sent for it. A block closed
with fewer than 127 words is sent with an idle packet in the rest of its data
field. The k-th kept beat of a record is taken as the word at the request's
word_address plus k. The block checks the file ID and the count, never the
address. During the drain window that follows rst_mem_n, every beat is
discarded without being matched or counted (see Resets).

Request channel
===============

A request is taken on a rising edge of clk_mem where req_valid and req_ready
are both high. Once req_valid is high, it stays high and req_data stays
unchanged until the request is taken. req_ready may be low for any number of
cycles. req_data is packed as shown below.

============  =============  =============================================================
Bits          Field          Meaning
============  =============  =============================================================
[47:42]       file_id        File ID of the descriptor, repeated in s_axis_tuser of the answer
[41:32]       word_count     Number of 64-bit words, 1 to 127
[31:0]        word_address   Address of the first 64-bit word in the mass memory
============  =============  =============================================================

Each request fills exactly one queue block, and a block is never the target of
two requests. Each request asks for min(127, remaining) words of its
descriptor. At most 32 requests are outstanding, one for each block, so at
most 4,064 words are owed to the block at any time. No request is issued while
CONTROL.playback_enable is 0, while the clk_mem logic is in reset, or during
the drain window that follows rst_mem_n.

Memory controller assumptions
-----------------------------

The block relies on the following behaviour of the memory controller. A
testbench model of the controller must keep to it.

* Answers come in the order in which the requests were taken.
* Each request is answered by one AXI4-Stream packet of word_count beats, with
  s_axis_tuser equal to the request's file_id on every beat and s_axis_tlast
  high on the last beat only.
* The first beat of an answer is presented at most 2,000 clk_mem cycles after
  its request was taken, counting only cycles in which s_axis_tready is high.
* The controller is not reset by rst_mem_n. Answers that it owes when
  rst_mem_n is asserted are held until s_axis_tready is high again and are
  then delivered within 6,064 clk_mem cycles after the release (2,000 cycles
  of latency and 4,064 beats).

Answers that break these rules (short, long or with the wrong ID) are handled
as the ingest section states and never corrupt another VC's block.

AXI4-Lite
=========

Transfers
---------

The port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit data, and
without protection signals. The write address and the write data may arrive in
either order or together. The block serves one transfer at a time. Each of
s_axil_awready, s_axil_wready and s_axil_arready stays low from its handshake
until the response of that transfer is taken. When a read and a write are
both pending, the order in which they are served is free.
Address bits [1:0] are ignored. s_axil_bvalid and s_axil_rvalid stay high
until their ready is high. A read that is answered with SLVERR returns
s_axil_rdata = 0.

The responses are given in the table below.

=======================================================  ==========  ======================================
Transfer                                                 Response    Effect
=======================================================  ==========  ======================================
Read or write of a mapped register                       OKAY        As the register table says
Write of a read-only register                            OKAY        None
Address that no register decodes                         SLVERR      None
Write with s_axil_wstrb other than 4'b1111               SLVERR      None, the write is not forwarded
VC_CONFIG write with VCID 63                             SLVERR      None
DESC_CONTROL write with vc at VC_COUNT or above          SLVERR      None
Register of the clk_mem side while it is in reset        SLVERR      None
=======================================================  ==========  ======================================

A write with s_axil_wstrb other than 4'b1111 is answered with SLVERR at every
address, read-only registers included.

Registers at 0x0000 to 0x000C are held in clk_cfg. Every other address is
forwarded to the clk_mem logic. Every transfer is answered within 32 clk_cfg
cycles after it is taken, not counting the cycles in which the response of
an earlier transfer waits for its ready.

Interrupt
---------

cfg_irq is high while IRQ_STATUS & IRQ_ENABLE is not zero. It is a clk_cfg
register, so it follows a change of either register within two clk_cfg
cycles.

Registers
=========

Address map
-----------

All registers are 32 bits wide, and reserved bits read 0. The register map is
listed below. In the access column, RO is read-only, RW is read and write, W1C
bits are cleared by writing 1, and WC registers are cleared by any write.

==========================  ================  =======  ===========  ==============================================
Address                     Name              Clock    Access       Function
==========================  ================  =======  ===========  ==============================================
0x0000                      ID                clk_cfg  RO           Identification
0x0004                      IRQ_STATUS        clk_cfg  W1C          Events
0x0008                      IRQ_ENABLE        clk_cfg  RW           Interrupt enables
0x000C                      SCRATCH           clk_cfg  RW           Free for software
0x0100                      CONTROL           clk_mem  RW           Playback enable and replay flag
0x0104                      SPACECRAFT_ID     clk_mem  RW           Spacecraft ID of every frame
0x0108                      RATE_SELECT       clk_mem  RW           Requested rate of each carrier
0x010C                      RATE_STATUS       clk_mem  RO           Rate in force and switch busy
0x0110                      PAUSE_LO          clk_mem  RW           Pause bits of descriptors 0 to 31
0x0114                      PAUSE_HI          clk_mem  RW           Pause bits of descriptors 32 to 63
0x0118                      DROPPED_BEATS     clk_mem  RO, WC       Count of dropped ingest beats
0x011C                      FREE_BLOCKS       clk_mem  RO           Free blocks of each stream
0x0120                      STATUS            clk_mem  RO, W1C      Drain window and underrun status
0x0400 + 0x100s + 0x10v     VC_CONFIG         clk_mem  RW           Enable and VCID of VC v of stream s
0x0404 + 0x100s + 0x10v     VC_FRAME_COUNT    clk_mem  RO           Frame count of VC v of stream s
0x0408 + 0x100s + 0x10v     VC_STATUS         clk_mem  RO           Blocks and owner of VC v of stream s
0x1000 + 8n                 DESC_ADDRESS      clk_mem  RW           Word address of descriptor n
0x1004 + 8n                 DESC_CONTROL      clk_mem  RW           Control word of descriptor n
==========================  ================  =======  ===========  ==============================================

In the per-VC registers s is 0 to 3 and v is 0 to VC_COUNT - 1. The offset
0xC of each VC and every VC at VC_COUNT or above are unmapped. In the
descriptor registers n is 0 to 63.

ID
--

The ID register holds a constant.

=======  ========  ======  ============  =============================================
Bits     Name      Access  Reset         Function
=======  ========  ======  ============  =============================================
[31:0]   id        RO      0x5042_0100   "PB" and version 1.0
=======  ========  ======  ============  =============================================

IRQ_STATUS and IRQ_ENABLE
-------------------------

Each status bit is set by its event and cleared by writing 1. When an event
and a clear of the same bit fall in one cycle, the bit stays set. IRQ_ENABLE
has the same layout, with RW bits that reset to 0. The status bits are listed
below.

=======  =============  ======  =====  ===============================================================
Bits     Name           Access  Reset  Set when
=======  =============  ======  =====  ===============================================================
[0]      file_done      W1C     0      A descriptor write-back stores remaining = 0
[1]      beat_dropped   W1C     0      The ingest drops a beat
[2]      underrun       W1C     0      A stream's rate FIFO runs empty inside a CADU
[3]      drain_done     W1C     0      A drain window ends
[31:4]   reserved       RO      0
=======  =============  ======  =====  ===============================================================

file_done is set by the write-back of the file's last request, a few cycles
after req_valid rises for it, whether or not req_ready has taken it. It does
not mark the transmission of the file's last frame.

SCRATCH
-------

SCRATCH is a plain 32-bit register with no effect on the design.

=======  ========  ======  =====  ===================================
Bits     Name      Access  Reset  Function
=======  ========  ======  =====  ===================================
[31:0]   scratch   RW      0      Read back as written
=======  ========  ======  =====  ===================================

CONTROL
-------

The fields of CONTROL are listed below.

=======  ================  ======  =====  ===============================================================
Bits     Name              Access  Reset  Function
=======  ================  ======  =====  ===============================================================
[0]      playback_enable   RW      0      1 lets the playback controller issue requests
[1]      replay_flag       RW      1      Replay flag of every data frame
[31:2]   reserved          RO      0
=======  ================  ======  =====  ===============================================================

Clearing playback_enable stops new requests. Outstanding requests are still
answered, and every block already queued is still sent. replay_flag is read
at the start of each frame.

SPACECRAFT_ID
-------------

The spacecraft ID is read at the start of each frame.

=======  ========  ======  =====  ===============================================================
Bits     Name      Access  Reset  Function
=======  ========  ======  =====  ===============================================================
[7:0]    scid      RW      0      Spacecraft ID of every frame, idle frames included
[31:8]   reserved  RO      0
=======  ========  ======  =====  ===============================================================

RATE_SELECT and RATE_STATUS
---------------------------

A change of a RATE_SELECT bit starts a live rate switch of that carrier, as
the modulator section describes. The fields of RATE_SELECT are listed below.

=======  ========  ======  =====  ===============================================================
Bits     Name      Access  Reset  Function
=======  ========  ======  =====  ===============================================================
[0]      rate_a    RW      1      Requested rate of carrier a (1 high, 0 low)
[1]      rate_b    RW      1      Requested rate of carrier b
[31:2]   reserved  RO      0
=======  ========  ======  =====  ===============================================================

RATE_STATUS shows each carrier's state after synchronization into clk_mem,
so it lags the ports by a few clk_mem cycles. Its fields are listed below.

=======  ========  ======  ===============================================================
Bits     Name      Access  Function
=======  ========  ======  ===============================================================
[0]      rate_a    RO      mod_a_rate
[1]      rate_b    RO      mod_b_rate
[2]      busy_a    RO      1 while RATE_SELECT differs from rate_a, from step 1 of a rate
                           switch of carrier a until one cycle of N before step 5, and from
                           rst_mod_n until one carrier cycle before the carrier's first word
[3]      busy_b    RO      As busy_a, for carrier b
[31:4]   reserved  RO      0
=======  ========  ======  ===============================================================

A RATE_SELECT write during a switch is taken when that switch ends. A bit
written back to its old value during a switch therefore causes a second switch
back. A bit that is changed and changed back before the carrier has started a
switch may cause a switch there and back, or none.

PAUSE_LO and PAUSE_HI
---------------------

A set pause bit keeps its descriptor from being served. The pause bits are
held outside the descriptor memory, so setting or clearing one never touches
a descriptor or cancels a write-back.

==========  ========  ======  =====  ===============================================================
Register    Bits      Access  Reset  Function
==========  ========  ======  =====  ===============================================================
PAUSE_LO    [31:0]    RW      0      Bit n pauses descriptor n
PAUSE_HI    [31:0]    RW      0      Bit n pauses descriptor 32 + n
==========  ========  ======  =====  ===============================================================

After a pause bit is set, at most one more request of that descriptor can be
taken on the request channel.

DROPPED_BEATS
-------------

The count of dropped beats saturates at 0xFFFF. Any write clears it. A drop
in the cycle of the clearing write leaves the count at 1.

=======  ==============  ======  =====  ===============================================================
Bits     Name            Access  Reset  Function
=======  ==============  ======  =====  ===============================================================
[15:0]   dropped_beats   RO, WC  0      Beats dropped since the last clear
[31:16]  reserved        RO      0
=======  ==============  ======  =====  ===============================================================

FREE_BLOCKS
-----------

Each stream owns 8 of the 32 queue blocks. The free blocks of each stream are
shown as listed below.

==========  ========  ======  =====  ===============================================================
Bits        Name      Access  Reset  Function
==========  ========  ======  =====  ===============================================================
[4s+3:4s]   free_s    RO      8      Free blocks of stream s, 0 to 8
[31:16]     reserved  RO      0
==========  ========  ======  =====  ===============================================================

STATUS
------

The fields of STATUS are listed below.

=======  ==============  ======  =====  ===============================================================
Bits     Name            Access  Reset  Function
=======  ==============  ======  =====  ===============================================================
[0]      drain_active    RO      1      1 during the drain window after rst_mem_n
[7:1]    reserved        RO      0
[11:8]   underrun        W1C     0      Bit 8 + s is set by an underrun of stream s
[31:12]  reserved        RO      0
=======  ==============  ======  =====  ===============================================================

An underrun that falls in the cycle of a clearing write leaves its bit set.

VC_CONFIG
---------

Each stream has VC_COUNT virtual channels, whose settings are listed below.

=======  ========  ======  =====  ===============================================================
Bits     Name      Access  Reset  Function
=======  ========  ======  =====  ===============================================================
[0]      enable    RW      0      1 lets the VC be served and sent
[7:1]    reserved  RO      0
[13:8]   vcid      RW      0      VCID sent in the frames of this VC, 0 to 62
[31:14]  reserved  RO      0
=======  ========  ======  =====  ===============================================================

A write with vcid = 63 is answered with SLVERR and changes nothing, because
VCID 63 is reserved for idle frames. Software must give the VCs of one stream
distinct VCIDs. The block does not check this.

A VC_CONFIG write reads back at once. The frame reader applies it at the
stream's next frame boundary, so a frame in progress keeps the VCID and the
enable it started with. The playback controller uses the new enable from its
next request decision on. A disabled VC keeps its queued blocks, and they are
sent when it is enabled again.

VC_FRAME_COUNT
--------------

The frame count advances by one, modulo 2^24, each time the frame reader
takes a full block of the VC at a frame boundary.

=======  ============  ======  =====  ===============================================================
Bits     Name          Access  Reset  Function
=======  ============  ======  =====  ===============================================================
[23:0]   frame_count   RO      0      VC frame count of the VC's next frame
[31:24]  reserved      RO      0
=======  ============  ======  =====  ===============================================================

VC_STATUS
---------

The queue state of each VC is shown as listed below.

=========  ===============  ======  =====  ==========================================================
Bits       Name             Access  Reset  Function
=========  ===============  ======  =====  ==========================================================
[3:0]      full_blocks      RO      0      Full blocks queued, 0 to 8
[7:4]      reserved         RO      0
[11:8]     reserved_blocks  RO      0      Blocks reserved for outstanding requests, 0 to 8
[15:12]    reserved         RO      0
[16]       owned            RO      0      1 while a descriptor owns the VC
[22:17]    owner            RO      0      Index of the owning descriptor
[31:23]    reserved         RO      0
=========  ===============  ======  =====  ==========================================================

DESC_ADDRESS and DESC_CONTROL
-----------------------------

Each of the 64 descriptors is a 64-bit word in a single-port SRAM, written by
the bus and by the playback controller's write-back. The SRAM is not cleared
by any reset, so its contents are undefined after power-up and are kept
through rst_mem_n. Software must write DESC_CONTROL of every descriptor
before the first setting of CONTROL.playback_enable. The fields are listed
below.

=============  =======  ==========  ======  ==================================================
Register       Bits     Name        Access  Function
=============  =======  ==========  ======  ==================================================
DESC_ADDRESS   [31:0]   address     RW      Word address of the next request
DESC_CONTROL   [31]     enable      RW      1 while the file is to be played
DESC_CONTROL   [30:29]  stream      RW      Stream of the file
DESC_CONTROL   [28:25]  vc          RW      VC of the file within its stream
DESC_CONTROL   [24:19]  file_id     RW      File ID of the requests
DESC_CONTROL   [18:0]   remaining   RW      Words still to be requested
=============  =======  ==========  ======  ==================================================

A DESC_ADDRESS write goes to one staging register, which all 64 descriptors
share and which resets to 0. A DESC_CONTROL write to descriptor n stores the
staging register and the written word in descriptor n as one 64-bit write.
Software therefore writes DESC_ADDRESS and then DESC_CONTROL of the same
descriptor, and a DESC_CONTROL write on its own also stores the staged
address. A read of either register returns the stored half of descriptor n.

The two halves are read by separate transfers, and a write-back between them
pairs an old half with a new one. Every write-back lowers remaining, so a
pair is consistent when two reads of DESC_CONTROL, taken before and after the
DESC_ADDRESS read, agree.

Modulator ports
===============

Words
-----

Each stream sends one 16-bit word on every rising edge of its carrier clock.
A CADU is 514 words, the first octet in [15:8] of each word, and word 0 of a
CADU is 0x1ACF with modN_start high. modN_start is low on every other word.
The carrier's strobe (mod_a_strobe or mod_b_strobe) toggles with every new
word of the carrier, so in steady running it toggles on every carrier clock
edge. The words of the two streams of a carrier change together.

Each output runs a 514-word CADU grid whenever its carrier is out of reset. A
CADU starts only at word 0 of the grid and only when the rate FIFO holds at
least 16 32-bit words of it. Otherwise the output sends a whole fill period of
514 fill words and tries again at the next word 0. A fill word is 0x0000 with
modN_start low, and the strobe still toggles with it. A builder always has an
idle frame to send, so fill is seen only after a reset, a flush or an
underrun.

Sampling
--------

The modulator samples modN_data, modN_start and the carrier's strobe on the
rising edge of clk_hr while mod_x_rate is 1, and on the rising edge of clk_lr
while it is 0. It takes a word when the strobe differs from the value of the
last word that it took. The ports are valid within the external delays of the
port section, against the same clock.

Live rate switch
----------------

A change of RATE_SELECT for carrier x switches the carrier between clk_hr and
clk_lr while both keep running. The old clock is called O and the new clock N.
The steps are listed below, with the time of each from the change of
mod_x_rate. A range runs from the earliest to the latest time, which depend
on the phase between the two clocks.

====  ======================================================================  ==========  ==========
Step  Event                                                                   Low to      High to
                                                                              high (ns)   low (ns)
====  ======================================================================  ==========  ==========
1     The carrier sends its last old word and then stops advancing words.     -80         -20
      Data, start and strobe are held.
2     mod_x_rate changes on the second edge of O after the last old word.     0           0
3     The mux select changes 6 cycles of O after step 2. O gives 2 more       320         80
      edges while the select passes its synchronizer, and stops after the
      second, 8 cycles of O after step 2.
4     After 40 to 50 ns (low to high) or 85 to 125 ns (high to low)           360 to 370  165 to 205
      without edges, N gives its first edge.
5     The first new word is sent on the 12th edge of N, 11 cycles of N        470 to 480  605 to 645
      after its first.
====  ======================================================================  ==========  ==========

The modulator must change over to sampling on N within 150 ns after it first
samples the new value of mod_x_rate, and it may do so at any moment in that
time.
Data and strobe stay still from step 1 to step 5, so every sample taken
during the change-over shows the last old word and takes no new one. The
first new word changes on an edge of N, which the modulator then samples.
The modulator first samples the new rate one cycle of O after step 2, so it
has changed over at most 40 + 150 = 190 ns (low to high) or 10 + 150 = 160 ns
(high to low) after step 2. This leaves a margin of at least 470 - 190 =
280 ns before the first new word. No word is lost during the hold, because
the rate FIFO absorbs the words that the builders write meanwhile.

After rst_mod_n each carrier starts on clk_hr with mod_x_rate at 1, because
its sequencer needs a running carrier clock to load the request. While
rst_mod_n is low each mux passes clk_hr, so that the carrier logic also takes
its reset values on clock edges. The carrier sends no word until it has
loaded RATE_SELECT, and its ports keep their reset values until then. When
RATE_SELECT asks for low rate, an ordinary switch (steps 2 to 5) follows
first, so the first word after rst_mod_n is sent at the requested rate.
Software that needs the rate in force reads RATE_STATUS and waits until the
rate bit equals RATE_SELECT and the busy bit is 0.

Requests that meet
==================

Queue and descriptors
---------------------

The outcome wherever two requests can meet on one address or resource is
given below.

=================================  ======================================================================
Requests                           Outcome
=================================  ======================================================================
Ingest write, read, one bank       The ingest write is done, and the read is repeated in the next cycle.
Two reads, one bank                The reader granted least recently reads, and the other repeats its
                                   read in the next cycle.
Ingest write, read, one block      Cannot occur. A block is read only after it is closed, and its last
                                   write reaches the SRAM before any read of it.
Close and take, one VC             Both take effect. A block closed in a cycle can be taken from the next
                                   cycle on.
Reserve, close, take, one VC       All take effect in the same cycle, and no count is lost.
Free and reserve, one stream       Both take effect in the same cycle.
Early TLAST                        The record ends, and its block is closed at the written length, or
                                   freed if it holds no word.
Beat against its reservation       A beat with the wrong file ID or past the count is dropped and
                                   counted, and the record's block is not written.
Bus write, write-back              The bus write wins, and the write-back for that index is dropped. The
                                   request already issued stays outstanding, and its answer fills the
                                   block that it reserved.
Bus write, controller read         The controller serves the value that it read, and the bus write then
                                   wins as above.
Bus read, write-back               The read returns the old or the new value, in a free order.
Staged address                     The staging register is stored with every DESC_CONTROL write,
                                   whichever descriptor it names.
Bus write to an owner              The VC is released if the new word has enable 0, remaining 0, or
                                   names another stream or VC.
Pause bit, write-back              The write-back is done. At most one more request of the descriptor is
                                   taken.
VC_CONFIG write, active VC         Applied by the frame reader at the stream's next frame boundary.
RATE_SELECT write, switch          Taken when the switch in progress ends.
Event, W1C clear, one bit          The bit stays set.
Drop, DROPPED_BEATS clear          The count is 1 after the cycle.
AXI4-Lite read and write           Served one at a time, in a free order.
=================================  ======================================================================

A descriptor is served when it is enabled, not paused and has remaining
above 0, when its stream has a free block, and when its VC is enabled and has
no owner or is owned by this descriptor. The first request of a descriptor to
an unowned VC makes it the owner. The owner is released when a write-back
stores remaining = 0, which also clears the descriptor's enable bit and
raises file_done. The service order is given in the Ogallala-PBM Block
Specification, section Playback.

Transfers between clocks
------------------------

The outcome of a reset of one side during a transfer between clocks is given
below.

=============================  ==========  ==============================================================
Transfer                       Reset       Outcome
=============================  ==========  ==============================================================
Forwarded bus access           rst_mem_n   Answered with SLVERR. A write is done whole or not at all, and
                                           a clk_mem register is then reset anyway.
Forwarded bus access           rst_cfg_n   No response is given. The clk_mem half drops the access if it
                                           has not started it, and a write is done whole or not at all.
Rate FIFO data                 either      Both sides are flushed as one reset unit (see Resets).
Rate request                   rst_mem_n   RATE_SELECT returns to 2'b11, so a carrier at low rate switches
                                           to high rate.
Rate request                   rst_mod_n   The carrier restarts on clk_hr and switches to the rate that
                                           RATE_SELECT requests before its first word.
Rate and underrun status       rst_mod_n   RATE_STATUS shows rate 1 and busy while the carrier is in
                                           reset, and busy until one carrier cycle before its first
                                           word.
Events into IRQ_STATUS         either      Events of the side in reset are lost.
=============================  ==========  ==============================================================

Between the release of rst_mem_n and the moment the bus side sees it (at most
4 clk_cfg cycles), a forwarded access can be answered either way. Its effect
always matches its response, so an access answered with SLVERR has no effect.

Resets
======

Each reset port is asserted asynchronously and released through a reset
synchronizer in each clock that it drives. Every reset must be held low for
at least 1.0 us. The resets may be asserted and released in any order and at
any time relative to each other. clk_mem, clk_cfg, clk_hr and clk_lr must run
while any reset is asserted, because the synchronous resets and the reset
unit's handshake need their edges.

Effect of each reset
--------------------

The effect of each reset on its own is given below.

============  ===============================================================================================
Reset         Effect
============  ===============================================================================================
rst_mem_n     Resets every clk_mem register: the queue, the outstanding-request queue, the VC tables, the
              playback controller, the pause bits, the builders and readers, and the registers at 0x0100 and
              above. The descriptor SRAM keeps its contents. Each rate FIFO is flushed with its builder and
              reader as one reset unit. The outputs keep running and send fill.
rst_cfg_n     Resets ID, IRQ_STATUS, IRQ_ENABLE, SCRATCH and the clk_cfg half of the bridge. The clk_mem half
              drops a half-done access. Traffic continues, and descriptors, VC settings and clk_mem registers are
              unchanged.
rst_mod_n     Resets both glitch-free muxes and both carriers' outputs, and flushes every rate FIFO with its
              builder and reader through the reset unit. The clk_mem registers, the queue and the requests are
              unchanged.
============  ===============================================================================================

When resets overlap, each domain behaves as it does for its own reset, and a
reset unit stays flushed until both of its sides are out of reset and have
seen each other's release.

Ports during reset
------------------

No port takes a transfer while the logic behind it is in reset. The table
below gives what the ports show during each reset. During rst_mem_n alone the
AXI4-Lite port keeps working for the clk_cfg registers, and only its
forwarded accesses are refused.

============  ===============================================================================================
Reset         Ports
============  ===============================================================================================
rst_mem_n     s_axis_tready and req_valid are low. Forwarded bus accesses are answered with SLVERR.
rst_cfg_n     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid and cfg_irq are low.
rst_mod_n     Every mod port holds its reset value: data 0x0000, start 0, strobe 0 and rate 1.
============  ===============================================================================================

Minimum reset length
--------------------

The longest chain that a reset must clear is the reset unit of a rate FIFO,
whose far side may run on the 25 MHz clk_lr and may be in the middle of a live
rate switch. The worst case is built up below.

======================================================  ========  ======  =========
Step                                                    Clock     Edges   Time (ns)
======================================================  ========  ======  =========
Reset synchronizer asserts                              any       0       0
Carrier clock stopped in a live rate switch                               125
Flush request seen by the far side                      clk_lr    3       120
Acknowledge seen by the near side                       clk_lr    3       120
Synchronous flush of reader, reads in flight, builder   clk_mem   8       64
Synchronous reset of the bridge's launching flops       clk_cfg   2       32
Total                                                                     461
======================================================  ========  ======  =========

Each crossing takes up to three edges of the receiving clock (two
synchronizer stages and the edge in flight), and both legs of the handshake
are taken at the slowest clock. The minimum of 1.0 us is more than twice
this total. A shorter reset is outside this specification.

After each reset
----------------

s_axis_tready rises within 4 clk_mem cycles after rst_mem_n rises, and the
AXI4-Lite ready signals rise within 4 clk_cfg cycles after rst_cfg_n rises. An
access presented in the first cycle after a release waits for its ready and
then completes normally.

After rst_mem_n is released, a drain window follows, which ends
DRAIN_CYCLES = 8,192 clk_mem cycles after s_axis_tready rises. A beat taken at
the 8,192nd edge after that rise or later is matched, and every earlier beat
is discarded without being counted. During the window no request is issued
and STATUS.drain_active is 1.
When it ends, drain_done is raised. The window is longer than the 6,064
cycles that the memory controller may still need for its owed answers (see
Memory controller assumptions), so a stale answer is never taken as data for
a new request. Playback resumes only when software sets
CONTROL.playback_enable again, and the VC settings and frame counts start
from their reset values.

After a flush of a reset unit, the output sends fill until the first CADU
that the builder writes after the flush, and that CADU starts at word 0 of
the grid. A flush of the clk_mem side alone (rst_mem_n) does not move the
grid. rst_mod_n restarts it, and its first period starts with the carrier's
first word after the reset. The following is also seen at the ports:

* The CADU that was being sent is cut short from the fourth carrier edge
  after rst_mem_n falls at the latest, and the rest of its period is fill.
* The frame that the builder was making is lost, and so is the block that the
  reader holds. That block returns to the free list, and the reader starts
  its next frame on a block boundary with full credit.
* At most three frames are lost in one flush: the cut CADU, the frame being
  made and the frame whose block the reader holds. After a flush by
  rst_mod_n or an underrun, the VC frame counts are not rewound, and the idle
  count of VC 63 is kept. The first whole CADU of a VC after the flush
  therefore carries a count 1 to 4 above the VC's last whole CADU before it,
  and a receiver sees a gap in the count of each VC that lost a frame. After
  rst_mem_n every count starts again from 0.
* The data of a lost block is not resent. The next frame of that VC starts
  with the next block of its file.

An underrun inside a CADU is handled as a flush of the stream's reset unit.
The rest of the CADU period is fill, STATUS.underrun of the stream and
IRQ_STATUS.underrun are set, and the stream continues as after a flush.
