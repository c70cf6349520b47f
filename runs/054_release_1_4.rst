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

The steps that follow the sign-off run in ``make signoff`` (the DRC-only
run with the kit's extra rules, the project's checks, the failing cases and
the capture tests) had not ended when this record was written.
