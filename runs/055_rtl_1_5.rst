========================================================
055: Service Order and Descriptor Macro Inputs (RTL 1.5)
========================================================

.. sectnum::
   :suffix: .

Release 1.5 mends two faults of the RTL of release 1.4 (commits a26255c,
a99d154 and 761df4d), and adds their tests (commits d5fafe3 and 31d1585).
eco/release_1_5.patch states the change, and in reverse gives the RTL of 1.4
byte for byte.

Service order
=============

A pass recorded a descriptor as servable only if its stream had a free
block in the cycle in which the pass read it, CHOOSE waited for the request
channel with the candidates of a pass that could have ended thousands of
cycles before, and a pass kept its results while playback_enable was 0. The
controller now records descriptors that are servable but for a free block,
applies the free blocks and queued counts at the choice, reads the winner
again and serves it only if it is still servable, and drops a pass whose end
finds the request channel busy or which meets a cleared playback_enable. The
next pass starts from descriptor 0 once the reads of the dropped pass have
returned.

The directed bench of the service order (tb/README.rst, section Directed
benches) was written from the specifications and the fault report. Its
results are listed below (seed 1, 4 simulator threads).

=========================================  ================  ===================================
RTL                                        Steps             Outcome
=========================================  ================  ===================================
1.5 (make directed-tests)                  7 of 7 pass       PASS, 27 s
1.4 (make directed-tests-14)               7 of 7 fail       known failing case, as listed
1.3 (make directed-tests-13)               7 of 7 fail       known failing case, with the idle
                                                             offer at d+1 and d+2
1.5 with the contender term stuck at 1     3 of 7 fail       B_stall_2500, B_stall_4000,
(tests/faults/contender_ignored.patch)                       C_four_streams
=========================================  ================  ===================================

On the RTL of 1.4 the bench prints the faults of the report: in A_two_files
13 requests for descriptor 2 against 40 for descriptor 58 until the first
file ended, in A_six_files 21 requests out of turn with the file on
descriptor 22 starved, after a stall the request to stream 2 with stream 0
at 4 queued blocks against 5, and after a pause the order 61, 18, 34 where
18, 34, 61 is due. The bench's probe of the descriptor macro's pins gives
the age of the state behind each request, from the pass's read of
descriptor 0 to the rise of req_valid:

===========================  ======================  ==========================
Case                         RTL of 1.4              RTL of 1.5
===========================  ======================  ==========================
Request in a running pass    74 cycles               75 cycles
First request after a stall  2,507 and 4,007 cycles  75 cycles
First request after a pause  196 to 232 cycles       75 cycles
===========================  ======================  ==========================

The Block Specification, section Playback, states 75 cycles, one more for
each bus access to a descriptor in that time.

Descriptor macro inputs
=======================

A_MEN, A_WEN, A_ADDR and A_DIN came through the arbitration logic from
registers with an asynchronous clear. Each macro input now comes from a
register without one. The address, data and write registers are loaded
through a clock gate at the rising edge, and the enable is registered at
the rising edge with the synchronized reset and taken again at the falling
edge with it, which drives A_MEN. The read pipelines of the controller and
of the descriptor store take the added cycle.

scripts/macro_inputs.py traces each input pin of the descriptor macro in a
flat netlist through buffers and inverters to a constant or to a flop whose
clear and preset are held inactive. Its results are listed below.

=========================================  ====================================================
Netlist                                    Outcome
=========================================  ====================================================
Synthesis of the RTL of 1.4                FAIL, 73 of 276 pins in 5 groups (A_MEN, A_WEN, A_REN,
(make macro-inputs-14)                     A_ADDR, A_DIN), through gates from 35, 5, 23 and 130
                                           cleared flops
Synthesis of the RTL of 1.5                PASS, 276 of 276
Final netlist of 1.5 (make macro-inputs)   PASS, 276 of 276
Final netlist, one address pin on a NAND   FAIL, 1 pin (make macro-inputs-bad)
Truncated netlist                          exit 2, cannot judge
rtl/ with the macro address taken ahead    FAIL, 6 pins
of its register (fault patch)
=========================================  ====================================================

No netlist simulation with the layout's delays and sub-cycle reset offsets
was run.

Layout variants
===============

The first form of the repair (commit a26255c) had two register stages in
front of the macro, the second stage's enable taking the reset one edge
after the first could have taken a mix. Its layout was 63.00% utilized
after the tree and repair, against the specification's 62% within half a
point. The second form (commit a99d154) kept one stage with the reset on
its enable register and dropped the controller's write-back register for
area. Static timing of its layout at the slow corner, from the reset
synchronizer's output, gave the reset at the enable register's input after
2.224 ns at most and the earliest asynchronous clear at a data register's
input after 2.555 ns (staged_address through the write-data mux), less than
the setup, hold and clock offset of some 0.4 ns that the order needs, so a
mixed access could still be written. The adopted form (commit 761df4d)
takes the enable again at the falling edge with the reset, which leaves
half a period for the reset to arrive, and keeps the write-back register.

The variants that were laid out are listed below, with the release 1.4 RTL
on the same flow for comparison. Utilization is that of the floorplan check
after the tree (cts) and after routing (final), and the mutant figure is
that of the sign-off command's quick run.

========================================================  =======  =======  ==========  ========
RTL                                                       cts      final    Mutants     Route
========================================================  =======  =======  ==========  ========
Release 1.4                                               61.42%   62.10%   27 of 30    clean
Two stages (a26255c)                                      62.34%   63.00%   26 of 30    clean
First stage narrowed, write sources without reset         62.10%   62.88%   not run     clean
One stage, write-back word from the evaluation register   61.51%   62.07%   25 of 30    clean
(a99d154)
The same, enable taken again on the falling edge          62.32%   stopped  25 of 30    3 crowded
                                                                                        cells
Falling edge, write-back register kept (761df4d,          61.84%   62.49%   24 of 30    clean
adopted)
========================================================  =======  =======  ==========  ========

The cell area moves by up to 0.8 points between RTLs that differ by one
flop, mostly in the tree stage's copies of clock gates and their branch
buffers, so the figures were read as they came and no setting was changed.
The layouts at 4 and 8 threads of commit a99d154 have the same final DEF.

Bench and mutants
=================

On the adopted RTL the quick run of the sign-off command passes lock,
design, bench (19 of 19 items) and coverage. The mutant check catches 24 of
30 over all modules, two under its bar of 26, and 19 of 20 in control logic.
The survivors of all modules are listed below.

=======  ===============================================================  =====================================
Mutant   Change                                                           Answer
=======  ===============================================================  =====================================
1        Builder idle_count bit 21 stuck at 0 (stream 2)                  as in releases 1.1 to 1.4
4        The choice's contender term stuck at 1                           directed service order bench, fault
                                                                          contender_ignored
12       Block pool free_mask bit 23 stuck at 1 in the lowest-free-block  set aside in other runs of the draw,
         encoder                                                          as in release 1.2
13       u_descriptors.broken_stream bit 1 inverted                       directed bench of the dropped
                                                                          write-back, fault
                                                                          broken_stream_inverted
19       Carrier a reset synchronizer, first stage stuck at 1             as in releases 1.1 to 1.4
27       VC table block_words never reset (stream 0)                      as in releases 1.1 to 1.4
=======  ===============================================================  =====================================

Mutant 4 is new in the draw because its line was edited. Mutant 13 lies in
logic that release 1.5 does not change, and the draw took it after the
descriptor store's edits. The locked bench reads no service order and meets
no dropped write-back, so neither can be caught there, and the sign-off
command counts only that bench at a release. Mutant 12 changes the lowest
free block of stream 2 only when it has none. The command set it aside in
the quick runs of commits a26255c and a99d154 and left it a survivor in
that of commit 761df4d.

Not run
=======

No equivalence proof between the RTLs of 1.4 and 1.5 was attempted, since
the service order changes by design. The lock-step simulation against
release 1.1 (make lockstep) was not run on 1.5, since its reference patches
follow the RTL of 1.4.
