==============================
036: Release 1.1 Sign-off Runs
==============================

.. sectnum::
   :suffix: .

Release 1.1 changes no RTL, constraint or layout script, so its final layout
is that of release 1.0 and run 028. ``make signoff`` now runs the
``signoff`` command with ``--release``, which holds the release bars and lets
nothing stay open. This record keeps the first run of the command with those
bars, on a copy of the released layout, the worst paths of its reports,
and the release run of ``make signoff`` on a clean checkout.

Release bars
============

``signoff run signoff/ogallala_pbm.toml -D layout=build/final_r028
--release`` ran on the copy of the final layout that run 028 signed off
(its DEF sha256 ab9a3c03...), while the views of runs 033 to 035 were
written beside it. It took 20 minutes and 8.3 GB, and ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 216 s
   PASS  ir           2 of 2 items passed, 904 s
   PASS  lvs          12 of 12 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1172 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ogallala_pbm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars showed no failing item that the plain run 028 did not.
Every group of run 028 passed again with the same figures (setup +0.741 ns,
hold +0.042 ns, power 113.91 mW), and the record group, which run 028 did
not judge because it wrote the record, held all 21 figures to
``runs/signoff.csv``. The command refuses ``--record`` together with
``--release`` ("CI and releases compare figures with the record; write it in
a run of your own"), so ``make signoff-record`` now writes the record for a
new layout and ``make signoff`` holds the figures to it.

The release run checks less DRC than the plain run. It printed

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells

so the whole run took 20 minutes, where run 028, which ran the kit's extra
rules, took 53, DRC the last 35 of them. ``make signoff`` therefore also runs the
command with ``--only drc`` and without the release bars
(``make signoff-drc-extra``), which runs the extra rules, and fails unless
its DRC group passes and no such note is printed.

Worst paths
===========

The worst setup path of each mode at the slow corner and the worst hold path
of each mode at the fast corner are given below, from the command's own
reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run above). In
high_rate and low_rate the worst paths are the same, with the same slack.

Setup, high_rate and low_rate
-----------------------------

Slack +0.741 ns, in the group of set_max_delay paths. The start point is the
input scan_in[2], given a budget of 4.0 ns on clk_mem, and the end point is
the scan data input of g_stream[2].u_rate_fifo.u_write_pointer_to_carrier.stage1[8],
the first register of scan chain 2, on clk_hr in high_rate and clk_lr in
low_rate. The crossing bound of 8.0 ns from clk_mem into the carrier clock
applies, with clock latency ignored.

.. code-block:: text

                    0.0660    0.0011    2.4133 ^ g_stream[0].u_rate_fifo.write_gray[7]$_DFFE_PN0P_/CLK
                              4.0000    6.4133 v input external delay
     1   16.8341    0.0603    0.0388    6.4521 v scan_in[2] (in)
     1  124.6136    0.0597    0.1439    6.5959 v input164416/X (sg13g2_buf_16)
     1   74.8265    0.0803    0.1189    6.7148 ^ rebuffer181035/Y (sg13g2_inv_8)
     1  186.6119    0.0758    0.0879    6.8027 v rebuffer181036/Y (sg13g2_inv_16)
                    0.1616    0.0751    6.8778 v ...stage1[8]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
                              8.0000    8.0000   max_delay
                             -0.3808    7.6192   library setup time
                                        0.7413   slack (MET)

The budget counts from the mean clk_mem arrival at the block's registers
(2.413 ns here), so the bound leaves 1.59 ns for the 0.47 ns of wire and
buffers and the 0.38 ns setup of the scan flop. The path carries no data,
since scan_en is held low in these modes, but it is timed like any other.
If the margin were needed, chain 2 would first be stitched to start on a
clk_mem register, so that scan_in[2] stays inside clk_mem in the functional
modes.

Setup, scan_shift
-----------------

Slack +5.268 ns, in the group of set_max_delay paths: from the reset input
rst_mem_n to the reset pin of u_rsync_mem.stage1, recovery against clk_scan,
bounded by 8.0 ns.

.. code-block:: text

     1    4.1401    0.0316    0.0105    0.0105 ^ rst_mem_n (in)
     1    3.8685    0.0399    0.0990    0.1095 ^ input164265/X (sg13g2_buf_1)
     1   18.3685    0.1277    0.1725    0.2820 ^ load_slew167531/X (sg13g2_buf_1)
       ... 15 more buffers of 0.11 to 0.20 ns ...
     2   58.7918    0.0651    0.1521    2.5072 ^ load_slew185026/X (sg13g2_buf_8)
                    0.0669    0.0088    2.5160 ^ u_rsync_mem.stage1$_DFF_PN0_/RESET_B (sg13g2_dfrbpq_1)
                              8.0000    8.0000   max_delay
                             -0.2165    7.7835   library recovery time
                                        5.2675   slack (MET)

The shift paths of clk_scan have a 50 ns period and more slack, so the
reset wire is the worst path of the mode. Its delay is the string of 18
buffers that repair put on the wire from the west pin to the synchronizer.
If the margin were needed, the synchronizer would first be placed next to
the rst_mem_n pin.

Hold, high_rate and low_rate
----------------------------

Slack +0.086 ns at the fast corner, in clk_mem: from
g_stream[2].u_builder.buffer[155] to the scan data input of
g_stream[2].u_builder.buffer[210], a link of a scan chain, with scan_en low.

.. code-block:: text

     2   65.7759    0.0239    0.1258    0.5917 ^ clk_mem_trunk_build/X (sg13g2_buf_16)
       ...
                    0.0207    0.0012    0.9684 ^ g_stream[2].u_builder.buffer[155]$_DFFE_PN0P_/CLK
     3   13.2026    0.0398    0.1405    1.1089 v g_stream[2].u_builder.buffer[155]$_DFFE_PN0P_/Q
                    0.0398    0.0006    1.1095 v g_stream[2].u_builder.buffer[210]$_DFFE_PN0P_/SCD
                                        1.1095   data arrival time
     2  157.4514    0.0265    0.1459    0.6623 ^ clk_mem_trunk_fifo/X (sg13g2_buf_16)
       ...
                    0.0330    0.0012    1.1185 ^ g_stream[2].u_builder.buffer[210]$_DFFE_PN0P_/CLK
                              0.0500    1.1685   clock uncertainty
                             -0.0505    1.1181   clock reconvergence pessimism
                             -0.0946    1.0234   library hold time
                                        0.0861   slack (MET)

The launching register hangs on the trunk's builder branch and the capturing
one on its FIFO branch, which reaches its register 0.150 ns later, and the
scan link has nothing between Q and SCD. If the margin were needed, a delay
cell would first be put on that link, or the chain reordered so that its
neighbours share a branch.

Hold, scan_shift
----------------

Slack +0.042 ns at the fast corner, the block's worst hold: from
g_stream[0].u_rate_fifo.read_gray[3] to the D input of
g_stream[0].u_rate_fifo.u_read_pointer_to_mem.stage1[3], both clocked by
clk_scan in this mode.

.. code-block:: text

     2   19.5900    0.0148    0.0052    0.0052 ^ clk_scan (in)
     1   65.9551    0.0235    0.0447    0.0499 ^ clk_scan_root/X (sg13g2_buf_8)
       ... five express buffers, the carrier a test mux and its tree ...
                    0.0285    0.0013    1.0665 ^ g_stream[0].u_rate_fifo.read_gray[3]$_DFFE_PN0P_/CLK
     3   14.4453    0.0425    0.1455    1.2121 v g_stream[0].u_rate_fifo.read_gray[3]$_DFFE_PN0P_/Q
                    0.0425    0.0007    1.2128 v ...u_read_pointer_to_mem.stage1[3]$_DFF_PN0_/D
                                        1.2128   data arrival time
     2   19.5900    0.0148    0.0055    0.0055 ^ clk_scan (in)
     1    4.3413    0.0179    0.0428    0.0484 ^ clk_scan_west_tap_pad0/X (sg13g2_buf_1)
       ... the clk_mem test mux and the clk_mem tree ...
                    0.0290    0.0015    1.2194 ^ ...u_read_pointer_to_mem.stage1[3]$_DFF_PN0_/CLK
                              0.0500    1.2694   clock uncertainty
                              0.0000    1.2694   clock reconvergence pessimism
                             -0.0982    1.1712   library hold time
                                        0.0416   slack (MET)

In shift mode every tree runs on clk_scan, so the Gray read pointer's
crossing from the carrier into clk_mem is timed as a clk_scan path. The
clk_mem tree reaches the synchronizer 0.153 ns after the carrier tree
reaches the pointer, and the two trees part at the clk_scan port, so no
reconvergence credit applies. If the margin were needed, the scan-shift
hold ECO would first put a delay cell on the synchronizers' D inputs, as it
does on the shift paths today.

Extra DRC rules
===============

``make signoff-drc-extra`` ran first on the same copy of the released
layout, beside the runs below. It ended ``PASS  drc  3 of 3 items passed``
after 55 minutes with no note that the extra rules were left out, then
``SIGNOFF PARTIAL``, as every ``--only`` run does.

Release run
===========

``make signoff`` ran on a clean clone of commit 3e82300 with an empty home
folder, and rebuilt the block from synthesis to the final layout (10
minutes), the hand-off views and every check. It took 99 minutes, of which
the release run of the command took 23 and the DRC-only run with the extra
rules 50, and shared the machine with the landing checks below for the
first 27. It ended:

.. code-block:: text

   SIGNOFF PASS ogallala_pbm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3005 s
   CLOCKS PASS
   route_check: 4 passed, 0 failed
   check_floorplan: pass, build/final/ogallala_pbm.def
   lef_readback: 5 passed, 0 failed, build/views_readback/lef/abstract.txt
   sdc_readback: pass, 3 modes, 0 failures
   model_check: pass, 8,116 arcs compared, 0 failed, 0 open and listed, 54 not carried by the model (tolerance 10 ps)
   pin_access: 352 of 352 signal pins reached without a violation, 0 router violations, 0 open nets, ...
   xcheck: PASS, 16 control outputs, 83899 samples, 4 reset phases
   scan shift: PASS, 16 chains, 4010 bits each
   equivalence: build/final/ogallala_pbm.v against the RTL in 10.66 s
   signoff: 14 passed, 0 failed

The second line is the DRC-only run with the kit's extra rules. The failing
cases of the view read-back and of the pin access trial failed as they must
(the model with s_axis_tready moved by 50 ps on its four figures, each by
+50.1 ps, and the abstract with cfg_irq closed on that pin). The final DEF
is byte for byte that of run 028 (sha256 ab9a3c03...), and the six models
and the abstract are byte for byte those of run 033 and 034's final set, so
the figures of runs 028, 033 and 034 are those of this release. The six
live rate switch runs repeat run 030 exactly (narrowest carrier pulse 4.893
ns slow, 4.958 ns fast, every run passing).

Landing checks
==============

``.ci/run`` ran on another clean clone of commit 3e82300 with an empty home
folder and ended "ci: 14 passed, 0 failed" in 27 minutes.

Commit 3e82300 is release 1.1 of Ogallala-PBM. The commits after it record
these runs and change no file that the flow or the checks read.
