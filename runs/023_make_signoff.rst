=======================================
023: make signoff from a Clean Checkout
=======================================

.. sectnum::
   :suffix: .

``make signoff`` was run on a clean clone of commit 3559f19, after the
landing run of that clone had built the final layout, with an empty
environment. It took 65 minutes, nearly all of them in the sign-off command.
The target's own lines are below.

.. code-block:: text

   === signoff-run
   SIGNOFF OPEN ogallala_pbm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
   signoff: step signoff-run failed
   CLOCKS PASS
   route_check: 4 passed, 0 failed
   check_floorplan: pass, build/final/ogallala_pbm.def
   xcheck: PASS, 16 control outputs, 83899 samples, 4 reset phases
   scan shift: PASS, 16 chains, 4010 bits each
   Verdict: EQUIVALENT (exit 0)
   signoff: 8 passed, 1 failed

The sign-off verdict repeats run 020 from a checkout. The target counts
SIGNOFF OPEN as a failure, because only SIGNOFF PASS is signed off. The
scan chains hold 792 to 794 flops each. The live rate switch simulation on
the final netlist (run 022) was added to the target after this run, so it
did not run here.
