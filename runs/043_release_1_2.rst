===================================
043: Release 1.2 on Clean Checkouts
===================================

.. sectnum::
   :suffix: .

Commit 0c7f992, release 1.2, was cloned twice into empty folders, with an
empty HOME and the lock beside each clone, and ``.ci/run`` and ``make
signoff`` were run side by side at 8 threads each, as a new user would run
them.

CI
==

``.ci/run`` ended "ci: 14 passed, 0 failed" in 26.7 minutes, and its final
DEF too is byte for byte that of run 040. An earlier CI
run on commit 7597ab9 had ended "ci: 12 passed, 2 failed" in 37 minutes:
the floorplan check's test still expected the old notch height in one
message, and the equivalence checker gave no answer with the tree stage's
gate copies in the final netlist (INCONCLUSIVE). Both were mended before
the release (commits 193070e and 507cf40).

make signoff
============

The final stage rebuilt the layout in 10 minutes, and its DEF is byte for
byte that of run 040 (SHA-256 beginning 98a36ca18eed). The views were
written, and ``signoff run --release`` ended as below in 23 minutes, with
the goals of the project's own on the outline and on power judged and the
figures held to the record of run 041:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1361 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ogallala_pbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own row in ``signoff/pending`` (the surviving mutant of run
038) did not stop the release bars. The DRC-only run with the kit's extra
rules passed in 50 minutes, and every project check after it passed, so
``make signoff`` ended as below after 99.5 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2976 s
   CLOCKS PASS
   route_check: 4 passed, 0 failed
   check_floorplan: pass, build/final/ogallala_pbm.def
   model_check: pass, 8,116 arcs compared, 0 failed, 0 open and listed, 54 not carried by the model (tolerance 10 ps)
   pin_access: 352 of 352 signal pins reached without a violation, 0 router violations, 0 open nets, ...
   switch_sim: PASS, 6 runs
   equivalence: build/final/ogallala_pbm.v against the RTL in 33.74 s
   signoff: 14 passed, 0 failed

The failing cases of the view read-back and the pin access trial failed as
they must (the closed cfg_irq pin: 351 of 352 reached), and the six switch
runs gave the same figures as in run 040.
