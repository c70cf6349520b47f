=====================================
025: Read-back of the Hand-off Views
=====================================

.. sectnum::
   :suffix: .

``make views`` and ``make views-readback`` were run on the routed layout of
commit 6a4d8c3 (the 3,000 x 2,000 um layout of run 020, kept in
``build/final_r020`` with its ECO stage in ``build/eco_r020``), with
``VIEWS_DIR=build/hv_views``, ``READBACK_DIR=build/hv_readback`` and
4 threads. The views took 69 s, the read-back 34 s and the failing cases
(``make views-readback-bad``) 11 s. The read-back passes for the abstract
and the constraints. The model check fails on the minimum insertion of
three clocks, and the other model figures agree with the routed block once
the derates are accounted for.

Views
=====

The scan_shift mode now has its Liberty model at both corners, each written
in a session of its own (8 s each), as high_rate and low_rate have. Each
model session reads the SPEF of its own corner where the final stage writes
one, and the single nominal SPEF of an older layout otherwise.

Hand-off constraints
====================

The mode constraints source the sign-off helper from its install path for
``at_mean_arrival``, and the shared file by its own path. Handed over as they
were, they would not load at chip integration. Each mode's hand-off SDC is
now written by ``scripts/handoff_sdc.tcl`` in a session on the final layout,
with the slow SPEF read and the tree flag set, as sign-off reads them. The
script runs the source constraints line by line, records every constraint
command with its arguments resolved to port, pin and clock names, and writes
it under the comment paragraph that it stands in. Every exception thus keeps
its written reason, and every port budget names its reference register. The
writer stops on an exception without a comment above it, and on any command
that is neither a constraint nor plain Tcl. The lines below are from the
hand-off SDC of high_rate.

.. code-block:: text

   # Both glitch-free muxes run on clk_hr between rate switches, so the gated
   # clk_lr that each one joins in is low. Holding that OR input, rather than
   # the enables, keeps the enables and their synchronizers timed. A live
   # switch is covered by the netlist simulation, not by this mode.
   set_case_analysis 0 [get_pins u_clock_mux_a.u_or/B]
   set_case_analysis 0 [get_pins u_clock_mux_b.u_or/B]
   ...
   set_input_delay -clock clk_mem -reference_pin [get_pins {u_bridge.bus_wdata[13]$_DFFE_PN0P_/CLK}] -max 4.000 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid req_ready}]

Each hand-off SDC and each source file was read into a fresh session with
the final netlist, the slow Liberty files and, after the constraints, the
slow SPEF. Every file that a session opened was traced. The source
constraints were read with the SPEF first and the tree flag set. The two
forms are compared below.

=================================  ==========================================  ==================
Item                               constraints/ (before)                       Hand-off (after)
=================================  ==========================================  ==================
Files read outside the hand-off    /opt/signoff/sdc.tcl,                       None
                                   constraints/ogallala_pbm.sdc
Exceptions with their reasons      16, 16 and 5, across the mode and shared    16, 16 and 5
                                   files
Unconstrained endpoints            0                                           0
Warnings while reading, high_rate  3, that clk_cfg has no path from clk_mem     0
=================================  ==========================================  ==================

The slack of each mode at the slow corner is listed below. The two forms
agree to 0.1 ps.

============  ===================  ===================  ===================  ===================
Mode          Setup, source (ns)   Setup, hand-off      Hold, source (ns)    Hold, hand-off
============  ===================  ===================  ===================  ===================
high_rate     +0.7705              +0.7705              +0.3219              +0.3219
low_rate      +0.7705              +0.7705              +0.3219              +0.3219
scan_shift    +6.4818              +6.4818              +0.2320              +0.2320
============  ===================  ===================  ===================  ===================

The timer also lists four unconstrained endpoints in every mode and in both
forms: the inputs s_axil_araddr[1:0] and s_axil_awaddr[1:0], which drive
nothing. OpenSTA 3.1.0 lists none for the same netlist and hand-off SDC. The
check counts only endpoints that have a load, and requires the same list in
both forms.

LEF abstract
============

The abstract was read into a fresh session with the PDK's technology LEF
alone, and the shapes that the session holds were held to the layout's DEF.
The outline and notch are taken from the DEF's die area, so the check holds
on a replanned L. The DEF is also held to ``die_outline`` and ``notch_box``
of ``flow/settings.tcl`` when it is the current final layout. The settings in
the working tree already hold the 2,840 x 1,893 um outline, so that
comparison was left off for this older layout. The results are listed
below.

=============  ======  =====================================================================
Check          Result  Finding
=============  ======  =====================================================================
Outline        Pass    SIZE 3000 BY 2000, OVERLAP rectangles give the L of 4.500 mm2
Notch          Pass    No pin or obstruction inside x 1,500 to 3,000 by y 1,000 to 2,000
TopMetal2      Pass    No shape on TopVia2 or TopMetal2
Obstructions   Pass    Metal1 to TopMetal1 obstructed over the whole L
Pins           Pass    352 signal pins on their planned edges, shapes as in the DEF, VDD
                       and VSS on TopMetal1 only
=============  ======  =====================================================================

Timing models against the routed block
======================================

Each model was timed in a session of its own, in a top with the block's
ports, and compared with a session on the final layout with the SPEF and
Liberty files of the same corner. Both sessions time the ports with no slew,
20 fF on the output, no clock uncertainty and propagated clocks, and count
the port budgets from the clock ports. The input is s_axis_tdata[0] in the
functional modes and scan_in[0] in scan_shift, and the output mod0_data[0] or
scan_out[0]. The figures at the slow corner are listed below, with the routed
delay as timed and with the derates set to one.

============  ========================  =======  =========  =======  =========
Mode          Figure                    Routed   Underated  Model    Diff (ps)
============  ========================  =======  =========  =======  =========
high_rate     Setup, clk_mem            -0.8198  --         -0.8198  +0.0
high_rate     Hold, clk_mem             +1.2375  --         +1.2375  +0.0
high_rate     Clock to output, max      2.4425   2.3262     2.3263   +0.1
high_rate     Clock to output, min      2.1979   2.3136     2.3136   +0.0
high_rate     clk_mem max insertion     2.4927   2.3740     2.3740   +0.0
high_rate     clk_hr min insertion      1.3750   1.4474     1.6489   +201.5
low_rate      Clock to output, max      2.4431   2.3268     2.3270   +0.2
low_rate      clk_lr min insertion      1.3727   1.4450     1.6684   +223.4
scan_shift    Setup, clk_scan           -1.2844  --         -1.2844  +0.0
scan_shift    Clock to output, min      4.1268   4.3440     4.3409   -3.1
scan_shift    clk_scan max insertion    2.8268   2.6922     2.6922   +0.0
scan_shift    clk_scan min insertion    2.0740   2.1831     2.5272   +344.1
============  ========================  =======  =========  =======  =========

The full table of 44 figures is ``model_check.txt`` in the read-back folder.
Three differences were found.

The setup and hold figures of every model equal the routed ones within
0.1 ps, at both corners. They carry the 5% derates of the constraints and
leave out the clock uncertainty, which the chip adds itself.

The clock-to-output and clock tree path delays of the models carry no
derate. They equal the routed figures with the derates set to one within
3 ps, so the late output delay is 5% short and the early one 5% long (116 ps
each way on mod0_data[0] at the slow corner). A chip timer that takes the
models as fully derated therefore sees the block's output paths 5% too fast
for setup and 5% too slow for hold. The chip must derate the block's delay
arcs itself (``set_timing_derate -cell_delay`` on its instance) and leave its
checks alone. The fast models hold the fast corner's delays, so the trap of a
fast view with slow delays did not occur.

The minimum insertion of clk_hr, clk_lr and clk_scan in the models is later
than the earliest clock pin of the routed block by 89 to 344 ps, at both
corners. The earliest pins are SRAM clock pins (the rate FIFOs' B_CLK, and
A_CLK of the descriptor SRAM in scan_shift). The model's figure of clk_hr
(1.6489 ns at the slow corner) matches no register or SRAM clock pin of
clk_hr. The maximum insertion, and both figures of clk_mem, match exactly.
The cause in the model writer was not found.

When the model is timed with ideal clocks, the timer takes its insertion off
every check, and the setup of s_axis_tdata[0] reads +1.055 ns in place of
-0.820 ns. The chip must time the models with propagated clocks.

Failing cases
=============

``make views-readback-bad`` runs each read-back on a bad input, and each must
fail. The cases and the first failure that each gave are listed below.
``make test`` runs the abstract cases, and made-up sessions and tables for
the other two judges (27 tests).

=====================================  ==============================================================
Case                                   First failure
=====================================  ==============================================================
bad_notch_obstruction.lef              Metal4 obstruction reaches 1,000 um2 into the notch
bad_topmetal2.lef                      Obstruction on TopMetal2 over the lower arm
bad_box_outline.lef                    OVERLAP rectangle leaves the L
bad_pin_edge.lef                       clk_hr on the west edge, not east between the stream pairs
Source constraints as hand-off SDC     Session read /opt/signoff/sdc.tcl and constraints/ogallala_pbm.sdc
Slow model at the fast corner          Setup of s_axis_tdata[0] 442 ps off, clock to output 1,349 ps
Case analysis with its reason removed  The SDC writer stops: set_case_analysis has no reason above it
=====================================  ==============================================================

Open and not checked
====================

``make model-check``, and so ``make views-readback``, fails on the six
minimum-insertion figures above. The replanned 2,840 x 1,893 um layout was
not read back, because it was not built yet. Each model was timed at one
input, one output and the clocks of those two. The clk_cfg ports, on a
generated clock, were not timed against the model. The hand-off SDC was
compared with its source at the slow corner only. It names the reference
register that sign-off picks at the slow corner, and the register that
sign-off picks at the fast corner can differ. The abstract's pin shapes lie
inside its obstruction of the same layer, and whether a chip router reaches
them was not tried. The abstract's antenna values were not checked.
