==============================================
056: Layout, Sign-off and Views of Release 1.5
==============================================

.. sectnum::
   :suffix: .

The layout of release 1.5 was built at eight threads from commit 761df4d in
a working build folder, read by the ``signoff`` command and by the
project's own checks, and its views were written and read back. Its final
DEF (SHA-256 beginning 431af191d0e5) is the same at four threads and on the
clean checkout of section Clean checkout.

Layout
======

The stage figures are listed below, from the flow's own reports, whose
SRAM read stage reads about 1 ns short of sign-off.

===========  =========  =========  ==========================================
Stage        WNS (ns)   Hold (ns)  Notes
===========  =========  =========  ==========================================
Route        -0.371     +0.091     1 crowded global-route cell, 0 router
                                   violations
ECO          -          -          22 delay cells for hold in scan_shift
Final        -0.334     +0.076     utilization 62.49% after the tree
===========  =========  =========  ==========================================

The picture in the README is of this layout.

Sign-off
========

``signoff run --record`` passed 29 groups and ended SIGNOFF OPEN, with the
mutant check open as ``signoff/pending`` lists it (24 of 30 over all modules, 19 of 20 in control
logic, run 055), planted the five faults and saw each fail its check, and
wrote the figures to runs/signoff.csv. Its DRC group ran the kit's rule
decks with the extra rules and passed (3 of 3 items, 5,096 s). Its main
figures are listed below against release 1.4.

======================================  ==================  ==================
Figure                                  Release 1.4 (053)   Release 1.5
======================================  ==================  ==================
Setup WNS, 3 modes, 3 corners           +0.671 ns           +0.520 ns
Hold WNS, 3 modes, 3 corners            +0.045 ns           +0.049 ns
Power, high_rate workload, typical      74.20 mW            74.22 mW
Clock power                             23.49 mW            23.47 mW
Sequential power                        34.25 mW            34.52 mW
Static IR drop                          0.14%               0.10% (VDD),
                                                            0.08% (VSS)
Clock skew (sign-off's measure)         0.585 ns            0.560 ns
Placed cells, fill excluded             65,562              66,096
Cell area                               1.3707 mm2          1.3793 mm2
Synthesized cells                       42,789              42,899
Mutants caught, all and control         27 of 30, 19 of 20  24 of 30, 19 of 20
======================================  ==================  ==================

The worst setup path is the functional mode's bound on scan_in[1] to the
first flop of its chain, a read_gray register of stream 0's rate FIFO
(+0.520 ns, slow corner), which set_max_delay holds. The worst register
path is the SRAM read stage, +0.748 ns. The falling-edge enable register of
the descriptor macro has +1.684 ns of slack from the reset synchronizer at
the slow corner and +2.990 ns at the fast corner, and its output reaches
A_MEN with +1.569 ns of setup and +4.838 ns of hold (slow), in static timing
by hand on the final netlist and SPEF with the high_rate hand-off SDC.

Project checks
==============

The project's checks on the same layout are listed below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Floorplan check, after the tree    pass, utilization 62.49%
Spare report                       pass, 66 clusters, farthest row position
                                   193.6 um, 1,716 of 1,716 spare inputs on
                                   a Via1 of their own
Route check                        pass, 0 router and 0 antenna violations,
                                   plain setup +0.748 ns, hold +0.090 ns
Clock report                       pass, clk_scan 0.513 ns of skew and 2.777
                                   ns of insertion (slow), clk_hr 0.452 ns
Offer path, slow corner            builder +2.486 ns, reader +3.248 ns of
                                   setup
Macro input check, final netlist   pass, 276 of 276 pins; the copy with an
                                   address pin on a NAND fails
Directed tests, final netlist      idle offer 9 of 9 steps
Directed tests, RTL                1.5: 4 tests pass; 1.4 and 1.3: the
                                   listed steps fail as expected
Equivalence proof                  equivalent (32 s)
X-check, scan shift                pass, 4 reset phases; 16 chains
Live rate switch runs              6 of 6 pass, narrowest pulse 4.892 ns
                                   (slow), 4.958 ns (fast)
Timing models, read back           8,116 figures within 2.8 ps, 54 not
                                   carried by the models
Abstract compare against 1.3       pass, 2 outline shapes and 354 pins with
                                   408 shapes identical
Abstract and SDC read-back         pass, 5 abstract checks, 3 modes' SDC
Pin access trial                   352 of 352 signal pins, 0 violations
Capture test, final netlist        pass, 333 gates, 666 enable faults: 653
                                   detected, 13 listed, 0 undetected
                                   (1,870 s)
Capture test, gates open           pass, no fault detected
=================================  ==========================================

The capture test's pass is that of a layout run at four threads of the same
commit in another build folder, whose final netlist and DEF are byte for
byte those of this layout. The run on this build folder was stopped after
1,728 s to free the machine. The DRC-only target with the kit's extra rules
was stopped too, since the record run's DRC group ran the same decks.

Clean checkout
==============

``.ci/run`` on a clean clone of commit 74316c1 with an empty HOME ran the
26 steps of ``make ci`` and ended "ci: 26 passed, 0 failed" in 30.2
minutes. Its final DEF is byte for byte that of this layout. Lines from it
are listed below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 569 s
   directed_sim: writeback_drop: KNOWN FAILING CASE, failed as expected in 2 of 5 steps (keep_streams_0_1, keep_streams_2_3)
   directed_sim: service_order: KNOWN FAILING CASE, failed as expected in 7 of 7 steps
   MACRO INPUTS FAIL: 73 of 276 pins in 5 of 8 groups of \u_descriptors.u_sram.u_macro can change off an edge of its clock
   equivalence: build/final/ogallala_pbm.v against the RTL in 27.13 s
   ci: 26 passed, 0 failed

The commits after 74316c1 change no file that CI reads but the records, the
README, the documents and the picture. On a clean clone of commit d49b774,
which holds them, ``.ci/run`` again ended "ci: 26 passed, 0 failed" in 30.2
minutes with the same final DEF.

Release run
===========

``make signoff-run`` in the working build folder, on the layout above with
the record of the record run, ran the command with ``--release`` and ended
as follows:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 926 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  lvs          12 of 12 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1448 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       5 of 5 items passed, 101 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ogallala_pbm (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

A release run holds every bar and takes no open item, so the row of
``signoff/pending`` that holds the record run and CI's quick run open does
not hold it. The five faults (moved pin, ungated offer, ignored contender,
inverted stream of a dropped write-back, unregistered macro address) each
failed their check, and every main figure equalled that of the record run.
Release 1.5 is not signed off. The mutant check's shortfall is set out in
run 055, section Bench and mutants.
