=============================================
047: Lock-Step Simulation against Release 1.1
=============================================

.. sectnum::
   :suffix: .

Review items K2 and K5 rest on a lock-step simulation of the ungated RTL of
release 1.1 and the gated RTL under every run of the locked bench (run 038),
whose harness was a scratch script. ``make lockstep`` now runs it from the
repository: ``scripts/lockstep_sim.py`` reads the RTL of release 1.1 from the
history at commit 3e82300 and compares it with the RTL in rtl/. It needs the
history, so it runs from a full clone and stays out of CI.

Method
======

Every module of each copy is renamed, and a generated top of the block's
name instantiates both, hands the current copy's outputs to the bench and
compares, at every edge of the five clocks, every output port and every
register that has the same name and width in both designs. The values are
sampled just before the edge, compared exactly in four states (an X matches
only an X), and compared from the first release of all three resets on. A
register is named by the signal that its own module assigns, from each
design's word-level elaboration. The reset-release edge gets no exception:
in a zero-delay simulation a gated flop samples the reset as still asserted,
as the layout does where removal is met, and the removal checks of sign-off
cover the race itself.

Release 1.3 changes the drain window on purpose (review item E2), and the
locked bench does send a beat in the window's last cycle. The reference
therefore takes the ingest part of the ECO patch (``--reference-patch``), so
that the comparison shows the gating alone. Without it the runs reset_mem,
reset_cfg and reset_all differ in u_ingest.beat_valid at the end of a drain
window, as intended.

Results
=======

The run from a full clone of the repository on the RTL of release 1.3 took 42 s,
12 bench runs at seed 1, three at a time. Its summary is listed below.

====================================  ==============================
Figure                                Run
====================================  ==============================
Registers compared                    746 (12,731 flop bits)
Output ports compared                 25
Names left out                        0
Edges compared, all runs              1,558,182
Differences                           0
Bench verdicts                        12 of 12 pass
====================================  ==============================

``make lockstep-bad`` takes the reset term out of the bridge's answer gate
(config_bridge.sv, ``response_load = answer``) in a copy, and every one of
the 12 runs fails while the bench itself passes:

.. code-block:: text

   LOCKSTEP DIFFERENCE at 1002.411 ns: register u_bridge.response_rdata_q current xxxxxxxx reference 00000000
   LOCKSTEP DIFFERENCE at 1046.491 ns: register u_bridge.response_rdata_cfg current xxxxxxxx reference 00000000
   lockstep: 12 runs in 38 s, 12 with a difference or a failed bench, 0 not judged
   lockstep: FAIL

The same change on a group with an asynchronous reset (read_crossbar.sv,
lane_load) gave no difference, because those flops clear through their
reset pin; only the bridge's synchronously reset answer registers depend on
the reset term in a zero-delay simulation. A scratch copy with mutant 101
(``~rst_n`` inverted in lane_load) gave 463,829 register differences in the
workload run while the bench passed, so this comparison would catch the
mutant that signoff/pending lists.

The RTL of release 1.2 (the base's RTL) differs from release 1.1 from 263 us
on, in the bench's test clock check, where test_mode is high and every gate
of release 1.2 is open (review item K8). Release 1.3 matches release 1.1
there.

Limits
======

The comparison covers the bench's stimulus only, and the register list rests
on the synthesis tool's word-level reference. SRAM contents and the latches
inside the clock gate cells are not compared directly.
