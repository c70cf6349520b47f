====================================
046: Metal-Only ECO of Release 1.3
====================================

.. sectnum::
   :suffix: .

Release 1.3 changes the layout of release 1.2 in metal only. The base was
built again from the RTL that the ECO patch gives back, and the ECO stage
(``make metal-eco``) moved two pins between nets on the base's final DEF,
routed the new connections with every other wire held, and checked and
wrote the layout again. The figures below come from the build folder
build/r13base (commits 18e1753 and before, the same files), unless a run
on a clean checkout is named.

Base
====

``make final`` built the base from the RTL recovered by applying
eco/release_1_3.patch in reverse to a copy of rtl/. The synthesized netlist
and the final DEF are byte for byte those of run 040 (DEF SHA-256
98a36ca18eed34494224fc515a67fcbde27ba89ff49df1b42333e394420be671), in 9 min
49 s at eight threads.

Edits
=====

The two RTL lines of the patch and the pin moves that make them in the base
are listed below. The moves were found by reading the base's final netlist:
the OR _07876_ takes the buffered test_mode on A and scan_enable_15 on B and
drives the SCE pins of all 328 gates, and the AND u_ingest._1994_ drives
beat_valid's D from s_axis_tvalid and the s_axis_tready register, while the
drain flag's register holds the inverted value, which buffer
load_slew167197 drives as net167181.

================================  ==================  ===============  ==================
RTL change                        Instance, pin       Old net          New net
================================  ==================  ===============  ==================
test_enable = scan_en             _07876_ A           net182421        scan_enable_15
beat_valid <= tvalid & ~drain     u_ingest._1994_ B   net161710        net167181
================================  ==================  ===============  ==================

A structural comparison of the input cones of every register and gate pin
between the synthesized netlists of the base and of 1.3 was tried as a way
to find the moves. Independent synthesis restructures logic well away from
the change (the cones of the descriptor SRAM's address differed, for
instance), so it showed far more than the edit and was dropped. The moves
are instead held to the RTL by proof (section Equivalence).

Stage
=====

The stage's log lists the changes of each touched net:

.. code-block:: text

   eco_def.py: net182421: removed Metal1 ( 1418880 901740 ) Via1_YY on _07876_ A
   eco_def.py: net182421: kept Metal2 ( 1418880 901740 ) RECT ( -100 -145 100 145 ), the upper metal of the via
   eco_def.py: net161710: removed Metal1 ( 32160 1703100 ) Via1_XY on u_ingest._1994_ B
   eco_def.py: net161710: removed Metal2 ( 32160 1703100 ) ( * 1703940 ), which led to u_ingest._1994_ B alone
   eco_def.py: net161710: removed Metal2 ( 32160 1703940 ) Via2_YX, which led to u_ingest._1994_ B alone
   eco_def.py: net161710: removed Metal3 ( 27840 1703940 ) ( 32160 * ), which led to u_ingest._1994_ B alone
   eco_def.py: scratch scan_enable_15: _07876_ A to _07876_ B
   eco_def.py: scratch net167181: u_ingest._1994_ B to its Metal4 wire at (403.68, 1495.2)
   eco_def.py: scan_enable_15: added Metal1 ( 1418880 901210 ) ( * 901605 )
   compare: 4 nets touched: net161710 net167181 net182421 scan_enable_15
   compare: layers of the changed wire statements: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The test enable's net net182421 passes the OR's pin A on its way to the test
clock muxes, so only its via onto A goes. The router joined A to B on Metal1
(0.56 um). The drain flag's new wire is 587 um long, 375 um on Metal5 and
212 um on Metal4 with via stacks at both ends, and ends on the net's own
Metal4 wire at (403.68, 1495.2) um. The routing session took 1 min 20 s with
the stage's final session.

Attempts on the way:

* The drain wire routed freely to the nearest pin of its net went 330 um on
  Metal3 and broke the antenna rule at the AND's input (Metal3 ratio 337,
  Metal4 cumulative 400, against 200); the base holds no spare diode. Held to
  Metal4 and Metal5, it ran into the nearest pin (u_ingest._1072_ A) with a
  Metal1 jog that shorted to VDD. Ending it on the net's Metal4 wire through
  a port of the scratch layout routed clean.
* A via of the new wire beside the old via on that pin broke the Via1 cut
  spacing in the final check, which is why a long connection no longer ends
  on a pin.
* Keeping the whole net under its own name with its old wires as special
  shapes made the router route every pin of the net again (26 min, five
  markers), and was dropped.
* The router left a via stack from Metal5 down to Metal1 that led nowhere,
  which broke Metal1's minimum area; the splice drops such stacks.
* The wiring check reports the join of A and B as two ties
  (``Tie scan_enable_15 Metal1 (1418.8, 901.13)``). The route check accepts a
  tie only where the stage lists that join.

Checks of the stage
===================

The stage's final session on the whole layout reports no router violation
(drt::check_drc), no antenna violation and a clean placement. The compare
with the base finds the same die, rows, cells, pins and supply nets, and
changes on the four nets of the edits alone. The plain slack table is that of
the base to the picosecond (clk_mem setup +0.797 ns, hold +0.097 ns at the
flow's constraints).

Sign-off's [frozen] table, with the base's final DEF as its start (run of
``make signoff`` in build/r13base), gives the figures below.

==============================  ======
Figure                          Value
==============================  ======
cells_added                     0
cells_removed                   0
cells_moved                     0
cells_resized                   0
nets_rerouted                   4
base_layers, placement, ports,  0 changes each
pins, pin_order, outline,
clock_tree
TopVia1, TopMetal1, TopVia2,    0 changes each
TopMetal2
==============================  ======

Masks
=====

``make mask-xor`` compared the base's GDS and the ECO's layer by layer with
KLayout's hierarchical XOR in 470 s. Every front-end layer, the pin and text
layers, TopVia1 and TopMetal1 show no difference. The layers that changed,
the masks of this ECO, are listed below.

==========  ==============  ==============
Layer       XOR polygons    XOR area, um2
==========  ==============  ==============
Metal1      1               0.0376
Via1        1               0.0361
Metal2      4               0.0898
Via2        2               0.0722
Metal3      5               1.0089
Via3        1               0.0361
Metal4      26              42.5484
Via4        6               0.2166
Metal5      12              75.1380
==========  ==============  ==============

.. code-block:: text

   PASS mask_xor: 34 layers, changed only on Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

``make mask-xor-bad`` moves one sg13g2_inv_1 by one site (0.48 um) in a copy
of the base's GDS, and the check fails on Activ, GatPoly, Cont, pSD and the
Metal1 pin and text layers.

Equivalence
===========

``make equivalence`` proved the ECO's final netlist equal to the RTL of 1.3
in 66 s, and sign-off's equiv (against the synthesized netlist of 1.3) and
rtl checks passed. ``make equivalence-base-bad`` runs the same proof on the
base's final netlist and ends with a difference, as it must. The checker's
suspects are the two edited cells:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   diagnosis: suspect: u_ingest._1994_ (sg13g2_and2_2) net u_ingest._0968_
   diagnosis: suspect: _07876_ (sg13g2_or2_1) net _05515_
