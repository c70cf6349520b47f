=================================
032: make signoff for Release 1.0
=================================

.. sectnum::
   :suffix: .

``make signoff`` ran on a clean clone of commit 359d62b with an empty home
folder, and rebuilt the block from synthesis to the final layout, the
hand-off views and every check. It took 82 minutes, of which the ``signoff``
command took 58 (DRC 35 of them), and shared the machine with the landing
checks of run 031 for the first 25. It ended:

.. code-block:: text

   SIGNOFF PASS ogallala_pbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CLOCKS PASS
   route_check: 4 passed, 0 failed
   check_floorplan: pass, build/final/ogallala_pbm.def
   lef_readback: 5 passed, 0 failed, build/views_readback/lef/abstract.txt
   sdc_readback: pass, 3 modes, 0 failures
   model_check: open, 44 figures, 0 failed, 8 open and listed (tolerance 10 ps)
   xcheck: PASS, 16 control outputs, 83899 samples, 4 reset phases
   scan shift: PASS, 16 chains, 4010 bits each
   switch_sim: PASS, 6 runs
   equivalence: build/final/ogallala_pbm.v against the RTL in 10.19 s
   signoff: 11 passed, 0 failed

The final DEF is byte for byte that of runs 028 and 031, so the figures of
run 028 are those of this run as well (setup +0.741 ns, hold +0.042 ns,
the same 19 figures in ``runs/signoff.csv``). The six live rate switch runs
repeat run 030 exactly (narrowest carrier pulse 4.893 ns slow, 4.958 ns
fast).

The one open item is the listed ``model_insertion`` of the view read-back:
the Liberty models' clock insertion differs from the routed block by up to
539 ps at its earliest sink. Metal fill and metal density are not run at
block level, as sign-off notes ("density was not checked").

Commit 359d62b is release 1.0 of Ogallala-PBM. The commits after it record
this run and the landing checks and change no file that the flow or the
checks read.
