============================================
022: Live Rate Switches on the Final Netlist
============================================

.. sectnum::
   :suffix: .

``make switch-sim-final`` ran the four-state simulation of 20 live rate
switches each way, with clk_hr and clk_lr at random phase (seed 1), on the
final netlist of commit 6a4d8c3 with the slow-corner SDF that the final
stage now writes. It took 260 s. Every cell of the netlist was annotated,
as the simulator's line shows::

   [sdf] ... cells 73976/73976 matched (0 not found, 0 CELLTYPE mismatch);
   IOPATH 292916 (292916 applied); TIMINGCHECK 230941 (230941 applied)

Results
=======

The run passed, with the figures below against the synthesized netlist
without delays.

==============================  ==========================  ==========================
Figure                          Synthesized, no delays      Final, slow-corner SDF
==============================  ==========================  ==========================
Switches each way, a and b      20, 20                      20, 20
CADUs checked                   174                         178
Narrowest carrier clock pulse   4.999 ns                    4.901 ns
Longest carrier clock low       118.4 ns                    120.0 ns
Errors                          0                           0
==============================  ==========================  ==========================

Timing checks
=============

The cell models' timing checks are reported, not enforced. They flagged
1,255 setup violations on 62 instances. 1,252 are first or second stages of
the rate FIFO pointer synchronizers and of the mux synchronizers, where an
asynchronous input is expected. Two are at 6 ns, before the first reset
release. One is unexplained: u_clock_mux_a.enable_lr, the negative-edge
enable flop of the low-rate gate, saw its D input change 0.33 ns before
its clock edge at 137.4 us (34 ps short of the limit). Sign-off timing
passes that path in every mode, so the event is still to be traced.

Unchecked
=========

One seed was run. The SDF holds the slow corner only, and its set and
reset arcs are zero (12,717 rows), because the timer leaves them out.
