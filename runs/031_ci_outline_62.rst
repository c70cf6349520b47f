=============================================
031: Landing Checks on a Clean Checkout, 62%
=============================================

.. sectnum::
   :suffix: .

``.ci/run`` ran on a clean clone of commit 359d62b with an empty home
folder, while the release run of ``make signoff`` ran beside it on another
clone. It ended after 25 minutes:

.. code-block:: text

   check_floorplan: pass, build/place/ogallala_pbm.def
   route_check: 4 passed, 0 failed
   CLOCKS PASS
   check_floorplan: pass, build/final/ogallala_pbm.def
   Verdict: EQUIVALENT (exit 0) ...
   ci: 14 passed, 0 failed

The steps were the quick sign-off (lock, design, bench, coverage, mutants),
placement, the project's tests, the floorplan check, the early sign-off run,
the netlist simulations and their failing copies, the layout to the final
stage, the route check, the clock report at sign-off's corners, the
floorplan check of the final layout and the equivalence proof (13 s).

The final DEF and netlist of the clone are byte for byte those of the layout
that sign-off run 028 passed (sha256 ab9a3c03... and 5ecf3bdd...), so the
flow repeats exactly at 8 threads on a clean checkout.

The run took 25 minutes, against 15.5 on the first outline (run 021),
because the release run shared the machine with it.
