===================================
049: Release 1.3 on Clean Checkouts
===================================

.. sectnum::
   :suffix: .

The landing checks and the release run were repeated on clean clones of the
repository with an empty HOME, as a new user would run them.

CI
==

``.ci/run`` on a clean checkout of commit aaa91a2 ran the 17 steps of
``make ci`` and ended as follows, in 29.5 minutes at eight threads:

.. code-block:: text

   directed_sim: idle_offer: KNOWN FAILING CASE, failed as expected in 2 of 9 steps (d+1, d+2)
   PASS mask_xor: 34 layers, changed only on Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   ci: 17 passed, 0 failed

The base it built has the final DEF of run 040 (SHA-256 beginning
98a36ca18eed), and its ECO stage wrote the final DEF of run 046 (SHA-256
beginning e3cb57376425). On a clean checkout of commit 141aa0b, after the
documents, records and signoff/pending had landed, it ended "ci: 17 passed,
0 failed" again, in 27.7 minutes.

Release run
===========

``make signoff`` on a clean checkout of commit 651ff63 rebuilt the base, its
final DEF again byte for byte that of run 040, and the ECO's layout, byte for
byte that of run 046. It ended "signoff: 21 passed, 0 failed" in 152.6
minutes at eight threads. Its steps gave the lines below.

.. code-block:: text

   SIGNOFF PASS ogallala_pbm: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3042 s          (DRC-only run with the kit's extra rules)
   CLOCKS PASS
   route_check: 4 passed, 0 failed
   check_floorplan: pass, build/metal_eco/ogallala_pbm.def
   model_check: pass, 8,116 arcs compared, 0 failed, 0 open and listed, 54 not carried by the model (tolerance 10 ps)
   pin_access: 352 of 352 signal pins reached without a violation, 0 router violations
   xcheck: PASS, 16 control outputs, 83899 samples, 4 reset phases
   switch_sim: PASS, 6 runs
   equivalence: build/metal_eco/ogallala_pbm.v against the RTL in 71.37 s
   equivalence-base-bad: the base netlist differs from the RTL, in 81.31 s
   PASS mask_xor: 34 layers, changed only on Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   directed_sim: PASS, 2 tests, of which 1 known failing case(s) failed as expected: idle_offer
   capture: run time 907 s
   capture: PASS
   capture: bar of a netlist whose gates follow their enables in capture: FAIL, 643 faults are neither detected nor listed
   capture: PASS, no fault detected as expected
   signoff: 21 passed, 0 failed

Every failing case behaved as it must: the read-back's bad inputs, the pin
access trial with cfg_irq obstructed, the mask XOR of a copy with one
inverter moved by one site (Activ, GatPoly, Cont, pSD and the Metal1 pin and
text layers), the directed tests on the RTL of release 1.2 (both findings),
and the capture test on the base's netlist (no fault detected, 887 s).

The commits after 651ff63 change no file that the flow or a project check
reads but these: .ci/run (it installs patch and z3 where they are missing),
signoff/pending (the stale row of mutant 101 taken out, which leaves it
empty) and runs/signoff.csv (the figures of release 1.3). The command's
--record run on the same layout with those two files passed every group
(run 048).

Not run on the clean checkout: the lock-step simulation (``make
lockstep``), which was run from the repository's own clone (run 047).
