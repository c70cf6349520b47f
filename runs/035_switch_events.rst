====================================================
035: Probed Timing-Check Events of the Rate Switches
====================================================

.. sectnum::
   :suffix: .

Run 030 left eight setup events outside the synchronizer first stages of the
live rate switch simulation, at three flops, and matched them to the scan
chains by chain order alone. Each event was probed here in a repeat of the
run that showed it, with the same netlist and SDF of the released layout
(run 028, read from ``build/final``, whose netlist and SDF files are byte
for byte those that run 030 read), the same seed and the simulator command
templates that make exports for ``make switch-sim-final``. The probe is the
new ``--probe INSTANCE@TIME`` option of ``scripts/switch_sim.py``. The five
repeats (slow seeds 1 to 3, fast seeds 1 and 2, one at a time with 4
simulator threads, 186 to 216 s each) passed with the figures of run 030,
and each timing-check report is byte for byte the one of run 030, so the
probe did not change the simulation.

All eight events are the mechanism that run 024 traced. The data pin is the
scan data input (SCD), its scan enable is low, and SCD is driven through a
lockup latch by a synchronizer of a glitch-free mux on a modulator clock. In
every event the flop took D.

Probe
=====

The probe traces the netlist from the flop's SCD input back through
buffers and inverters. Where it meets a latch, it goes on from the latch's D
input to the register that drives it, and it follows each clock pin back to
its port through the functional input of the test clock muxes. It then
prints the flop's CLK, D, SCD, SCE, Q and scan mux output, the latch's D,
GATE_N and Q, the driver's CLK and Q, and the clk_mem, clk_hr, clk_lr and
scan_en ports at every change from 60 ns before to 200 ns after the given
time. The timing-check report gives the time of the data change, so the
checked edge is the next rising CLK edge. The data pin is the one that
changed at the reported time, and the SDF setup limit of that pin and edge
is printed beside it. D is read at the edge and Q just before the next
edge. The repeat of slow seed 1 ran as follows, under make's environment:

.. code-block:: text

   python3 scripts/switch_sim.py --netlist build/final/ogallala_pbm.v \
       --sdf slow=build/final/ogallala_pbm_slow.sdf --seed 1 \
       --probe 'g_stream[0].u_builder.buffer[223]$_DFFE_PN0P_@78293.965' \
       --probe 'g_stream[0].u_builder.buffer[300]$_DFFE_PN0P_@206950.006' \
       --probe 'g_stream[0].u_builder.buffer[223]$_DFFE_PN0P_@318445.926' \
       --out build/switch_probe_b/probe

``make switch-probe PROBE_ARGS="..."`` now gives the same command with the
final netlist. The options stand beside the bench's own checks, which are unchanged,
and a probe changes a run's result only when it cannot run.

The three flops are scan flops (sg13g2_sdfrbpq_1) on clk_mem, 2.27 to 2.30
ns behind the clk_mem port at the slow corner and 1.00 ns at the fast one.
Their scan data paths are listed below. Every lockup latch (sg13g2_dllrq_1)
is open while its gate clock is low, so it passes a change of its driver
half a period of that clock after the driver's rising edge.

=================  =======================  ===============  ===========  ================================================
Flop               SCD buffers (inverting)  Lockup latch     Clock        Driver
=================  =======================  ===============  ===========  ================================================
buffer[223]        1 (0)                    scan_lockup_2_0  carrier b    u_clock_mux_b.u_enable_to_carrier.stage_later[1]
buffer[300]        3 (2)                    scan_lockup_0_0  clk_lr       u_clock_mux_b.u_hr_enable_to_lr.stage_later
bank_rdata[20]     6 (4)                    scan_lockup_1_0  carrier a    u_clock_mux_a.u_enable_to_carrier.stage_later[1]
=================  =======================  ===============  ===========  ================================================

The clock is that of the latch gate and of the driver, which share their
tree. buffer[223] and buffer[300] are ``g_stream[0].u_builder.buffer[...]$_DFFE_PN0P_``,
bits 31 of word 3 and 44 of word 4 of the builder's word buffer, with D from
the builder's enable mux. bank_rdata[20] is
``g_bank[0].u_bank.bank_rdata[20]$_DFF_PN0_``, the bank output register with
D from the SRAM's A_DOUT[20].

Events
======

The probed events are listed below, one row for each. The margin is the
time from the SCD change to the clk_mem edge at the flop's CLK pin, and it
falls short of the SDF's setup limit by exactly the amount of run 030 in
every row.

======  ===========  ==============  =================  =================  ===========  ===  =  ===  =======  ================
Run     Time (ns)    Flop            Data pin (setup)   clk_mem edge (ns)  Margin (ns)  SCE  D  SCD  Q after  Verdict
======  ===========  ==============  =================  =================  ===========  ===  =  ===  =======  ================
slow 1  78,293.965   buffer[223]     SCD falls (0.384)  78,294.272         0.307        0    1  0    1        D taken
slow 1  206,950.006  buffer[300]     SCD rises (0.337)  206,950.302        0.296        0    0  1    0        D taken
slow 1  318,445.926  buffer[223]     SCD rises (0.375)  318,446.272        0.346        0    1  1    1        D taken, SCD = D
slow 2  287,293.967  buffer[300]     SCD falls (0.353)  287,294.302        0.335        0    1  0    1        D taken
slow 3  215,973.982  buffer[300]     SCD rises (0.337)  215,974.302        0.320        0    1  1    1        D taken, SCD = D
fast 1  161,396.904  buffer[300]     SCD falls (0.136)  161,397.006        0.102        0    0  0    0        D taken, SCD = D
fast 2  148,188.882  buffer[223]     SCD rises (0.143)  148,188.999        0.117        0    0  1    0        D taken
fast 2  236,284.868  bank_rdata[20]  SCD falls (0.136)  236,285.002        0.134        0    1  0    1        D taken
======  ===========  ==============  =================  =================  ===========  ===  =  ===  =======  ================

scan_en was 0 at the port throughout, and the scan mux output equalled D
at every edge. In five events SCD and D differed at the edge and Q after it
is D, which shows that D was taken. In the other three they were equal, and
the scan mux shows the selection.

The driver of each event changed on its own rising edge about one half
period of its clock before the latch passed the change, as listed below. A
delay near 20 ns is the low-rate half period, and one near 5 ns the
high-rate one. The driver then held its new value at its next four rising
edges, which is the settled state of an enable synchronizer after a switch.

======  ===========  ========  ==================  ============  ================  ============
Run     Time (ns)    Driver Q  Driver change (ns)  Latch Q (ns)  Latch delay (ns)  Next 4 edges
======  ===========  ========  ==================  ============  ================  ============
slow 1  78,293.965   1 to 0    78,273.568          78,293.657    20.089            0000
slow 1  206,950.006  0 to 1    206,929.161         206,949.290   20.129            1111
slow 1  318,445.926  0 to 1    318,440.285         318,445.556   5.271             1111
slow 2  287,293.967  1 to 0    287,273.209         287,293.244   20.035            0000
slow 3  215,973.982  0 to 1    215,953.130         215,973.266   20.136            1111
fast 1  161,396.904  1 to 0    161,376.622         161,396.628   20.006            0000
fast 2  148,188.882  0 to 1    148,183.631         148,188.744   5.113             1111
fast 2  236,284.868  1 to 0    236,264.411         236,284.400   19.989            0000
======  ===========  ========  ==================  ============  ================  ============

The probe's lines for the event with the least shortfall (fast seed 2,
bank_rdata[20], 0.002 ns) read as follows, cut to the flop, latch and
driver columns, from the carrier a falling edge at the latch to the clk_mem
edge:

.. code-block:: text

   PROBE 2 236284.277 flop_clk=0 flop_d=1 flop_scd=1 flop_sce=0 flop_q=1 flop_mux=1 latch_d=0 latch_gate_n=0 latch_q=1 driver_clk=1 driver_q=0
   PROBE 2 236284.400 flop_clk=0 flop_d=1 flop_scd=1 flop_sce=0 flop_q=1 flop_mux=1 latch_d=0 latch_gate_n=0 latch_q=0 driver_clk=0 driver_q=0
   PROBE 2 236284.868 flop_clk=0 flop_d=1 flop_scd=0 flop_sce=0 flop_q=1 flop_mux=1 latch_d=0 latch_gate_n=0 latch_q=0 driver_clk=0 driver_q=0
   PROBE 2 236285.002 flop_clk=1 flop_d=1 flop_scd=0 flop_sce=0 flop_q=1 flop_mux=1 latch_d=0 latch_gate_n=0 latch_q=0 driver_clk=0 driver_q=0

The script's summary of that event:

.. code-block:: text

   probe 2:   SDF setup limits (ns): negedge D 0.129, negedge SCD 0.136, negedge SCE 0.150, posedge D 0.128, posedge SCD 0.136, posedge SCE 0.152
   probe 2:   rising CLK at 236285.002 ns, 1.002 ns behind clk_mem at 236284.000 ns, 0.134 ns after SCD falls (setup 0.136 ns)
   probe 2:   at the edge D=1 SCD=0 SCE=0 mux=1 scan_en=0, Q 1 -> 1
   probe 2:   driver Q 1 -> 0 at 236264.411 ns, latch Q follows at 236284.400 ns, then 0000 at its next rising edges
   probe 2:   verdict: scan data input with SCE low, D taken

Captured values at the ports
============================

To find whether the bench would see a captured scan value, each flop was
made to take the inverse of its D at the edge of one event, in a full run
with that event's seed and SDF. The option ``--flip NS`` forces the scan mux
output of the probed flop to the inverse of D from 1 ns before the given
time to NS + 1 ns after it, so with ``--flip 0`` the flop takes one wrong
value at the checked edge and keeps it until it next loads. The results are
listed below.

====================================  ==========  ===================  ===============================================
Flop, run, edge (ns)                  Force       Probe's Q at edge    Bench
====================================  ==========  ===================  ===============================================
buffer[223], slow 1, 78,294.272       one edge    1 to 0, Q is not D   FAIL, one CADU error at port 0 (98,379.337 ns)
buffer[300], slow 1, 206,950.302      one edge    0 to 1, Q is not D   FAIL, one CADU error at port 0 (218,405.099 ns)
bank_rdata[20], fast 2, 236,285.002   one edge    1 to 0, Q is not D   PASS, every figure as in run 030
bank_rdata[20], fast 2, 236,285.002   2,000 ns    1 to 0, Q is not D   FAIL, four CADU errors, one at each port
====================================  ==========  ===================  ===============================================

The two builder errors are the flipped bit in the data field of the next
CADU of stream 0 that carries the word:

.. code-block:: text

   ERROR: switch_pkg.sv:57: 98379.337 ns: port 0: CADU at word 7710, VCID 1: data word 27 is 0x011004f5640e3a65,
          expected 0x011004f5e40e3a65 (file 1, address 0x001004f5)
   ERROR: switch_pkg.sv:57: 218405.099 ns: port 0: CADU at word 14906, VCID 1: data word 26 is 0x0110186db47c585d,
          expected 0x0110086db47c585d (file 1, address 0x0010086d)

The forced bank_rdata[20] of the one-edge run stood for one clk_mem cycle
and then took the SRAM's output again, and no port carried it, so no lane took bank 0's output of that cycle into
a checked CADU. Held for 2,000 ns from the
same edge, the flip reached all four streams, and bit 20 was wrong in one
data word at each port:

.. code-block:: text

   ERROR: switch_pkg.sv:57: 252185.970 ns: port 0: CADU at word 16962, VCID 1: data word 96 is 0x01100c321b8a1092,
          expected 0x01100c321b9a1092 (file 1, address 0x00100c32)
   ERROR: switch_pkg.sv:57: 252769.615 ns: port 3: CADU at word 16448, VCID 31: data word 0 is 0x077013f0af6a38f0,
          expected 0x077013f0af7a38f0 (file 7, address 0x007013f0)

The bench would therefore have caught a captured scan value in the
builder's word buffer at the edges of these events, where the buffer words
were still to be sent. A wrong bank_rdata[20] at its event's edge would not
have mattered, and one that reaches a lane is caught at every port. In all
eight events the functional input was the one selected and Q was not
affected, so none of them needs a fix.

Bad inputs
==========

The probe was run on the bad inputs below.

=========================================================  ===================================================================  ======
Bad input                                                  What the script reported                                             Result
=========================================================  ===================================================================  ======
Flip of the captured value (the four runs above)           verdict "scan data input with SCE low, Q is not D"                   Caught
A cell that is not a scan flop (``u_builder._4124_``)      has no pin CLK, D, SCD, SCE, Q; only scan flops are probed           Fail
Log judged again with a time the probe did not print       probe 1 printed 78233.965 to 78493.247 ns, not its window of         Fail
(``--rejudge``, 500,000 ns)                                499940.000 to 500200.000 ns
=========================================================  ===================================================================  ======

Not checked
===========

The probe classifies and does not fail a run on its verdict, so these
events stay report-only, as in runs 024 and 030. The bench's own sorting
of the events is unchanged, so these eight are still listed as elsewhere. Only the eight events
outside the synchronizer first stages were probed. The forced scan mux
output models a wrong captured value, not a metastable one. The repeats were
started from make's environment through a rule outside the repository,
since the Makefile has no probe target.
