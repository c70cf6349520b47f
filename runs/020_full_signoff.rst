======================================
020: Full Sign-off on the Final Layout
======================================

.. sectnum::
   :suffix: .

``signoff run signoff/ogallala_pbm.toml --record`` was run on every group
against the final layout of commit 6a4d8c3 (the layout of run 019, a copy of
``build/final``), at 8 jobs. It took 64 minutes, 42 of them in DRC. The
recorded figures are in ``runs/signoff.csv``.

Verdict
=======

The run ends OPEN, with 28 groups passed and the outline goal open, as
the lines below from its report show.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  grid         7 of 7 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  electrical   28 of 28 items passed, 788 s
   PASS  slack        63 of 63 items passed, 866 s
   PASS  clocks       27 of 27 items passed, 1110 s
   PASS  routing      6 of 6 items passed, 1328 s
   PASS  gatesim      24 of 24 items passed, 1373 s
   PASS  ir           2 of 2 items passed, 1516 s
   PASS  lvs          12 of 12 items passed, 1748 s
   PASS  rtl          6 of 6 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 3812 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6e+06 (at most 5.3761e+06) [open: ...]
   figures: ... synth_cells=57004 die_area_um2=6e+06 cell_area_um2=1.427e+06
            power_mw=109.52 period_ns=8 setup_slack_ns=0.56904 hold_slack_ns=0.041025
   SIGNOFF OPEN ogallala_pbm (not signed off): 28 passed; open: goals

Main figures
============

The figures of the run are listed below.

===========================  ==============================================
Figure                       Value
===========================  ==============================================
Setup slack                  +0.569 ns (3 modes, slow, typical, fast)
Hold slack                   +0.041 ns
Static IR drop               0.08% on VDD, from the 450 TopMetal2 crossings
Power                        109.5 mW (from the bench activity)
Synthesized cells            57,004
Cell area                    1.427 mm2
Mutants                      26 of 30, and 18 of 20 in control logic
Coverage                     100% of lines, 99.8% of branches
===========================  ==============================================

Before the ECO
==============

A full run on the layout of run 018, before the scan-shift hold ECO, had
passed every group but slack, with 17 hold misses in scan_shift up to
-0.057 ns at the fast corner, and DRC and LVS clean. Run 019 mended those.

Not checked
===========

DRC did not run the kit's density rules, and the block has no metal fill.
The SRAMs are black boxes in DRC and LVS. The IR analysis is static, with
ideal supplies at the assumed chip strap crossings. Crossings in scan_shift
were not searched by the crossings check.
