==================================
042: Hand-off Views of Release 1.2
==================================

.. sectnum::
   :suffix: .

The hand-off views of release 1.2 were written from the final layout of run
040 (build/g4a/final, the gated netlist on the 2,805 x 1,870 um outline of
commit 3c30830), which ended SIGNOFF PASS in sign-off run 041, and read
back. The abstract, the six timing models and the three hand-off SDC files pass every
read-back, and every failing case fails as it must. The models agree with the
routed block within 5.3 ps over 8,116 figures, and the abstract routes to all
352 signal pins with no router violation, although the west groups now stand
at a nominal pitch of 1.866 um.

Build
=====

The final DEF of build/g4a was built twice before this run, and both builds
gave the same file (SHA-256 beginning 98a36ca18eed), so the clock report of
run 040, made on the first build, holds for the views too.

``make -n views BUILD=build/g4a`` lists every layout stage, because each
stage's stamp depends on FORCE and a dry run cannot tell that stamp.py leaves
an unchanged stamp alone. The seven stamps were therefore checked on copies,
and none had changed. The views were then written with both layout databases
held, as ``make signoff`` holds them, so that no stage could run beside the
sign-off run on the same layout:

.. code-block:: text

   make -o build/g4a/final/ogallala_pbm.odb -o build/g4a/place/ogallala_pbm.odb views BUILD=build/g4a THREADS=4
   make lef-readback sdc-readback pin-access BUILD=build/g4a THREADS=4
   make model-check BUILD=build/g4a THREADS=2
   make views-readback-bad BUILD=build/g4a THREADS=2
   make pin-access-bad BUILD=build/g4a THREADS=4

The steps of ``views-readback`` were run one by one in its own order.
``model-check`` and ``views-readback-bad`` run a routed and a model session
side by side at THREADS each, so they were given 2 to keep the run within
four threads. The views took 82 s and the read-backs 51 s, with the failing
cases another 30 s:

.. code-block:: text

   views: high_rate slow in 13.43 s
   views: scan_shift fast in 10.65 s
   timing_model.tcl: build/g4a/views/ogallala_pbm_high_rate_slow_1p08V_125C.lib holds 500 arcs on 352 ports
   timing_model.tcl: worst slack clk_mem to clk_cfg setup 6.277 hold 0.479, clk_cfg to clk_mem setup
        6.369 hold 0.558: clk_cfg edge from -0.558 to 0.479 ns after clk_mem
   handoff_sdc.tcl: build/g4a/views/ogallala_pbm_high_rate.sdc holds 16 exceptions, each under its reason

Each functional model holds 500 arcs in 680 timing groups and each
scan_shift model 498 in 678, as in release 1.1. The cell area is that of the
new L, 3,934,012.5 um2. The sessions gave the same two warnings as those of
run 033 and no other.

Read-back
=========

The abstract and the SDC files pass their read-backs:

.. code-block:: text

   PASS outline: L of 2805.000 x 1870.000 um less the notch (1402.5, 935.0, 2805.0, 1870.0), OVERLAP gives the L of 3.934 mm2
   PASS obstructions: Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 obstructed over the whole L,
        open only at signal pins (Metal3 685 um2)
   PASS pins: 352 signal pins on their edges (ingest 123, mem_clock 4, test 34, bus 116, modulator 72, mod_clock 3), shapes as in the DEF
   lef_readback: 5 passed, 0 failed, build/g4a/views_readback/lef/abstract.txt
   sdc_readback: pass, 3 modes, 0 failures

The model check compares every arc of the six models with the routed block:

.. code-block:: text

   high_rate/slow: 1,352 arcs compared, largest difference +2.5 ps at setup s_axis_tdata[42] clk_mem rise, 0 failed, 12 not carried by the model, 7 ports untimed in both forms
   scan_shift/slow: 1,354 arcs compared, largest difference +5.3 ps at setup scan_in[1] clk_scan fall, 0 failed, 3 not carried by the model, 10 ports untimed in both forms
   scan_shift/fast: 1,354 arcs compared, largest difference +3.9 ps at setup scan_in[1] clk_scan fall, 0 failed, 3 not carried by the model, 10 ports untimed in both forms
   model_check: pass, 8,116 arcs compared, 0 failed, 0 open and listed, 54 not carried by the model (tolerance 10 ps)

The differences at the slow corner are listed below by figure (model less
routed, in ps). At the fast corner none is larger than 3.9 ps.

===================  =====  ==================  ==================  ==================
Figure               Arcs   high_rate           low_rate            scan_shift
===================  =====  ==================  ==================  ==================
Setup                312    -1.1 to +2.5        -1.1 to +2.5        -2.0 to +5.3
Hold                 312    -2.1 to +1.3        -2.1 to +1.3        -3.7 to +2.3
Clock to output max  360    +0.1                +0.1 to +0.2        +0.9 to +1.1
Clock to output min  360    +0.1                +0.1                +0.8 to +1.0
Insertion minimum    4, 1   +0.1                +0.1                +1.0
Insertion maximum    4, 1   +0.1                +0.1                +1.1
===================  =====  ==================  ==================  ==================

scan_shift has 316 setup and 316 hold arcs. As in run 033, the setup and
hold differences come from the input driver, which drives the model pin as
one lumped capacitance and the routed port net as a wire.

Pin access
==========

The floorplan gives the ingest, request and test groups (1,837 - 1,516) /
172 = 1.866 um on this outline, where they had 2 um on the outline of release
1.1. On the 0.42 um track grid the pins are then 1.68 or 2.10 um apart, the
same two gaps as before, with 86 of the 154 gaps inside the groups at
1.68 um. The trial gave:

.. code-block:: text

   floorplan.tcl: ogallala_pbm at (100.8, 100.8) on a die of 3006.6 x 2071.6 um, 352 pins with buffers
        (116 facing east at 1503.1 um, 161 facing west at 100.8 um, 75 facing east at 2905.8 um)
   pin_access: 352 of 352 signal pins reached without a violation, 0 router violations, 0 open nets,
        0 pins closer than the spacing to an obstruction, build/g4a/views/ogallala_pbm.lef

Every pin in the trial's pin list is reached on its own layer with a
clearance of 0.600 um to the obstruction, and the detailed route had no
violation after its first iteration. The two releases are compared below.

======================================  ==================  ==================
Figure                                  Release 1.1         Release 1.2
                                        (runs 033, 034)     (this run)
======================================  ==================  ==================
Outline                                 2,840 x 1,893 um    2,805 x 1,870 um
West groups, nominal pitch              2 um                1.866 um
Signal pins reached without violation   352 of 352          352 of 352
Router violations                       0                   0
Metal3 opened at the pins               685 um2             685 um2
Wire length of the trial                14,039 um           13,852 um
Vias of the trial                       866                 854
Model figures compared                  8,116               8,116
Largest model difference                4.1 ps              5.3 ps
Figures not carried by the models       54                  54
clk_cfg edge after clk_mem, slow        -0.533 to 0.526 ns  -0.558 to 0.479 ns
clk_cfg edge after clk_mem, fast        -0.185 to 0.184 ns  -0.170 to 0.156 ns
======================================  ==================  ==================

The offset allowed between the clk_cfg and clk_mem edges at the ports is
22 ps narrower at the slow corner and 43 ps narrower at the fast one, and a
late clk_cfg edge lost 47 ps and 28 ps of it. The integration notes carry
the new window.

Failing cases
=============

Every failing case failed as it must. The SDC writer refused the case
analysis without its reason, each of the five bad abstracts failed on its
own check, and the source constraints given as a hand-off SDC failed with 7
failures. The slow high_rate model timed at the fast corner failed all 1,352
of its arcs, and the copy with s_axis_tready moved by 50 ps failed on exactly
its four moved figures:

.. code-block:: text

   handoff_sdc.tcl: /var/cache/ogallala/g4a/views_readback/bad/constraints/high_rate.sdc:11: set_case_analysis has no reason above it
   model_check: fail, 1,352 arcs compared, 1352 failed, 0 open and listed, 12 not carried by the model (tolerance 10 ps)
   FAIL high_rate/slow: clock_to_output_max s_axis_tready clk_mem rise is 3.4689 ns in the model against 3.4188 ns routed (+50.1 ps)
   FAIL high_rate/slow: clock_to_output_min s_axis_tready clk_mem rise is 3.1433 ns in the model against 3.0932 ns routed (+50.1 ps)
   model_check: fail, 1,352 arcs compared, 4 failed, 0 open and listed, 12 not carried by the model (tolerance 10 ps)

The abstract with cfg_irq closed failed on that pin:

.. code-block:: text

   FAIL pin_access: pin cfg_irq: routed with 1 router violations, first Short on Metal3
   FAIL pin_access: pin cfg_irq: obstruction on Metal3 0.000 um from the pin, under the layer's spacing of 0.600 um
   pin_access: 351 of 352 signal pins reached without a violation, 1 router violations, 0 open nets,
        1 pins closer than the spacing to an obstruction, build/g4a/pin_access_bad/closed.lef

Not checked
===========

The pin access trial reaches each pin along Metal3 from the side it faces,
on the trial's own floorplan and layers. Access by a via from Metal2 or
Metal4, nets that run along the edge, and a chip router other than the
block's were not tried, and the trial does not show how a chip's own wires
fare at the 1.68 um gaps over a longer run. The models were read back at the
sign-off port drivers and loads only, not across their tables, and by the
block's own timer. Falling-edge sinks, minimum pulse width and minimum
period are not compared, as in run 033. The clock gates add no port or arc,
and their enable checks are sign-off's, not the read-back's. The views were
not run through ``make signoff``, whose steps they are, and the sign-off of
this layout is run 041.
