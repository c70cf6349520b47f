===================================
021: Landing Checks from a Checkout
===================================

.. sectnum::
   :suffix: .

``.ci/run`` was run on a clean clone of commit fb792d9 with an empty
environment and home folder, with the locked limits beside the checkout.
It took 15.5 minutes at 8 layout threads and ended as below.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 57 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 303 s
   OPEN region lower east: density 70.4% is above 70% (listed as region_density)
   PASS  router DRC    0 router violations
   PASS  connectivity  77862 signal nets routed, 382605 supply pins on their nets, grid VDD, VSS connected
   PASS  slack         worst setup 0.942 ns, worst hold 0.104 ns over 5 path groups
   switch_sim: PASS, 174 CADUs checked, narrowest pulse 4.999 ns
   equivalence: build/final/ogallala_pbm.v against the RTL in 15.45 s
   ci: 14 passed, 0 failed

The final DEF and netlist of the clone have the same sha256 as those of run
020, so the flow repeats exactly at this thread count. The slack line is
the flow's plain-table figure, which reads setup 0.37 ns and hold 0.06 ns
better than sign-off did on the same layout. The full sign-off, DRC and
LVS are not part of the landing checks.
