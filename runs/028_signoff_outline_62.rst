=============================================
028: Full Sign-off of the 62% Outline Layout
=============================================

.. sectnum::
   :suffix: .

``signoff run signoff/ogallala_pbm.toml -D layout=build/final_r028 --record``
ran on a copy of the final layout of run 027 (commit 6baf990), the
2,840 x 1,893 um L, with every group. It took 53 minutes, of which DRC took
the last 35. The verdict is the block's first SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 280 s
   PASS  clocks       27 of 27 items passed, 632 s
   PASS  ir           2 of 2 items passed, 994 s
         note: static, with ideal supplies: VDD at the 406 points of power.sources; ...
   PASS  lvs          12 of 12 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 3190 s
         note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ogallala_pbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed as well: lock, design, size, placement, bench,
structure, grid, antenna, macros, equiv, crossings, coverage, parasitics,
electrical, corners, gatesim, exceptions, constrained, sdc, mutants, power,
rtl and routing.

Figures
=======

The figures of this run against those of run 020 on the first outline are
listed below, as sign-off wrote them to ``runs/signoff.csv``.

=======================  ====================  ====================
Figure                   Run 020, 3,000 x      Run 028, 2,840 x
                         2,000 um              1,893 um
=======================  ====================  ====================
die_area_um2             6,000,000             5,376,120
cell_area_um2            1,426,990             1,434,200
Setup slack (ns)         +0.569                +0.741
Hold slack (ns)          +0.041                +0.042
Wire length (um)         5,303,650             5,165,600
Power (mW)               109.5                 113.9
Static IR drop           0.08% (VDD)           0.17% (VDD), 0.12% (VSS)
Synthesized cells        57,004                57,004
Verdict                  SIGNOFF OPEN (goal)   SIGNOFF PASS
=======================  ====================  ====================

The outline goal of the locked limits (at most 5,376,120 um2) is met with
the box of exactly that area. The IR drop doubled with the smaller grid but
stays far under the 2% that the block specification leaves the block.

Not checked
===========

Sign-off notes that metal density was not checked, and the block carries no
metal fill, which belongs to chip assembly. The SRAM macros are black boxes
in DRC and LVS. The project's own checks on this layout are recorded in runs
027, 029 and 030.
