=================================================
030: Live Rate Switches on the 62% Outline Layout
=================================================

.. sectnum::
   :suffix: .

``make switch-sim-final`` ran the four-state simulation of 20 live rate
switches each way on the final netlist of run 027 (commit 6baf990), with the
slow and the fast SDF that the final stage now writes (1.12 and 0.88 times
the extracted capacitance), seeds 1 to 3 at each corner, two runs at a time
with 4 simulator threads each. The six runs took 9.6 minutes.

First pass
==========

The first pass ended with every run failed on the bench's unknown-output
check alone (9,006 to 9,406 errors a run, no other error of any kind):

.. code-block:: text

   ERROR: switch_pkg.sv:57: 2172.000 ns: unknown output: tready 1, req 0/000000000000, ...
          irq 0, scan 00XX
   SWITCH ERRORS pulse=0 unknown=9405 window=0 switch=0 grid=0 cadu=0 count=0 bus=0 ...

The unknown bits are scan_out[0] and scan_out[6] from 4 ns after the reset
release on. With scan_en low each scan output shows the last register of
its chain, and these two chains end on bank output registers
(g_bank[0].u_bank.bank_rdata[19] and g_bank[3].u_bank.bank_rdata[11]), which
take the SRAM's read data every cycle, and the SRAM model reads X until a
written word is read. On the first outline no chain ended on such a
register. The bench now leaves scan_out out of that check and prints when it
is first unknown. Every control and data output of the clk_mem and clk_cfg
domains stays checked, and the reset X-check of the control outputs passed
on the same netlist.

Results
=======

All six runs passed, as listed below. Every run had 20 switches each way on
both carriers, with all 40 switches of each port inside a checked CADU.

==========  ======  =====  ==========  ==========  =========  ====================
Run         CADUs   Data   Narrowest   Longest     Clock lag  Timing checks
                           pulse (ns)  low (ns)    (ns)       (synchronizer/other)
==========  ======  =====  ==========  ==========  =========  ====================
slow 1      178     122    4.893       120.2       0.507      2,039 (1,708/3)
slow 2      192     135    4.894       120.9       0.507      1,410 (1,077/1)
slow 3      164     108    4.894       121.1       0.507      1,158 (827/1)
fast 1      174     118    4.958       120.4       0.205      709 (708/1)
fast 2      188     131    4.959       119.7       0.205      389 (387/2)
fast 3      176     120    4.959       120.3       0.205      401 (401/0)
==========  ======  =====  ==========  ==========  =========  ====================

The rest of each run's timing checks come before the reset release (328 to
332 at the slow corner, none at the fast one).

Timing checks elsewhere
=======================

The eight events outside synchronizer first stages are setup checks at
three flops, 0.002 to 0.077 ns short:

.. code-block:: text

   slow_seed1: 78293.965 ns g_stream[0].u_builder.buffer[223]$_DFFE_PN0P_ $setup, limit 0.384 ns, 0.077 ns short
   fast_seed2: 236284.868 ns g_bank[0].u_bank.bank_rdata[20]$_DFF_PN0_ $setup, limit 0.136 ns, 0.002 ns short

Each of the three flops is the first clk_mem register behind a lockup latch
in its scan chain, whose previous register is a synchronizer stage of the
glitch-free muxes (u_clock_mux_b.u_hr_enable_to_lr, and the
u_enable_to_carrier stages of both muxes). Their scan data input therefore
changes with a modulator clock, which is the mechanism that run 024 traced
by probe. These events were matched by chain order only and not probed
again. Sign-off timing passes on the same layout (run 028).

Not run
=======

Seeds beyond 1 to 3, resets during a switch, and scan shift with delays. The
SDF writer sets the arcs that the flow constraints' case analysis blocks to
zero, among them each mux OR cell's input from the low-rate gate, so in the
low-rate runs the carrier trees start up to about 0.2 ns early. That was
seen on the first outline (run 024) and not corrected here.
