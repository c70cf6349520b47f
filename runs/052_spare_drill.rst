=======================================
052: Spare-Cell Drill of the Idle Offer
=======================================

.. sectnum::
   :suffix: .

The drill base is the RTL of release 1.3 built through the whole flow with
the spare cells of release 1.4 in the form of run 051 c (24 cells a
cluster, two of each plain gate), by ``make final BUILD=build/drill
BASE_PATCH=eco/release_1_4.patch THREADS=8 ROUTE_CROWDED_ALLOWED=2``. The
committed edit list was generated from that base. The spare plan changed
afterwards (run 051 d), and the drill base was not built again, so
``make drill`` on the committed flow stops at its edit-list check until the
list is generated again from the new base. The drill fixes erratum E1 on that base with
the metal-only ECO stage, using spare cells and pin moves alone. Every run
below held the base (``-o build/drill/final/ogallala_pbm.odb``). The routed
ECO did not close, so the mask XOR and the sign-off of the drill's layout
could not run. The logic of the edit list was judged on the patched netlist
instead.

Edit list
=========

``scripts/drill_edits.py`` wrote ``eco/drill_edits.txt`` from the base's
final DEF. On this base synthesis handed the reader of stream 1 only the
complement of frame_ready, and the reader of stream 3 both polarities, so
the script was extended. A load that reads ~frame_ready now takes
~(frame_ready & idle_ready) from a spare NAND2, and where no net carries
frame_ready itself a spare inverter makes it. Its unit test fails on the
script as committed. The list holds the edits below.

=====================================  =======
Edit                                   Count
=====================================  =======
ready_q loads onto the flops' D nets   171
Offer loads onto the new AND2 output   4
Reader loads of frame_ready            9
Spare inputs off their tie nets        29
New nets started at spare outputs      16
Total                                  229
=====================================  =======

The stage's log lists 16 spare cells. Each is given below with the farthest
pin that it joins, measured as dx+dy.

======  =================  ===================================  =========
Stream  Spare cell         Function                             Farthest
======  =================  ===================================  =========
0       spare_39_inv_0     any_ready from the NOR               482.6 um
0       spare_24_nand2_1   ~(frame_idle & any_ready)            799.7 um
0       spare_24_and2_0    offer                                797.5 um
0       spare_16_and2_0    frame_ready to the reader            799.7 um
1       spare_49_nand2_1   ~(frame_idle & any_ready)            738.7 um
1       spare_39_and2_1    offer                                394.5 um
1       spare_39_inv_1     frame_ready from its complement      406.4 um
1       spare_39_nand2_0   ~frame_ready to the reader           390.1 um
2       spare_36_nand2_0   ~(frame_idle & any_ready)            815.6 um
2       spare_37_and2_1    offer                                422.7 um
2       spare_38_and2_0    frame_ready to the reader            815.6 um
3       spare_59_inv_1     any_ready from the NOR               448.7 um
3       spare_45_nand2_0   ~(frame_idle & any_ready)            566.6 um
3       spare_37_and2_0    offer                                514.9 um
3       spare_41_and2_0    frame_ready to the reader            517.7 um
3       spare_37_nand2_0   ~frame_ready to the reader           512.9 um
======  =================  ===================================  =========

Note that the new idle_ready nets run up to about 800 um, because the
frame_idle register, the ready OR and the reader's frame_ready loads of one
stream lie far apart. Nothing was timed, since no routed ECO exists.

Routing of the new connections
==============================

The scratch session first stopped because it held a net that it was asked
to route (tools/logs). It reads the list of routed nets
as Tcl, which takes the escapes out of bus names, while the database keeps
them, so every net with a bus name was held and the session stopped before
routing. ``flow/metal_eco_route.tcl`` now compares the names without the
escapes. The connections of release 1.3 had no bus names, so that stage
never met the fault.

With that mended, the router leaves markers that it cannot clear. The
attempts are listed below. The last row was a trial outside the stage.

===================================================  =======  ============
Scratch routing                                      Markers  Failing
===================================================  =======  ============
Stage, Metal1 to Metal5                              187      96
Cut nets routed again whole, Metal1 to Metal5        166      75
Stage, Metal2 to Metal5                              none     route stops
Every touched net routed again whole (trial)         19       19
===================================================  =======  ============

With Metal2 as the lowest layer the router stops for want of an access
point on 69 to 99 pins, spare_24_nand2_1/A among them, since the
held Metal2 wires cover their access points. Of the 187 markers of the
stage, 94 lie between a net and its own held wires and pass, 51 lie between
touched or new nets alone, and 42 involve a net that the edits do not
touch. The stage holds 97 new connections, 26 of them on Metal4 and Metal5.
A few failing lines follow.

.. code-block:: text

   FAIL eco_def.py: Metal Spacing of net:_01161_ net:g_stream\[1\].u_reader._0501_ at (704.3050, 1627.3950) - (704.4750, 1627.6050) on Layer Metal1
   FAIL eco_def.py: Metal Spacing of net:g_stream\[1\].u_reader._0486_ net:g_stream\[1\].u_reader.ready_q\[0\] at (719.1850, 1615.6350) - (719.3550, 1615.8450) on Layer Metal1
   eco_def.py: 187 router markers, 96 outside the held wires and their joins

The trial of the last row routed 148 touched nets whole, every one but the
tie nets. It came down to 18 markers within 3 minutes and stayed between 15
and 20 until it was stopped after 16 minutes. The 19 markers of its last
report all lie at spare cells (16 Fixed Spacing against shapes on no net,
2 shorts and 1 spacing between eco_s3_idle_ready and _05279_ at
spare_37_and2_0), where the cells of a cluster abut and their open pins
leave the new wires little room. Cluster 37 alone gives four of the 16
spare cells. It was not made part of the stage, since it does not close
and it would route every touched net of an ECO again.

The stage therefore ended at the scratch check, and drt::check_drc, the
antenna check, the compare and the stage's timing report were not reached.

Proofs
======

The ready_q flops were judged with ``drill_edits.py --scan-only``, which now
follows buffers, since the base's hold buffers lie between four ready_q
flops and the next scan data pin. The sign-off's equiv and the project's
proof ran on the patched netlist (the base's DEF with the 229 edits, written
out by the router without routing), whose logic is that of the drill.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
scan-only, base                        fails, 0 of 64 ready_q flops on scan data
scan-only, patched netlist             passes, 64 of 64
Sign-off equiv, patched netlist        fails, 108 of 12,651 registers differ
Sign-off rtl, patched netlist          fails, the same 108 registers
Project proof, base netlist            no answer (exit 2), 1,577 s
Project proof, patched netlist         no answer (exit 2), 1,562 s
=====================================  ==========================================

The sign-off's equiv compares register by register from matching start
states. The 108 registers are the readers' frame_valid, last_vc, offset,
pending, select_vc, state, take_valid and words_left, 27 a stream. They
differ only in states where frame_idle is high outside CHOOSE and
IDLE_OFFER, which the design never reaches (frame_idle is set on the way to
IDLE_OFFER and cleared in TAKE, the only way to OFFER). The drill
configuration does not list them. ``[[retimed]]`` is for registers that
synthesis moved, and these keep their names and places, and ``[[allow]]``
covers structure alone. Listing them would also hide a real fault of the
same kind, so the miss stays on record, and the reachable-state argument
rests on the project's proof from reset.

Sign-off ran equiv in 243 s and rtl in 1,154 s, and its verdict was a
fail of both.

The project's proof uses its own job, which holds the three resets low for
four cycles before the comparison. Without a reset the checker gave no
answer on the base in 127 s and asked for the reset. With the reset it used
up its budget of 1,800 s on the base and gave no verdict either, so the
failing case of the proof is not yet seen. On the patched netlist the proof
also used up its budget (1,562 s). It found 56 points that differ with
registers paired by name or behaviour, against 163 on the base, but no run
that makes the designs part at a port. The key that lets unread registers
off could not be used, since the checker then wants a reset on every
register, and at least 12,683 of 13,054 storage cells have none. The
checker's messages are in tools/logs.

Runs
====

The runs of this record were made from the repository's root, each in a
folder of its own under ``build/drill``:

- ``make drill-eco DRILL_HOLD_BASE=1 THREADS=8`` (``metal_eco``)
- ``make drill-mask-xor`` (``mask_xor``)
- ``signoff run signoff/drill.toml -D layout=build/drill/patched_netlist -D
  base=build/drill/final -D synth=build/drill/synth_eco --only equiv,rtl
  --out build/drill/signoff_patched``
- ``make equivalence BUILD=build/drill -o build/drill/final/ogallala_pbm.odb
  EQUIV_JOB='$(EQUIV_DRILL_JOB)' EQUIV_NETLIST=build/drill/final/ogallala_pbm.v
  EQUIV_DIR=build/drill/equiv_base THREADS=4``, and the same with the
  patched netlist in ``equiv_patched``

Not done
========

- The routed ECO, so no scratch DRC of 0, no drt::check_drc or antenna
  figure, no compare, and no setup or hold WNS of the drill.
- ``make drill-mask-xor``, which fails since the ECO's GDS is missing.
- ``make drill-signoff``: frozen not judged, equiv and rtl judged on the
  patched netlist only.
- A verdict of the project's proof on the base.
- The drill on the spare plan of the release. The drill base was built
  again with it (``make drill-base``, one crowded global-route cell let
  through), and the edit-list generator stopped on stream 3, where five nets
  into the reader decode the builder's state and it expects frame_ready
  alone, so the committed list stays that of the first base and ``make
  drill`` stops at its edit-list check.

The drill base itself is short of setup in the final stage's own table
(``final/reports/clock_slack.txt``, clk_mem setup WNS -0.306 ns, 513
failing endpoints, hold +0.041 ns), while the plain table of the same stage
gives +0.797 ns and +0.093 ns.
