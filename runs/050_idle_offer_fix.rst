===========================================
050: Idle Offer Fix of Release 1.4 (E1)
===========================================

.. sectnum::
   :suffix: .

Release 1.4 mends erratum E1 in the RTL (commit f64d50e). The reader loses
its 16 ready_q registers in each stream and reads the ready flags of the VC
tables directly, its frame register keeps its name and is gated with not
(frame_idle and any_ready) to form the offer to the builder, IDLE_OFFER tests
any_ready ahead of frame_ready, and the choice load loses its frame_ready
term. eco/release_1_4.patch states the change, and the RTL that it gives in
reverse is byte for byte that of release 1.3.

Directed tests
==============

The idle offer test sweeps the builder's take cycle against the close of a
block from d = -3 to +4 (run 044). It was run on both RTLs and, in the new
netlist mode of ``scripts/directed_sim.py`` (review item S5), on netlists.
The netlist mode wraps the flat netlist and reads the builder's state
register, the reader's frame_idle register and the VC tables' full counts by
instance name, and its bench lines, cycle numbers and port-0 CADU traces are
the same as those of the RTL run of the same release.

=======================================  ==============  ====================  ========
Design                                   Expected        Outcome               Time (s)
=======================================  ==============  ====================  ========
RTL of 1.4 (make directed-tests)         pass            9 of 9 steps          7
RTL of 1.3 (make directed-tests-13)      fail d+1, d+2   fails at d+1, d+2     7
Synthesis of the RTL of 1.4              pass            9 of 9 steps          29
Synthesis of the RTL of 1.3              fail d+1, d+2   fails at d+1, d+2     27
(make directed-netlist-13)
Routed netlist of release 1.3            fail d+1, d+2   fails at d+1, d+2     65
Synthesis of rtl/ without the offer      fail            fails at d+1          38
gate (fault patch no_offer_gate)
=======================================  ==============  ====================  ========

The copy without the offer gate fails at d+1 alone, since it keeps the
direct read of the ready flags, which mends d+2. The drain window test
passes 8 of 8 steps on both RTLs. The runs on the final netlist of 1.4 are
in the records of its layout and sign-off.

Bench and lock-step
===================

The locked bench passes on the RTL of 1.4, with lock, design, bench (19 of
19 items, the 12 runs) and coverage passing in the command's quick run.

The lock-step simulation against release 1.1 (make lockstep) needs a
reference patch of its own for the fix, since the patch of 1.4 fits only the
gated reader (two of its eight hunks fail on the reader of 1.1).
tests/lockstep/release_1_4_reference.patch makes the same change on the
reader of 1.1. With it and the drain window part of the patch of 1.3, 742
registers (12,667 bits) and 25 output ports agree at 1,558,182 clock edges
in all 12 runs, in 39 s. Run 047 compared 746 registers: the difference is
the four 16-bit ready_q registers, which neither design now has. Without the
reference patch of 1.4 all 12 runs differ, each first at the reader's first
take (frame_valid, last_vc, state and take_valid), where the RTL of 1.4 is
already in TAKE while the reference is still in IDLE_OFFER. The failing case
of lock-step (make lockstep-bad) still differs in all 12 runs.

Equivalence
===========

The equivalence checker was asked to compare netlists that lack the change
with the RTL of 1.4, so that the proof would be seen to fail on them. It
gave no answer (exit 2) each time, which does not count as a difference
found.

=========================================  ==========================  ======
Candidate against the RTL of 1.4           Outcome                     Time
=========================================  ==========================  ======
Synthesis of the RTL of 1.3                no answer, suspects in the  113 s
                                           builders of streams 0, 1
The same, hints of the synthesis of 1.4    the same                    150 s
The same, reset named for 2 cycles         no answer                   17.6 min
Synthesis of rtl/ without the offer gate   no answer, no run reaches   11.6 min
                                           a difference
Both, registers paired one to one          no answer                   under
                                                                       2 min
=========================================  ==========================  ======

In the first three the 64 ready_q registers of the netlist of 1.3 have no
partner in the RTL, and the checker names five suspects, all gates of the
builders of streams 0 and 1 that read the offer (the synthesis moves the
gate that forms the offer into the builder's cells). In the fourth every
register has its partner, and the checker finds no run from reset that
reaches a difference, since one needs a block closed in the cycle of an
idle offer, which takes a file through ingest and a full block. The
specification's wish of a difference with its suspects in the frame reader
alone is therefore not met. The directed netlist runs above are the check
that sees the change. The messages are quoted in tools/logs.

Not run
=======

The directed test on the final netlist of release 1.4 is in the layout's
record. No proof ties the RTL of 1.4 to that of 1.3 apart from the change.
