==================================
038: Verification of the Gated RTL
==================================

.. sectnum::
   :suffix: .

Commit 760b994 clocks 206 groups of clk_mem registers through clock gates,
6,586 flops in all, to bring the block under the power target of release 1.2
(run 037). The gated RTL of that commit was checked with the locked bench,
the sign-off command's coverage and mutant checks, synthesis, the
equivalence checker, a lock-step simulation against the RTL of release 1.1,
the live rate switch simulation, the project's tests and a reading of every
enable. Every one of these passes, but against the RTL of release 1.1 the
equivalence checker gave no proof.

RTL change
==========

Every group of clk_mem registers that shares one load condition and holds
at least 8 flops is clocked through the clock_gate wrapper (sg13g2_slgcp_1),
and its hold muxes are taken out. The gates and flops of commit 760b994 are
listed below by unit.

=============================  =====  =====  ============================================
Unit                           Gates  Flops  Registers gated
=============================  =====  =====  ============================================
u_builder[0..3]                68     3,148  Input buffer entries, header shadow and
                                             fields, idle count, pad length, raw word,
                                             hold, leftover, FIFO word, CRC, randomizer
u_vc_table[0..3]               64     1,536  Frame count of each VC
u_ingest                       35     755    Outstanding request records and head, drain
                                             and drop counts
u_reader[0..3]                 16     300    Header beats, chosen VC, block and word
                                             count, offset
u_playback                     5      314    Request and record, evaluation stage, pause
u_crossbar                     4      256    Lane registers
u_bridge, clk_mem side         3      90     Bus command, answer, SPACECRAFT_ID
u_block_pool                   4      32     Free block mask of each stream
u_descriptors                  2      71     Bus staging registers
u_rate_fifo[0..3], write side  4      72     Write pointer and its Gray copy
u_scheduler                    1      12     Reader priority
Total                          206    6,586
=============================  =====  =====  ============================================

Each enable is the group's load condition, and it also holds while the
unit's synchronized reset is asserted (``~rst_n | load``). The gates must be
open during reset. In the bench and in gate-level runs from a random start,
the reset synchronizer's output can start low with no falling edge. An
ungated flop then takes its reset value at its first clock edge, but a flop
behind a closed gate never sees an edge. The open gate also gives the
synchronous reset of the bridge's answer word its edge. The test enable is
test_mode or scan_en, so every gate is open with test_mode high, and the
gated registers, req_data's among them, load on every scan clock edge.

Lint with -Wall shows no new kind of warning. The builder has one more
SYNCASYNCNET instance, from an existing assertion with ``disable iff
(!rst_n)``, and six arrays written from several gated blocks carry
lint_off MULTIDRIVEN.

Synthesis
=========

Synthesis of the gated RTL (build/gate_rtl_build/synth) is compared below
with synthesis of the RTL of release 1.1.

===============================  ===========  ===============
Figure                           Release 1.1  Commit 760b994
===============================  ===========  ===============
Cells                            57,017       42,900
Standard-cell area (um2)         1,028,391    915,872 (-10.9%)
sg13g2_slgcp_1                   4            210
sg13g2_a22oi_1                   13,488       8,955
Registers                        12,711       12,711
Worst slack, ideal clocks (ns)   -0.606       +0.792
===============================  ===========  ===============

Every register keeps its base name. Only the cell suffix changes, from
``$_DFFE_PN0P_`` to ``$_DFF_PN0_`` on 6,575 flops and from ``$_SDFFE_`` to
``$_SDFF_`` on 33 bridge flops.

Bench and coverage
==================

The sign-off command's lock, design and bench checks pass on the gated RTL,
with all 12 runs passing (build/gate_rtl_bench), and so does its coverage
check (build/gate_rtl_cov). The 12 runs take about 25 s together, against
about 8 s on the RTL of release 1.1 and a budget of 40 s. A second run of
the lock, design, bench and mutant checks at 4 threads (build/ver_mutants)
passed 3 of 3 lock items, 14 of 14 design items and 19 of 19 bench items,
the bench check in 62 s.

The coverage figures are listed below.

========  ========  ====  ================
Figure    Result    Bar   Count
========  ========  ====  ================
Lines     100%      90%   1,471 of 1,471
Branches  99.82%    90%   560 of 561
========  ========  ====  ================

The branch not reached is the one that release 1.1 left unreached, the
flush of a reader in its TAKE state.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 82 s
   lines: 100 % (at least 90), 1471 of 1471 covered
   branches: 99.822 % (at least 90), 560 of 561 covered; not rtl/frame_reader.sv:151 (cond_then)

Mutants
=======

The mutant check took 555 s (build/ver_mutants). The all-module draw
catches 26 of 30, exactly at its bar of 26 (27 in the draw of release 1.1),
with one mutant proved equivalent and one set aside by rule and redrawn. The
control draw catches 18 of 20 against a bar of 14 (19 before), with one set
aside.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 555 s
   note: survivor 12 (all): rtl/block_pool.sv:50: u_block_pool.free_mask[23] stuck at 1 in 'stream_free_block[s] = 3'(b);', ...
   note: survivor 101 (control): rtl/read_crossbar.sv:85: '~rst_n' inverted, in the logic of u_crossbar.lane_load

The survivors are listed below, with whether each lies in the new enable or
gate logic. The reasons for the old survivors are given in the
Ogallala-PBM Top-Level Testbench, section Coverage and mutants.

======  =======  ===================================================  ==========  ========================================
Mutant  Draw     Change                                               New logic   Reason
======  =======  ===================================================  ==========  ========================================
1       all      frame_builder.sv:252, stream 2 idle_count[21] stuck  No          Old survivor. It shows only after 2^21
                 at 0                                                             idle frames.
12      all      block_pool.sv:50, free_mask[23] stuck at 1 in the    No          New in the draw because the file was
                 lowest-free-block encoder                                        edited, but the encoder is unchanged.
                                                                                  It changes stream_free_block[2] only
                                                                                  when stream 2 has no free block, which
                                                                                  cannot be reached. The proof was
                                                                                  undecided.
19      all      reset_synchronizer.sv:13, u_rsync_car_a.stage1       No          Old survivor
                 stuck at 1
26      all      vc_table.sv:126, stream 0 block_words never reset    No          Old survivor
101     control  read_crossbar.sv:85, ``~rst_n`` inverted in          Yes         New, see below
                 u_crossbar.lane_load
104     control  frame_builder.sv:350, stream 1 data_left never       No          Old survivor
                 reset
======  =======  ===================================================  ==========  ========================================

Only mutant 101 lies in the new enable logic. With ``~rst_n`` inverted the
lane gates are open in every cycle, so lane_data loads in every cycle. The
lanes are read only while lane_valid is set, so no port shows the fault, and
the locked bench reads nothing inside the design. A register-level check
that lane_data holds while its lane is not valid would catch it. The
mutant is listed in signoff/pending as mutant_lane_load_reset.

Equivalence to the gated RTL
============================

The synthesized netlist of commit 760b994 was compared with the gated RTL at
the project's equivalence settings, with scan_en held at 0 and the project's
hints. The equivalence checker found them EQUIVALENT in 9.96 s
(build/ver_equiv_new).

Equivalence to the RTL of release 1.1
=====================================

The gated netlist was then compared with the RTL of release 1.1, as it
stood before commit 760b994. The gates were read as enables, test_mode and
scan_en were held at 0, and the scan output was left out. The attempts are
listed below. Each ran at 4 threads.

=======  ==========================  ======================  =======  ==========================================  =======
Attempt  Reset                       Edge at reset release   Budget   Verdict                                     Time
=======  ==========================  ======================  =======  ==========================================  =======
1        Not named                   Counts as a clock edge  1,800 s  NOT-EQUIVALENT at                           112 s
                                                                      u_descriptors.u_sram.u_macro.A_DIN[63],
                                                                      frame 5
2        rst_mem_n, rst_cfg_n and    Counts as a clock edge  1,800 s  NOT-EQUIVALENT at the same pin, frame 12    38 s
         rst_mod_n at 0, 4 cycles
3        Not named                   Does not count          1,800 s  INCONCLUSIVE, no relation between the       789 s
                                                                      registers found
4        As in attempt 2             Does not count          1,800 s  INCONCLUSIVE, budget used up with no        1,494 s
                                                                      relation and no difference found
5        As in attempt 2, no hints   Does not count          3,600 s  INCONCLUSIVE                                2,665 s
=======  ==========================  ======================  =======  ==========================================  =======

The reports are in build/ver_equiv_old, ver_equiv_old_reset,
ver_equiv_old_hold, ver_equiv_old_reset_hold and
ver_equiv_old_reset_hold_nohints, in that order.

The difference of attempts 1 and 2 lies at the clk_mem edge on which
u_rsync_mem.stage2 releases mem_reset_n. Every gate is open at that edge,
because each enable holds while the reset is asserted, and behind the gate
the registers load without a condition. If the checker takes that edge as
the one on which the clear ends, each gated register takes its load value,
where the hold mux of release 1.1 gave back the reset value. In the trace
u_ingest.drain_count[0] and u_playback.eval_last go to 1, and A_DIN[63] is
u_playback.writeback_data[63], whose load value is ~eval_last. When the
reference netlists were written, synthesis warned of a race between a
register's reset release and its clock at 102 gated registers, against 1
for the RTL of release 1.1.

In the layout the reset is still asserted at that edge, so the edge is the
removal check at every gated flop's RESET_B. The function therefore depends
on removal being met, and sign-off times removal. With the edge not counted
(attempts 3 to 5) the checker found no difference but no relation between
the registers either, so no proof was obtained.

Lock-step simulation
====================

As no proof was obtained, the RTL of release 1.1 and the gated RTL were
simulated side by side under the locked bench. The harness was a scratch
script that is not kept in the project. Its logs and summary are in
build/ver_cosim. It compared all 25 outputs at every change and 151 gated
register groups at each falling clk_mem edge, in the 12 runs with seeds 1
and 2.

Every bench run passed, and no output or register differed in the
functional modes. Only the test clock check at the end of the registers
run differs, as designed, in 11 events on req_data and mod0..3_data, because
with test_mode high the gated registers load on every scan clock edge.

.. code-block:: text

   workload     seed 1 rc=0 COSIM SUMMARY output_mismatches=0 register_mismatches=0 register_checks=25912 registers=151
   registers    seed 1 rc=0 COSIM SUMMARY output_mismatches=11 register_mismatches=0 register_checks=34840 registers=151
   COSIM MISMATCH at 278781101: req_data gated 400000000000 committed 00044d200000

The harness was seen to fail on a planted fault. With ~stream_flush removed
from the builder's raw_load it reported 1,762 mismatches in reset_mod, while
the bench itself still passed.

Live rate switches
==================

The live rate switch simulation with seed 1 was run on the gated RTL
(build/ver_switch_rtl) and on its synthesized netlist at zero delay
(build/ver_switch_synth). Both pass with the figures below.

=======================================  =====================
Figure                                   RTL and netlist
=======================================  =====================
CADUs checked                            174 (118 data)
Switches, each way on both carriers      20
Narrowest carrier clock pulse            4.999 ns
Longest carrier clock low                118.4 ns
Errors                                   0
=======================================  =====================

.. code-block:: text

   switch_sim: seed1: SWITCH SUMMARY a_to_high=20 a_to_low=20 b_to_high=20 b_to_low=20 cadus=174 data_cadus=118 covered=160 rate_changes=160 narrowest_high_ns=4.999 narrowest_low_ns=4.999 longest_low_ns=118.4 source_delay_ns=0.000 errors=0

Tests
=====

``python3 -m pytest -q tests`` passed 291 tests in 259.8 s
(build/ver_pytest.log). The fixtures in tests/cases/clock_report still name
``u_bridge.bus_addr[0]$_DFFE_PN0P_``, which synthesis now calls
``u_bridge.bus_addr[0]$_DFF_PN0_``. The difference is cosmetic only.

Enables and structure
=====================

Every enable was read against the RTL of release 1.1. Each covers every case
in which that RTL changed the group's registers, among them the cases below.

* The flush clear of the FIFO write pointer.
* ~stream_flush in the reader and builder enables, exactly where the flush
  branch of release 1.1 held.
* The bridge's synchronous reset, covered by the gate that is open in reset.
* The scheduler's above_next, the ingest head and dropped_count.

No register that a flush clears is left holding.

A script then checked the structure of the synthesized netlist. It holds 210
sg13g2_slgcp_1 cells, and the GCLK nets of the 206 register gates drive only
the CLK pins of 6,586 flops. No GATE input reaches a GCLK net
combinationally, and SCE comes from test_mode and scan_en only. Neither the
reading nor the script left a report file.

Not run or not obtained
=======================

No proof against the RTL of release 1.1 was obtained. The lock-step
simulation stands in for it and covers only the bench's stimulus.

The all-module mutant figure is exactly at its bar of 26 of 30, and mutant
101 in the new enable logic is not caught by any check. The enable logic
cannot be tested in ATPG capture, because the test enable forces every gate
open.

The switch and lock-step simulations are zero-delay, so the race at reset
release was never exercised. The function at that edge rests on the removal
checks, which this run did not time. No layout was built, and no gate-level
bench run, power run or clock gating check was made in this run.
