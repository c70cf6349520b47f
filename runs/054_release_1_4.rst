===================================
054: Release 1.4 on Clean Checkouts
===================================

.. sectnum::
   :suffix: .

The landing checks and the release run were repeated on clean clones of the
repository with an empty HOME, as a new user would run them.

CI
==

``.ci/run`` on a clean checkout of commit 5ba3683 ran the 21 steps of
``make ci`` and ended as follows, in 28.5 minutes at eight threads:

.. code-block:: text

   directed_sim: idle_offer: KNOWN FAILING CASE, failed as expected in 2 of 9 steps (d+1, d+2)
   spare_report: PASS
   offer_path: PASS
   equivalence: build/final/ogallala_pbm.v against the RTL in 25.13 s
   ci: 21 passed, 0 failed

The known failing cases are the idle offer on the RTL of 1.3 and on its
synthesis. The commits after 5ba3683 change no file that CI reads but the
records, the README and the picture.

Release run
===========

``make signoff`` on a clean checkout of commit ed0ad0c, which holds the
flow of 5ba3683 and the record of run 053, rebuilt the layout, its final
DEF byte for byte that of run 053 (SHA-256 beginning 63ca54607d3d). Its
``signoff run --release`` ended as follows:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  faults       2 of 2 items passed, 34 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ogallala_pbm: 31 passed; not applicable: frozen, rebuilt, levels

The faults group planted the moved pin and the ungated offer, and each
failed its check. The record group found every main figure equal to that
of run 053.

The DRC-only run with the kit's extra rules followed in the same loop and
passed (3 of 3 items, 4,291 s). The loop would have run the remaining 28
steps one after another, which would not have ended within the session, so
it was stopped after that step, and the same targets were run from the same
clean checkout, with the layout held as the loop holds it, in four groups
side by side (two capture tests, the layout and view checks, the netlist
and RTL checks). The clock report the loop had begun was run again in its
group. With the final stage, the views, the sign-off run and the DRC run,
every one of the 26 steps of ``make signoff`` passed, in 155 minutes from
the start of the loop. Each target's outcome is listed below.

=============================  ======  ==============================================
Step                           Result  Lines
=============================  ======  ==============================================
clock-report                   pass    CLOCKS PASS
route-check                    pass    4 passed, 0 failed
check-floorplan-final          pass    utilization 62.10% after the tree
offer-path                     pass
spare-report                   pass
spare-report-bad               pass    the moved spare cell fails
views-readback                 pass    abstract 5 of 5, SDC 3 modes, 8,116 model
                                       figures within 10 ps, 352 of 352 pins
views-readback-bad             pass
pin-access-bad                 pass
abstract-compare               pass    354 pins with 408 shapes identical
abstract-compare-bad           pass    the moved pin fails, named
xcheck-final                   pass    16 control outputs, 4 reset phases
scan-shift-final               pass    16 chains
switch-sim-final               pass    6 runs, narrowest pulse 4.890 ns (slow),
                                       4.957 ns (fast)
equivalence                    pass    proved
mask-xor-bad                   pass    the moved inverter fails on Activ, GatPoly,
                                       Cont, Metal1 pin and text, pSD
directed-tests                 pass    idle offer 9 of 9, drain window 8 of 8
directed-tests-13              pass    idle offer fails at d+1, d+2 as expected
directed-netlist               pass    idle offer 9 of 9 on the final netlist
directed-netlist-13            pass    fails at d+1, d+2 as expected
capture-test                   pass    594 faults of 297 gates: 581 detected, 13
                                       listed, 0 undetected (2,659 s)
capture-test-bad               pass    81 ORs of test_mode put in front of the test
                                       enables: 0 detected (2,551 s)
=============================  ======  ==============================================

Not run
=======

The loop of ``make signoff`` itself did not run to its closing line, for
the reason above. The lock-step simulation and the drill are outside the
release run.
