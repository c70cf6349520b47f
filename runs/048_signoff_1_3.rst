============================
048: Sign-Off of Release 1.3
============================

.. sectnum::
   :suffix: .

``make signoff`` was run on the ECO's layout of run 046 in the build folder
build/r13base (the files of commit 651ff63), and the capture test beside it.
``signoff run --release`` ended SIGNOFF PASS with 31 groups, [frozen] among
them, every project check passed, and the run ended "signoff: 19 passed, 0
failed" in 114 minutes, the layout stages being held. The release run on a
clean checkout is run 049.

Sign-off command
================

The groups of the release run are listed below with their items.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        19 of 19 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    10 of 10 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ogallala_pbm: 31 passed; not applicable: rebuilt, levels, faults

The DRC-only run with the kit's extra rules (``make signoff-drc-extra``)
passed. The figures of the run against release 1.2 are listed below.

=========================================  =======================  =======================
Figure                                     Release 1.2 (run 041)    Release 1.3
=========================================  =======================  =======================
cells_added, removed, moved, resized                                0, 0, 0, 0
nets_rerouted                                                       4
Setup WNS, 3 modes, 3 corners              +0.735 ns                +0.735 ns
Hold WNS, 3 modes, 3 corners               +0.042 ns                +0.042 ns
Power, high_rate workload, typical         74.7 mW                  74.71 mW
IR drop, VDD and VSS                       0.07%, 0.06%             0.07%, 0.06%
Wire length                                4.818 m                  4.819 m
Mutants, all and control                   26 of 30, 18 of 20       27 of 30, 19 of 20
Coverage, lines and branches               100%, 99.8%              100%, 99.8%
=========================================  =======================  =======================

The mutants are drawn from the RTL's text, so the draw moved with the RTL
of 1.3. Mutants 12 and 101 are set aside by the command and redrawn.

Project checks
==============

The project's checks on the ECO's layout gave the figures below.

=========================================  =================================================
Check                                      Result
=========================================  =================================================
Clock report, sign-off RC corners          clk_mem 0.461 ns skew, 2.557 ns insertion;
                                           clk_scan 0.461, 2.710 ns; clk_cfg at the bridge
                                           0.055 ns; carriers 0.117, 1.877 ns (slow), each
                                           the same as release 1.2 to the picosecond
Route check                                0 router and 0 antenna violations, 65,218 signal
                                           nets routed, the join of _07876_ A and B accepted
                                           as the ECO's tie
Floorplan check of the final layout        pass
Timing models, 3 modes, 2 corners          8,116 arcs compared, largest difference 5.3 ps
                                           (setup scan_in[1] clk_scan fall, slow), 0 failed,
                                           54 not carried
Pin access trial                           352 of 352 signal pins, 0 violations
X-check                                    16 control outputs, no unknown after reset
Scan shift                                 16 chains pass
Live rate switches, slow and fast SDF      6 runs pass, narrowest mux output pulse 4.898 ns
                                           (slow) and 4.959 ns (fast), no timing-check event
                                           outside the synchronizers
Equivalence to the RTL of 1.3              EQUIVALENT
Base netlist to the RTL of 1.3             NOT-EQUIVALENT, as it must be
Mask XOR                                   changed only on Metal1 to Metal5 and Via1 to Via4
Directed tests, RTL of 1.3                 drain_window passes, idle_offer fails at d+1 and
                                           d+2 as its known failing case
Capture test, ECO's netlist                643 of 656 detected, 13 listed, 2,174 s
=========================================  =================================================

Every failing case of the read-back, the pin access trial and the new
checks failed as it must.

Record
======

``make signoff-record`` then ran the command with ``--record`` on the same
layout, with signoff/pending empty, and ended SIGNOFF PASS with 30 groups
(record not applicable in that run) in 59 minutes, the DRC with the kit's
extra rules included. It wrote the figures of release 1.3 to
runs/signoff.csv: setup slack 0.73541 ns, hold slack 0.041984 ns, power
74.7122 mW, 42,922 synthesized cells (the netlist of the RTL of 1.3) and
4.81887 m of wire.

