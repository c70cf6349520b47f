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
beginning e3cb57376425).

Release run
===========

``make signoff`` on a clean checkout of commit 651ff63 rebuilt the base, its
final DEF again byte for byte that of run 040, and the ECO's layout, byte for
byte that of run 046. Its ``signoff run --release`` ended:

.. code-block:: text

   SIGNOFF PASS ogallala_pbm: 31 passed; not applicable: rebuilt, levels, faults
