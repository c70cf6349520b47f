=========================================================
033: Port Timing Models Measured and Read Back Arc by Arc
=========================================================

.. sectnum::
   :suffix: .

The read-back of run 029 found the layout tool's model writer at fault in
two ways. Its clock insertion was later than the routed block's at the
minimum, and its delay arcs carried no derate while its checks did. The models are now written by flow/timing_model.tcl,
which ``make views`` sources in place of the writer. It times the routed
layout of run 027 (build/final, the layout of sign-off run 028) at one
corner a session, with that corner's SPEF, propagated clocks and the mode's
constraints less their uncertainty, and writes every figure from the
timer's own paths. Each figure carries the 5% derates as sign-off applies
them, and the chip times the instance with derates of 1.0.

``make model-check`` now compares every arc of the six models with the
routed block, where run 029 timed one input and one output a mode. The
final models pass it: 8,116 figures within 4.1 ps, none failed, and 54
listed as constraints that Liberty cannot carry.

Build
=====

The models were written by the command below, at 4 threads.

.. code-block:: text

   make views VIEWS_DIR=build/views_v THREADS=4

The whole target took 68 s for the final set. Each session steps through 36 updates of six
clock transitions against six input transitions and output loads, and
reads its model back, as its log shows:

.. code-block:: text

   views: high_rate slow in 10.59 s
   views: high_rate fast in 10.36 s
   views: low_rate slow in 11.46 s
   views: low_rate fast in 10.37 s
   views: scan_shift slow in 8.43 s
   views: scan_shift fast in 8.36 s
   timing_model.tcl: 36 updates in 4 s
   timing_model.tcl: build/views_v/ogallala_pbm_high_rate_slow_1p08V_125C.lib reads with no message,
        and the timer holds its 680 timing groups
   timing_model.tcl: worst slack clk_mem to clk_cfg setup 6.199 hold 0.526, clk_cfg to clk_mem setup
        5.885 hold 0.533: clk_cfg edge from -0.533 to 0.526 ns after clk_mem

Each functional model holds 500 arcs in 680 timing groups, since each
output arc has an early and a late group, and each scan_shift model 498 in
678. The
reader of the layout tool drops a timing group with an unknown timing type
without a message, so the read check also holds the arcs that the timer
built to those that the file declares. Both parts are first held to the
cases in tests/cases/timing_model, and each session stops if either case
passes. Three faults were put in by hand once and each stopped the session:
a clean model given as the warning case, a clean model given as the lost-arc
case, and a model written with every hold_rising misspelt.

Insertion
=========

The clock insertion of the old models (build/views), of the new ones and of
the routed block are listed below, in ns. Each was timed with the sign-off
port conditions (sg13g2_buf_8 on the clock port) and the 5% derates. The
routed block was timed alone, and each model in a small top with its own
recipe: the old model with the derates on the block's cells too, the new one
with derates of 1.0 on the instance. Each figure runs from a rising edge at
the port to a rising edge at the sinks, since the models' clock tree paths
are positive unate. clk_mem and clk_cfg are the same in high_rate and
low_rate.

==========  ======  ========  ==========  =======  =======  ==========  =======  =======
Mode        Corner  Clock     Routed min  Old min  New min  Routed max  Old max  New max
==========  ======  ========  ==========  =======  =======  ==========  =======  =======
functional  slow    clk_mem   1.7995      1.8942   1.7996   2.4964      2.3778   2.4965
functional  slow    clk_cfg   2.1311      2.2432   2.1312   2.3740      2.2613   2.3742
high_rate   slow    clk_hr    1.4490      1.6180   1.4491   2.0037      1.9085   2.0038
low_rate    slow    clk_lr    1.4896      1.6329   1.4897   1.9811      1.8871   1.9812
scan_shift  slow    clk_scan  2.0397      2.6856   2.0403   2.7865      2.7012   2.7873
functional  fast    clk_mem   0.7766      0.8174   0.7766   1.0884      1.0367   1.0885
functional  fast    clk_cfg   0.9089      0.9568   0.9090   1.0150      0.9668   1.0150
high_rate   fast    clk_hr    0.6061      0.6818   0.6061   0.8214      0.7824   0.8215
low_rate    fast    clk_lr    0.6230      0.6907   0.6231   0.8072      0.7689   0.8073
scan_shift  fast    clk_scan  0.8769      1.1689   0.8771   1.1993      1.1782   1.1995
==========  ======  ========  ==========  =======  =======  ==========  =======  =======

The old minimum was 41 to 646 ps late and the old maximum 21 to 119 ps
early. The new models are within 1 ps of the routed block. The old models
in build/views do carry clock tree paths on clk_cfg, but they span only
18 ps of the routed block's 243 ps at the slow corner.

The glitch-free muxes' enable flops take their clock inverted, so their
active edge comes from the falling edge at the port. The clock tree paths
leave them out, and each model lists their latencies in its comment. In
scan_shift at the slow corner, with 5 ps at the port, they are clocked 2.524
to 2.805 ns after a falling edge at clk_scan, while the upright sinks see a
falling edge 2.061 to 2.799 ns after it.

Read-back
=========

Both forms read the mode's own constraints (``constraints/MODE.sdc``), so
the ports have the sign-off drivers (sg13g2_buf_2, sg13g2_buf_8 on the
clock ports) and 20 fF loads, and the exceptions act alike on both. The
routed block is timed with the corner's SPEF, propagated clocks and the
constraints' 5% derates. The model is placed in a top with the block's
ports, with the 5% derates set globally and 1.0 on the model's instance,
as the chip will time it. Clock uncertainty is zero in both.

Each clock in turn is the reference of every input (``set_input_delay 0``)
and every output. The figures are listed below.

======================  ================================================================
Figure                  Definition
======================  ================================================================
Setup                   Period less the slack of the worst setup or recovery path from
                        the input to the clock's endpoints, rising and falling data
Hold                    Negated slack of the worst hold or removal path
Clock to output         Data arrival at the output from the clock edge at its port,
                        latest late (max) and earliest early (min), rising and falling
Insertion               Rising edge at the clock port to rising edge at every sink,
                        from ``report_clock_latency -include_internal_latency``
======================  ================================================================

In these runs the timer listed a model clock pin in its latency report
only where the clock also launched an output. For a clock without one (clk_lr in
high_rate, clk_hr in low_rate) the insertion is taken from the model's
positive unate clock tree tables at the slew and arrival that the timer
gives at the pin. Where the timer lists the pin too, the two must agree
within 0.5 ps. Every other figure must match within 10 ps, and a figure on
one side only fails, unless the model names the port in a comment as a
constraint that Liberty cannot carry. Such arcs are printed as not
carried, never as a pass.

Previous models
===============

The models in ``build/views``, written by the layout tool's own model
writer, were read back first. The 12 sessions took 18 s (1.5 to 3.6 s a
routed session, 0.1 to 0.2 s a model session). Every mode and corner fails,
as below.

.. code-block:: text

   high_rate/fast: 1,364 arcs compared, largest difference -940.1 ps at setup rst_mem_n clk_mem rise, 724 failed, 9 open, 7 ports untimed in both forms
   high_rate/slow: 1,364 arcs compared, largest difference -2188.4 ps at setup rst_mem_n clk_mem rise, 724 failed, 9 open, 7 ports untimed in both forms
   low_rate/fast: 1,364 arcs compared, largest difference -940.1 ps at setup rst_mem_n clk_mem rise, 724 failed, 9 open, 7 ports untimed in both forms
   low_rate/slow: 1,364 arcs compared, largest difference -2188.4 ps at setup rst_mem_n clk_mem rise, 724 failed, 9 open, 7 ports untimed in both forms
   scan_shift/fast: 1,357 arcs compared, largest difference -1054.0 ps at setup rst_mod_n clk_scan rise, 723 failed, 4 open, 10 ports untimed in both forms
   scan_shift/slow: 1,357 arcs compared, largest difference -2446.7 ps at setup rst_mod_n clk_scan rise, 723 failed, 4 open, 10 ports untimed in both forms
   model_check: fail, 8,170 arcs compared, 4342 failed, 44 open and listed, 0 not carried by the model (tolerance 10 ps)

The differences at the slow corner are listed below by figure (model less
routed, in ps). The fast corner shows the same pattern at about 40% of the
size.

===================  =====  ==================  ==================  ==================
Figure               Arcs   high_rate           low_rate            scan_shift
===================  =====  ==================  ==================  ==================
Setup, data ports    316    +0.1 to +2.6        +0.1 to +2.6        -0.5 to +2.0
Hold                 316    -2.3 to -0.1        -2.3 to -0.1        -1.7 to +0.5
Clock to output max  360    -213 to -121        -213 to -118        -223 to -151
Clock to output min  360    +120 to +214        +118 to +214        +150 to +227
Setup, resets        4, 3   -2188 to -1445      -2188 to -1445      -2447 to -2364
Insertion minimum    4, 1   +78 to +169         +76 to +143         +646
Insertion maximum    4, 1   -119 to -79         -118 to -76         -85
===================  =====  ==================  ==================  ==================

Setup and hold of the data ports agree, since the writer's check arcs carry
the derates. Its delay arcs do not, so clock to output and insertion miss by
the 5% on each side. The reset ports are bounded by ``set_max_delay
-ignore_clock_latency 8.000``. The routed block meets that bound with the
clock latency left out, while the model's recovery arcs count from the
clock pin, so under the same exception the model reads the reset path
short by the insertion (about 2.2 ns at the slow corner). A Liberty arc
cannot hold such a bound.

The minimum insertion of clk_hr, clk_lr and clk_scan fails a second way.
Their model pins carry positive and negative unate clock tree groups, and
in these runs the timer took the larger of the two as the rise to rise
figure, for the minimum as for the maximum. At the slow corner in scan_shift the timer
reads 2.686 ns where the positive unate table gives 2.147 ns. A session of
its own on the same layout, with the derates set to one, gave a routed
minimum of 2.147 ns at the same SRAM clock pin (2.040 ns with the derates),
and 1.525 ns for clk_hr in high_rate, again the positive unate figure. The
539 ps that ``signoff/pending`` lists under ``model_insertion`` thus comes
from the timer's reading of the negative unate group, not from a sink that
the writer left out. A model must carry positive unate clock tree groups
only.

New models
==========

The first set of the new models (build/views_c) failed 8 figures, with
6 open under ``model_insertion``:

.. code-block:: text

   high_rate/slow: 1,352 arcs compared, largest difference +8004.1 ps at setup scan_in[0] clk_cfg fall, 2 failed, 1 open, 12 not carried by the model, 7 ports untimed in both forms
   scan_shift/slow: 1,354 arcs compared, largest difference +39.4 ps at insertion_max clk_scan rise, 0 failed, 1 open, 3 not carried by the model, 10 ports untimed in both forms
   model_check: fail, 8,116 arcs compared, 8 failed, 6 open and listed, 54 not carried by the model (tolerance 10 ps)

The setup of scan_in[0] against clk_cfg was 8 ns too large in the
functional modes, while its hold matched. The constraints give scan_in a
clk_mem budget, and the path ends at a clk_cfg register, so the writer
counted the arc from the clk_mem edge 8 ns before the clk_cfg edge. The
writer now launches each input on the clock that captures it, and stops if
two clocks capture one input.

The maximum insertion of clk_lr in high_rate, clk_hr in low_rate and
clk_scan was 19 to 39 ps later than the routed figure in that set, because
it counted the glitch-free muxes' enable flops. Those flops take their clock
inverted, so their active edge follows the port's falling edge. The writer
now leaves them out of the rising-edge figure, as the read-back does, and
lists their latencies in each model's comment.

The final set (build/views_v) passes, as below. With nothing failing under
it, the pending row ``model_insertion`` was removed.

.. code-block:: text

   high_rate/fast: 1,352 arcs compared, largest difference +1.9 ps at setup scan_in[11] clk_mem rise, 0 failed, 12 not carried by the model, 7 ports untimed in both forms
   high_rate/slow: 1,352 arcs compared, largest difference +4.1 ps at setup scan_in[0] clk_cfg fall, 0 failed, 12 not carried by the model, 7 ports untimed in both forms
   low_rate/fast: 1,352 arcs compared, largest difference +1.9 ps at setup scan_in[11] clk_mem rise, 0 failed, 12 not carried by the model, 7 ports untimed in both forms
   low_rate/slow: 1,352 arcs compared, largest difference +4.1 ps at setup scan_in[0] clk_cfg fall, 0 failed, 12 not carried by the model, 7 ports untimed in both forms
   scan_shift/fast: 1,354 arcs compared, largest difference +1.7 ps at setup scan_in[11] clk_scan rise, 0 failed, 3 not carried by the model, 10 ports untimed in both forms
   scan_shift/slow: 1,354 arcs compared, largest difference +3.6 ps at setup scan_in[0] clk_scan fall, 0 failed, 3 not carried by the model, 10 ports untimed in both forms
   model_check: pass, 8,116 arcs compared, 0 failed, 0 open and listed, 54 not carried by the model (tolerance 10 ps)

The 12 sessions took 20 s (1.6 to 3.5 s a routed session, 0.1 to 0.2 s a
model session). The differences at the slow corner are listed below (model
less routed, in ps). At the fast corner none is larger than 1.9 ps.

===================  =====  ==================  ==================  ==================
Figure               Arcs   high_rate           low_rate            scan_shift
===================  =====  ==================  ==================  ==================
Setup                312    +0.1 to +4.1        +0.1 to +4.1        -0.4 to +3.6
Hold                 312    -3.5 to 0.0         -3.5 to 0.0         -2.9 to +0.5
Clock to output max  360    0.0 to +0.1         0.0 to +0.1         +0.6 to +0.9
Clock to output min  360    0.0 to +0.1         0.0 to +0.1         +0.6 to +0.8
Insertion minimum    4, 1   +0.1                +0.1                +0.6
Insertion maximum    4, 1   +0.1                +0.1                +0.9
===================  =====  ==================  ==================  ==================

scan_shift has 316 setup and hold arcs. The setup and hold differences come
from the input driver. In the small top sg13g2_buf_2 drives the model pin as
one lumped capacitance, while in the routed block it drives the port net's
wire, which shields part of it. At scan_in[0] (19.5 fF) the driver's delay
read 40.4 ps into the model and 38.6 ps into the block at the slow corner.
Liberty has no form for the wire, so the difference stands.

The two timing groups of each output were checked in a small top at an
index point (clk_hr at 0.015 ns, 20 fF outside mod0_data[0]). The late
group gives 2.55916 ns rising, and the early group 2.31543 ns. The timer
read 2.55914 ns for the late path and 2.31541 ns for the early one, so it
takes the larger group for late paths and the smaller for early ones.

Failing cases
=============

``make views-readback-bad`` keeps two cases for the models. Both fail as
they must, with the previous models and with the new ones, and the whole
target took 16 to 18 s. The lines below are from the previous models first.

The slow model of high_rate timed against the fast corner fails every arc:

.. code-block:: text

   high_rate/fast: 1,364 arcs compared, largest difference +2664.7 ps at clock_to_output_min scan_out[1] clk_mem rise, 1364 failed
   FAIL high_rate/fast: clock_to_output_min scan_out[1] clk_mem rise is 4.3231 ns in the model against 1.6583 ns routed (+2664.7 ps)

A copy of the high_rate slow model with the clock to output of
s_axis_tready moved by +50 ps (``scripts/shift_arc.py``, four tables of the
rising_edge arc from clk_mem) fails on that port, and the table shows the
move exactly against the unchanged model.

.. code-block:: text

   FAIL high_rate/slow: clock_to_output_min s_axis_tready clk_mem rise is 3.1196 ns in the model against 2.9184 ns routed (+201.3 ps)
   FAIL high_rate/slow: clock_to_output_max s_axis_tready clk_mem rise is 3.1240 ns in the model against 3.2256 ns routed (-101.6 ps)

=========================================  ==========  =========  =========
Figure of s_axis_tready, high_rate/slow    Routed      Model      Moved
=========================================  ==========  =========  =========
Clock to output max, rise                  3.2256      3.0740     3.1240
Clock to output max, fall                  3.2138      3.0629     3.1128
Clock to output min, rise                  2.9184      3.0696     3.1196
Clock to output min, fall                  2.9077      3.0576     3.1076
=========================================  ==========  =========  =========

With the final models the moved copy fails on exactly the four moved
figures, each by +50.1 ps, and the slow model at the fast corner fails
1,351 of 1,352 arcs (run of ``make views-readback-bad`` on build/views_v).

.. code-block:: text

   FAIL high_rate/slow: clock_to_output_max s_axis_tready clk_mem rise is 3.2756 ns in the model against 3.2256 ns routed (+50.1 ps)
   FAIL high_rate/slow: clock_to_output_min s_axis_tready clk_mem rise is 2.9684 ns in the model against 2.9184 ns routed (+50.1 ps)

Ports without arcs
==================

The reset ports (set_max_delay 8.0 ns from the port in every mode),
scan_in[1] and scan_in[2] (set_max_delay from clk_mem into the carrier
clock in the functional modes) carry no arc, and each model lists them with their time
from the port. So do the ports that a mode holds constant and the four bus
address bits that the block does not read. scan_in[0] is captured by a
clk_cfg flop in the functional modes, and its arcs are against clk_cfg.

The read-back prints these as not carried, with their routed figures, and
never as a pass. Under its own conditions (each input switching at the edge
of the clock that captures it) scan_in[1] and scan_in[2] are plain setup and
hold paths of the carrier clock (for scan_in[1] in high_rate at the slow
corner, setup -1.017 ns and hold +1.319 ns against clk_hr). The models leave
them out because the block is signed off against the crossing bound, not
against a carrier clock budget.

Not checked
===========

Falling-edge sinks are not compared as insertion, nor is the insertion of
the port's falling edge. Removal and hold of the reset ports are false paths
in the constraints, so neither form gives them. Minimum pulse width and
minimum period arcs are neither written nor compared. Seven ports in the
functional modes and ten in scan_shift (ports held by case analysis, the
idle clock ports and s_axil_araddr[1:0] and s_axil_awaddr[1:0], which drive
nothing) have no figure in either form. The models were read back at the
sign-off port conditions only, not across the range of their tables, and by
the layout tool's timer alone. Arcs that the constraints' exceptions hide on
both forms are not seen by the check.
