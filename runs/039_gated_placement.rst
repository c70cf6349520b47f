==================================================
039: First Gated Placement and Clock Tree Attempts
==================================================

.. sectnum::
   :suffix: .

The gated netlist of commit 760b994 was placed on the 2,840 x 1,893 um
outline of release 1.1 and taken through the tree stage three times, at 8
threads, to find how the gates should stand in the clk_mem tree and how much
cell area the gated layout holds. The layout of this run was not routed. Its
cell area after the tree set the outline of run 040.

Placement
=========

Placement took 88 s and held 1.243 mm2 of standard cells at placement (54%
of the 2.303 mm2 of core less macros, 57% for release 1.1), with a worst
flow setup slack of +0.393 ns. The 16 scan chains were stitched with the
gates in the netlist, since the stitch traces each clock net through a gate
to its test clock mux.

Tree attempts
=============

Each attempt is listed below with the latest mean arrival of a tap or gate
group at the slow corner with placement estimates, which every other group
is padded to. Release 1.1 padded to 2.288 ns.

=======  ============================================================  ===========
Attempt  Structure                                                     Latest mean
=======  ============================================================  ===========
1        One gate branch per region, the gates' clock pins reached     2.771 ns
         by a tree of the tree builder, gates where placement put
         them
2        Each gate moved to the middle of its registers, gates hung    2.584 ns
         on branch buffers beside the tap, eight at most to a branch
3        As 2, and a copy of each gate whose registers span more       2.419 ns
         than 400 um (171 copies, 377 gates)
=======  ============================================================  ===========

In attempt 1 the latest groups were the builders' input buffer entries,
whose gates stood 220 to 250 um from their 64 registers, with up to 0.83 ns
from the gate to its registers:

.. code-block:: text

   build_0  g_stream\[0\].u_builder.g_entry\[0\].u_gate_buffer.u_icg   64 clk=1.765 gate=0.185 sub=0.827 mean=2.777 dist=219
   upper_6  g_stream\[3\].u_vc_table.g_vc\[5\].u_gate_count.u_icg   24 clk=1.525 gate=0.196 sub=0.960 mean=2.681 dist=84

Placement spreads a group's registers over the logic that reads them. The
24 frame count flops of one VC spanned 2,066 um (width and height added),
and 67 of the 206 gates had registers spanning more than 400 um. In
attempt 3 the gates' mean arrivals had a median of 1.99 ns and a 99th
percentile of 2.36 ns. The latest groups left are builder buffer halves of
32 registers at 2.36 to 2.42 ns. The flow setup slack after the tree was
-0.181 ns (-0.197 ns for release 1.1 on its layout) and hold +0.088 ns.

Cell area
=========

After the tree and repair of attempt 3 the layout held 1.361 mm2 of
standard cells, against 1.423 mm2 for release 1.1 at the same stage. On the
2.303 mm2 of core less macros of release 1.1 that is 59.1%, so the outline
was derived again for 62% (run 040).

Not run here
============

The layout of this run was not routed and not signed off. Region densities
were not checked on it, since the floorplan check reads the outline of the
current settings.
