====================================================
057: Testbench Phases for Mutants 4 and 13, Sign-off
====================================================

.. sectnum::
   :suffix: .

The release run of release 1.5 (run 056) ended SIGNOFF FAIL on the mutant
check, 24 of 30 caught over all modules against a bar of 26. This run adds
two phases to the top-level testbench, plants the faults that they must
catch, and signs off the unchanged layout of run 056 from a clean checkout.

Cause
=====

The mutant check's report of run 056 named six survivors over all modules,
three of them new to the draw of release 1.5. The lines of the new ones
are listed below.

.. code-block:: text

   4,all,survived,,"rtl/playback_controller.sv:296: '& (~contender[t]' stuck at 1, in the logic of u_playback.winner"
   12,all,survived,,"rtl/block_pool.sv:50: u_block_pool.free_mask[23] stuck at 1 in 'stream_free_block[s] = 3'(b);', ..."
   13,all,survived,,"rtl/descriptor_store.sv:177: u_descriptors.broken_stream[1] inverted (Yosys's $aldff, pin Q, bit 1 of 2)"

The mutated netlist of the check forces one term of the choice, that of
streams 0 and 3, and not the contender term of every pair. A copy of the RTL
with that term forced to 1 passed all 12 runs of the bench, which gave the
survivor again. Stream 0 with a candidate then wins over a contending stream
3 with fewer queued blocks, and the two indices are ORed. The fault
contender_ignored of run 055 forces every pair and is a wider fault, which 11
of the 12 runs already failed. A test in which the stream that would win has
no free block cannot catch either form, because the winner must still have a
free block in both.

Mutant 13 offers the wrong stream for the owner release after a dropped
write-back. The bench met no dropped write-back whose bus word keeps or
releases a VC on which another descriptor waits, so it could catch neither.

Mutant 12 changes the lowest free block of stream 2 only while stream 2 has
no free block. A block is taken only by a request of the controller, which
serves a stream only while it has a free block, so the changed value is
never used and no port test can catch it.

Fix
===

The errors run ends with two phases, after its drain and its present
checks, so that its earlier lines and the other eleven runs are unchanged
(their logs were compared line by line, FIGURE lines included). Both phases
allow at most 1,000 clk_mem cycles without a request while one is due.

* Service order. Four descriptors on VC 9 of streams 0 to 3 hold files of
  4, 1, 2 and 3 requests, and the memory model holds the last beat of every
  answer, so no block closes. Each request must go to the stream with the
  fewest queued blocks among those with a live descriptor and a free block,
  ties to the lower stream (Block Specification, section Playback), which
  gives the streams 0, 1, 2, 3, 0, 2, 3, 0, 3 and 0. An OR of two of the
  indices names no live descriptor.
* Dropped write-back. A DESC_CONTROL write is swept over the update of a
  served descriptor, from 2 cycles before to 10 cycles after the calibrated
  req_valid in clk_cfg steps, with a bus word that keeps the VC (all four
  streams) or moves the descriptor to a VC of another stream. DESC_CONTROL,
  VC_STATUS and IRQ_STATUS.file_done are checked against the Interface
  Specification, section Requests that meet, and a waiter on the VC must
  follow the holder's new file or be served. Both sweeps gave before,
  before, drop, drop, drop, after, after.

Two faults were added, each run by ``make bench-runs BENCH_RUNS=errors``
(scripts/bench_run.py, the errors run in the simulator): mutant 4 as the
draw has it (tests/faults/contender_term_0_3.patch) and the owner release
of the wrong stream (tests/faults/broken_stream_inverted.patch). The first
lines that each printed are listed below.

.. code-block:: text

   bench_run: errors:   BENCH FAIL at 259932.0 ns: service order: no request within 1000 cycles after request 3, expected stream 3 with queued blocks 1/1/1/0
   bench_run: errors:   BENCH FAIL at 272676.0 ns: dropped write-back: VC 12 of stream 1 reads VC_STATUS 0x00000100, expected owned by descriptor 44, whose new word keeps it

Figures
=======

The command's quick groups (``--only lock,design,bench,coverage,mutants``
with ``signoff/pending`` empty, in the working build folder at commit
136226c) gave the figures below against run 056.

==============================  ==================  ==================
Figure                          Run 056             This run
==============================  ==================  ==================
Mutants caught, all             24 of 30            26 of 30
Mutants caught, control         19 of 20            19 of 20
Survivors                       1, 4, 12, 13, 19,   1, 12, 19, 27, 107
                                27, 107
Lines, branches                 100%, 560 of 562    100%, 560 of 562
errors run, simulated time      222 us              325 us
All 12 runs, simulated time     3,127 us            3,230 us
All 12 runs, bench CPU          34.4 s              30.7 s
Mutant check                    926 s               375 s
==============================  ==================  ==================

The CPU times depend on the machine's load. The run of 056 was taken
beside the layout's other checks, and that of this run alone. Side-by-side
builds of the bench put the cost of the two phases at 0.5 to 0.8 s.

Clean checkout
==============

``make signoff`` ran on a clean clone of commit 733ac4a with an empty HOME
at eight threads. It rebuilt the layout with the final DEF of run 056 byte
for byte (SHA-256 beginning 431af191d0e5), wrote the views, and ran the
command with ``--release``, which ended as follows.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 636 s
   PASS  mutants      2 of 2 items passed, 866 s
           note: survivor 1 (all): rtl/frame_builder.sv:252: g_stream[2].u_builder.idle_count[21] stuck at 0 ...
           note: survivor 12 (all): rtl/block_pool.sv:50: u_block_pool.free_mask[23] stuck at 1 ...
           note: survivor 19 (all): rtl/reset_synchronizer.sv:13: u_rsync_car_a.stage1 stuck at 1
           note: survivor 27 (all): rtl/vc_table.sv:126: g_stream[0].u_vc_table.block_words is never reset
           note: survivor 107 (control): rtl/frame_builder.sv:350: g_stream[1].u_builder.data_left is never reset
   PASS  lvs          12 of 12 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1525 s
   PASS  faults       7 of 7 items passed, 106 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ogallala_pbm: 31 passed; not applicable: frozen, rebuilt, levels

Every main figure equals that of run 056: setup +0.520 ns, hold +0.049 ns,
power 74.22 mW, 42,899 synthesized cells, cell area 1.3793 mm2. The
bench's twelve runs took 33.1 s of CPU together in this run, beside the
command's other groups. The seven faults each failed their check, the two
new ones with "service order:" and "dropped write-back: VC".

The 28 steps of ``make signoff`` that follow the sign-off step then ran on
the same build and passed, and the loop ended "signoff: 30 passed, 0
failed" after 3 hours 3 minutes. Lines from them are listed below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4530 s
   pin_access: 352 of 352 signal pins reached without a violation, 0 router violations, 0 open nets, ...
   switch_sim: slow_seed1: SWITCH carrier clocks: narrowest high 5.105 ns, low 4.892 ns, longest low 120.7 / 120.3 ns
   switch_sim: fast_seed1: SWITCH carrier clocks: narrowest high 5.040 ns, low 4.958 ns, longest low 117.8 / 120.1 ns
   equivalence: build/final/ogallala_pbm.v against the RTL in 37.60 s
   capture: run time 1495 s
   capture: PASS
   capture: PASS, no fault detected as expected
   signoff: 30 passed, 0 failed

The first line is the DRC-only run with the kit's extra rules, which the
release bars leave out. The model read-back compared 8,116 figures within
2.8 ps, and the capture test detected 653 of 666 enable faults with the 13
listed ones undetected, as in run 056.

``.ci/run`` on another clean clone of commit 733ac4a with an empty HOME
ran the 26 steps of ``make ci`` and ended "ci: 26 passed, 0 failed" in 32.3
minutes, with the same final DEF. Its quick sign-off caught the same
mutants (mutants 2 of 2 items passed, 436 s) with ``signoff/pending``
empty. The commits after 733ac4a change only the records and the README,
and on a clean clone of commit b8fcfc6, which holds them, ``.ci/run`` again
ended "ci: 26 passed, 0 failed" (26.9 minutes) with the same final DEF.

Not run and weaknesses
======================

* The service order phase meets 6 of the 12 pairs of streams in the
  choice, among them streams 0 and 3. A mutant of another pair's term,
  such as that of streams 1 and 2, would not be caught.
* The move sweep shows a wrong owner release only when its commit falls
  before the served request sets the owner (2 of its 3 drops here). The
  keep sweep catches it on every drop.
* A change that moves the drop window outside the swept range fails the
  sweep's check that a commit fell inside the update.
* The 1,000-cycle bound is the bench's own, derived from one descriptor
  read per cycle and the 75-cycle bound of the Block Specification,
  section Playback.
