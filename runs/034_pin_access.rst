===================================================
034: Pin Access of the LEF Abstract at a Chip Route
===================================================

.. sectnum::
   :suffix: .

The LEF abstract of run 029 (``build/views``, written from the final layout
of run 028) obstructs Metal1 to TopMetal1 over the whole L, the signal pins
included. It was placed in a small chip floorplan and routed to every
signal pin with the router (``make pin-access``, 4 threads, with a release
sign-off running beside it). The 116 pins on the notch's inner edge failed.
The abstract section of ``flow/views.tcl`` now clears every signal pin on
its own layer, and the abstract written with it (``make views
VIEWS_DIR=build/views_a``) routes to all 352 signal pins without a router
violation. ``make pin-access`` is a step of ``make views-readback``, and so
of ``make signoff``.

Trial floorplan
===============

``tests/cases/pin_access/floorplan.tcl`` builds the chip from the abstract
by query. The block is placed at (100.8, 100.8) um on a die of
3,041.6 x 2,094.6 um, so that its pins stay on the chip's tracks (0.48 um
in x and 0.42 um in y on Metal1 to Metal5, as in the block). Each signal
pin gets one sg13g2_buf_1 outside the block, on the side that the pin faces,
and one net to it (the buffer's X drives a block input, and its A takes a
block output). The pins face the sides listed below.

============================  =====  ===============================
Edge                          Pins   Pin groups
============================  =====  ===============================
West, x = 0 um                161    ingest, request, clocks, test
East, x = 2,840 um            75     modulator ports and clocks
Notch, x = 1,420 um (east)    116    AXI4-Lite, cfg_irq, rst_cfg_n
============================  =====  ===============================

Buffers stand 10 um or more from the edge, in slots of 2 rows by 6 sites,
and each is drawn a fifth of the way toward the middle of its edge's pins.
Most nets therefore jog on Metal2 and Metal4 beside the block before they
reach their pin on Metal3, as a chip's wires come in. The route runs on
Metal2 to Metal5, global route first, then a detailed route of at most 16
iterations without timing (the block's own route allows 64).

The trial fails a pin that has no wire on its own layer overlapping or
abutting its shape, a pin whose net a router violation names, an open net
of the wiring check, a stopped router, a missing or unparsed report, and a
pin whose nearest obstruction on its own layer is closer than the spacing
that the layer keeps to a shape as wide as the block (0.60 um on Metal3,
the widest row of its spacing table). The last rule was added because the
router lets an obstruction lie exactly over a pin's own shape. A copy of
the new abstract with an obstruction drawn over the shape of clk_mem or of
cfg_irq alone routed clean, although a stricter router would short it.

First route
===========

On the abstract of run 029 the router left 116 shorts on Metal3, one at each
pin of the notch edge, and stopped early because none of them moved:

.. code-block:: text

   violation type: Short
           srcs: net:s_axil_awaddr[0] inst:u_block
           bbox = (1519.8700, 1058.7200) - (1520.8000, 1058.9200) on Layer Metal3
   violation type: Short
           srcs: net:s_axil_awaddr[1] inst:u_block
           bbox = (1519.8700, 1061.2400) - (1520.8000, 1061.4400) on Layer Metal3

   FAIL pin_access: pin cfg_irq: routed with 1 router violations, first Short on Metal3
   FAIL pin_access: pin cfg_irq: obstruction on Metal3 0.000 um from the pin, under the layer's spacing of 0.600 um
   pin_access: 236 of 352 signal pins reached without a violation, 116 router violations, 0 open nets,
        352 pins closer than the spacing to an obstruction, build/views/ogallala_pbm.lef

The failing pins are all 116 bus pins (s_axil_* with rdata and wdata, cfg_irq
and rst_cfg_n). They lie from x = 1,419.07 to 1,419.79 um, 0.21 um inside
the notch edge, and the Metal3 obstruction covers both the pin and that gap.
Every wire from the notch therefore crosses the obstruction to reach its pin,
and each short spans the pin and the gap (1,519.87 to 1,520.80 um on the
chip). The west and east pins touch the block's bounding box. Their wires
reach the pins without a reported short, though the obstruction covers them
too, and the clearance rule fails all 352.

Fix
===

The abstract section of ``flow/views.tcl`` now cuts an opening into the
obstruction around each signal pin, on the pin's own layer. The opening is
the pin's shape grown by the layer's spacing to a shape as wide as the
block (0.60 um on Metal3), and it runs out to the edge of the L that the
pin faces, found from the outline. The L less the openings is written in
horizontal slices. Metal3 now has 706 rectangles where it had 2, and the
openings take 685 um2 of its 4.032 mm2. The other layers, the OVERLAP
outline and every pin are as before. For cfg_irq the Metal3 obstruction
reads:

.. code-block:: text

   RECT 0.000 1241.380 1420.000 1242.500 ;
   RECT 0.000 1242.500 1418.470 1243.900 ;
   RECT 0.000 1243.900 1420.000 1244.600 ;

No opening was cut on the layers above or below a pin, because the router
came in along Metal3 at every pin and put no via on one.

The read-back of the abstract held every block layer to be obstructed over
the whole L, and so refused the openings (``FAIL obstructions: Metal3 is
obstructed over 4031405 um2 of the L's 4032090 um2``). ``scripts/lef_readback.py``
now lets a layer be open only within 1.0 um of one of its signal pins. The
case ``bad_open_obstruction.lef`` (a 10 x 10 um hole away from every pin)
must fail and ``good_pin_opening.lef`` (one pin cleared) must pass. On the
new abstract the read-back gave:

.. code-block:: text

   PASS obstructions: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 obstructed over the whole L,
        open only at signal pins (Metal3 685 um2)
   lef_readback: 5 passed, 0 failed, build/readback_a/lef/abstract.txt

The five bad abstracts of ``tests/cases/lef_readback`` still fail, each on
its own check.

Second route
============

The new abstract routes to every signal pin. The two routes are compared
below.

=====================================  ==============  ==============
Figure                                 Run 029         This run
                                       abstract        (views_a)
=====================================  ==============  ==============
Signal pins reached without violation  236 of 352      352 of 352
Router violations (Short, Metal3)      116             0
Open nets (wiring check)               0               0
Pins closer than 0.60 um to an         352             0
obstruction on Metal3
Wire length                            14,044 um       14,039 um
Vias                                   860             866
Layout session                         1.6 s           0.2 s
=====================================  ==============  ==============

As a cross-check outside make, the same script was run once in OpenROAD
with its own detailed router, whose wiring check is not available there.
On the run 029 abstract it stopped before routing, with no access point
for cfg_irq. On the new abstract it routed every pin with no violation
after three iterations, its wires ending on the west and east pins at or
just inside the block edge.

Failing case
============

``make pin-access-bad`` closes one pin of the abstract (cfg_irq by default)
with a Metal3 obstruction over its shape grown by 1 um, routes the copy,
and must fail and name that pin. On the new abstract it gave:

.. code-block:: text

   pin_access: build/pin_access_a/final_bad/closed.lef obstructs pin cfg_irq on Metal3
   FAIL pin_access: pin cfg_irq: routed with 1 router violations, first Short on Metal3
   FAIL pin_access: pin cfg_irq: obstruction on Metal3 0.000 um from the pin, under the layer's spacing of 0.600 um
   pin_access: 351 of 352 signal pins reached without a violation, 1 router violations, 0 open nets,
        1 pins closer than the spacing to an obstruction, build/pin_access_a/final_bad/closed.lef

The same closure of clk_mem on the west edge also fails. ``make signoff``
runs ``pin-access-bad`` as a step of its own, beside
``views-readback-bad``.

Times
=====

``make views`` took 70 s (six view sessions of 9 to 11 s each and the three
SDC sessions). The read-back of the abstract took 0.5 s, ``make
pin-access`` 0.5 s and ``make pin-access-bad`` 1.7 s.

Not checked
===========

The nets are short (14,039 um of wire on 352 nets) and come from the side
that each pin faces.
A chip net that reaches a pin along the edge or from above was not tried,
and neither was access by a via from Metal2 or Metal4, which the abstract
still obstructs over every pin. The buffers' supply pins are left
unconnected, the block's TopMetal1 supply pins are not routed to, and the
routes are not timed or checked for antennas. The timing models and SDC of
``build/views_a`` were written but not read back (``sdc-readback`` and
``model-check`` were not run on them). The routing layers and the floorplan
are the trial's own, not the chip's.
