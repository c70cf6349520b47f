======================================
053: Sign-off and Views of Release 1.4
======================================

.. sectnum::
   :suffix: .

The layout of release 1.4 was built at eight threads from commit 5ba3683 in
a working build folder, read by the ``signoff`` command and by the
project's own checks, and its views were written and read back. The runs of
a clean checkout of the release commit are recorded in run 054.

Sign-off
========

``signoff run --record`` on every group but drc and faults, which the
release run judges, passed all 28 groups that it ran (frozen, rebuilt,
levels and record not applicable) and wrote the figures to
runs/signoff.csv. Its main figures are listed below against release 1.3.

======================================  ==================  ==================
Figure                                  Release 1.3 (048)   Release 1.4
======================================  ==================  ==================
Setup WNS, 3 modes, 3 corners           +0.735 ns           +0.671 ns
Hold WNS, 3 modes, 3 corners            +0.042 ns           +0.045 ns
Power, high_rate workload, typical      74.71 mW            74.20 mW
Clock power                             23.94 mW            23.49 mW
Sequential power                        34.33 mW            34.25 mW
Static IR drop                          0.07%               0.14%
Clock skew (sign-off's measure)         0.502 ns            0.585 ns
Placed cells, fill excluded             64,351              65,562
Cell area                               1.3607 mm2          1.3707 mm2
Synthesized cells                       42,922              42,789
Mutants caught, all and control         27 of 30, 19 of 20  27 of 30, 19 of 20
======================================  ==================  ==================

Power falls by 0.51 mW, of which 0.45 mW is clock power. The 64 ready_q
registers, which took every clk_mem edge, are gone, and the 66 spare flops
sit on gated leaves. The spare cells' leakage is within the rounding of the
table. The sign-off's skew is 83 ps larger on the new trees, 15 ps under
the limit of 0.6 ns. Which sinks set it was not read.

Project checks
==============

The project's checks on the same layout are listed below.

=================================  ==========================================
Check                              Result
=================================  ==========================================
Floorplan check, after the tree    pass, utilization 62.10%
Spare report                       pass, 66 clusters, 1,188 cells, 14,610 um2,
                                   farthest row position 193.8 um, 1,716 of
                                   1,716 spare inputs on a Via1 of their own
Route check                        pass, 0 router and 0 antenna violations,
                                   plain setup +0.812 ns, hold +0.086 ns
Clock report                       pass, clk_scan 0.464 ns of skew and 2.797
                                   ns of insertion (slow), clk_hr 0.490 ns
Offer path, slow corner            builder +2.455 ns, reader +3.326 ns of
                                   setup; hold at least +0.382 ns (fast)
Directed idle offer, final         pass, 9 of 9 steps
netlist
Equivalence proof                  equivalent
Timing models, read back           8,116 figures within 3.9 ps, 54 not
                                   carried by the models
Abstract compare against 1.3       pass, 2 outline shapes and 354 pins with
                                   408 shapes identical
Abstract and SDC read-back         pass, 5 abstract checks, 3 modes' SDC
Pin access trial                   352 of 352 signal pins, 0 violations
Capture test, final netlist        pass, 297 gates, 594 enable faults: 581
                                   detected, 13 listed, 0 undetected; 66
                                   spare clock gates set aside, 66 spare
                                   flops in no chain (2,438 s at 2 jobs)
=================================  ==========================================

Before the last layout, scan_in[7] drove the first flop of chain 7 through
about 940 um of wire with no buffer at the pin, because the chain starts on
a bank output register held at its SRAM pin, which the port buffering left
out. Fifteen model figures of that port read 14 to 23 ps over the routed
block. The placement stage now puts a buffer beside such a pin, and every
figure lies within 3.9 ps.

The offer path's figures by mode and corner are written by ``make
offer-path``. At placement of the same layout, with estimates, the
builder's path had +2.338 ns and the reader's +3.480 ns at the slow corner
(OFFER_STAGE=place), above the 0.5 ns that the plan asks there.

Not run here
============

The DRC run with the kit's extra rules, the faults, the X-check, scan shift,
the live rate switch runs and the failing cases were run in the clean
checkout of run 054.
