====================================
037: Power Analysis for Clock Gating
====================================

.. sectnum::
   :suffix: .

The released layout draws 113.9 mW at the high_rate workload at the typical
corner (sign-off power of run 036), and release 1.2 must bring it to 85 mW
or less. Every one of its 12,711 registers is clocked every cycle, and about
9,000 of them hold their value through a hold mux under an enable. This
analysis finds those groups on the released netlist, sums the power table of
run 036 by class and by unit, and estimates what gating the groups saves. No
layout was built and no RTL was changed by it.

Command
=======

The estimate was made by the command below, on one thread, in 10 s. Two
runs gave byte-identical output.

.. code-block:: text

   python3 scripts/gating_estimate.py \
       --netlist build/final_r028/ogallala_pbm.v \
       --power build/signoff_rel/power/instances.tsv \
       --activity build/signoff_rel/activity/activity.tcl \
       --liberty /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       --groups-tsv build/pa_gating/groups.tsv > build/pa_gating/gating_estimate.txt

The netlist is the released routed netlist (build/final_r028), the layout
that runs 028 and 036 signed off. The
power table holds internal, switching and leakage power per instance, and
the activity file the toggle rate and static probability of every pin from
the workload bench run (clk_mem at 125 MHz, 20 CADU periods per port).

Power before gating
===================

The power of run 036 is listed below by cell class. Clock tree cells are
every buffer, inverter, test clock mux, gate and OR cell on a path from a
clock port to a register or macro clock pin. Leakage is listed apart.

===========================  ==========  =====
Class                        Power (mW)  Share
===========================  ==========  =====
Sequential                   63.245      55.5%
Clock tree cells             33.342      29.3%
Macros                       11.333      9.9%
Other buffers and inverters  4.515       4.0%
Combinational                1.448       1.3%
Leakage                      0.023       0.0%
Total                        113.906
===========================  ==========  =====

The clock tree cells are 31.768 mW in the local trees below the taps (2,261
cells), 1.536 mW in the designed trunk, taps, roots and pads (122 cells)
and 0.040 mW in the test clock muxes and glitch-free muxes. The flops'
internal power is 62.551 mW of the sequential class and their switching
0.688 mW. A clk_mem flop whose Q never toggles draws a median of 5.395 uW of
internal power (4,080 flops), and one whose Q toggles in fewer than 1% of the
cycles 4.341 uW (5,171 flops), nearly all of it at the clock pin.

The power by unit is listed below, each with its flops, logic and macros,
the four streams and the eight banks together. The clock tree cells and the
cells at the top level (repair and port buffers, most of them) are listed
apart.

=============================  ==========
Unit                           Power (mW)
=============================  ==========
Clock tree cells               33.343
u_vc_table[0..3]               20.820
u_builder[0..3]                18.453
u_rate_fifo[0..3]              9.100
u_bank[0..7]                   8.667
u_ingest                       4.645
u_descriptors                  4.174
Top-level cells                3.254
u_playback                     2.781
u_reader[0..3]                 2.160
u_crossbar                     2.154
u_output[0..3]                 1.280
u_scheduler                    1.109
u_bridge                       0.949
u_registers                    0.402
u_block_pool                   0.312
u_clock_mux_a, _b              0.237
Reset synchronizers            0.066
Total                          113.906
=============================  ==========

Groups
======

The script takes a flop to hold through a mux of its own Q when its D comes,
through buffers and inverters, from an sg13g2_a22oi_1 one of whose AND terms
is Q (with the right polarity) and the hold select. The enable is the hold
select traced back to its net, with its polarity, and the load condition is
its complement. Where synthesis merged the hold into the data logic, the
script simulates the D cone (1,024 random vectors, four levels) and takes
the net whose value forces D = Q with the highest hold probability. Every
hold found is checked by simulation of the D cone. Enable nets whose cones
compute the same function are joined into one group, and each group's load
fraction is the static probability of its enable, by polarity.

.. code-block:: text

   flops 12711: a22oi 6047, a22oi merged 614, hold not confirmed 25, merged 2557, no hold 3236, synchronizer, skipped 232
   flops named as enable flops by synthesis 9077, of which found 8719
   found but not named as enable flops 499
   enable nets 1292, joined as copies of one load condition 39, groups 1253

The 499 flops found without an enable in their synthesized name are
registers that the RTL assigns in every cycle but that hold in most of them
(the VC table counters, the scheduler's priority matrix). The 25 whose hold
could not be confirmed were left out.

The saving of a group is its flops' clock pin power (each flop's own
internal power, at most the 5.395 uW of a flop at rest) times one less the
load fraction, plus its share of the local tree (each local buffer's power shared
out over the sinks below it) times the same factor, plus the hold muxes and
the enable buffers that serve only them, less the gate. The gate is measured
on the glitch-free muxes' sg13g2_slgcp_1 cells, scaled to 125 MHz: 1.851 uW
with its enable low and 4.378 uW with it high.

.. code-block:: text

   gate measure: u_clock_mux_a.u_gate_lr.u_icg (enable 0.0000) clock pin 0.370 uW at 25.0 MHz, 1.851 uW at 125 MHz
   gate measure: u_clock_mux_b.u_gate_hr.u_icg (enable 0.9999) internal and switching 3.502 uW at 100.0 MHz, 4.378 uW at 125 MHz

A group is gated when it is clocked by clk_mem, holds at least 8 flops and
saves power. The groups are summarized below by unit, the four streams
together. The last column is what the ungated groups with a positive
saving would give, one gate each.

==================  ======  =====  ======  =====  ========  ========  ========
Unit                Groups  Flops  Gates   Gated  Load      Saving    Left
                                           flops  fraction  (mW)      (mW)
==================  ======  =====  ======  =====  ========  ========  ========
u_builder[0..3]     157     3,086  64      2,815  0.060     18.96     0.85
u_vc_table[0..3]    854     3,506  64      1,536  0.0001    12.15     13.32
u_ingest            65      772    33      726    0.0003    5.09      0.24
u_reader[0..3]      39      316    15      275    0.022     2.01      0.21
u_playback          31      400    5       308    0.221     1.81      0.60
u_crossbar          4       256    4       256    0.113     1.64      0
u_bridge            8       141    3       86     0.009     0.68      0.25
u_descriptors       5       85     2       71     0.004     0.56      0.09
u_rate_fifo[0..3]   23      309    4       71     0.403     0.28      0.88
u_scheduler         3       12     1       8      0.116     0.05      0.02
u_output[0..3]      35      97     0       0                0         0.33
u_registers         11      133    0       0                0         0.55
Others              18      105    0       0                0         0.12
Total               1,253   9,218  195     6,152  0.049     43.21     17.46
==================  ======  =====  ======  =====  ========  ========  ========

Most of what is left lies in the VC table's per-VC state, groups of 3 to 7
flops. One gate per register family, enabled by the OR of its members' load
conditions with their muxes kept, would save 15.6 mW more with 41 gates (the
sum of the members' load fractions taken as the family's). The carrier
groups (0.88 mW of the rate FIFOs' left figure and all of the outputs') and
the clk_cfg groups stay ungated by the rule.

Estimate
========

The estimate by class is listed below, before and after gating the 195
groups.

===========================  ==========  ==========
Class                        Before      After
                             (mW)        (mW)
===========================  ==========  ==========
Sequential                   63.245      34.845
Clock tree cells             33.342      18.727
Macros                       11.333      11.333
Other buffers and inverters  4.515       4.344
Combinational                1.448       1.426
Leakage                      0.023       0.022
Total                        113.906     70.697
===========================  ==========  ==========

.. code-block:: text

   clock pin power of gated flops     29.924 mW
   saved at the flops' clock pins     28.400 mW
   saved in the local trees           15.004 mW
   enable muxes removed                0.194 mW, 10854 cells, 88145.5 um2
   gates added                         0.389 mW, 195 cells, 6014.7 um2
   saving                             43.209 mW
   power after gating                 70.697 mW
   with the joined small groups too   55.145 mW (41 more gates)

Gating alone thus meets the 85 mW target with 14.3 mW to spare. The removed
muxes and enable buffers take 0.088 mm2 of cells against 0.006 mm2 for the
gates, which the outline of release 1.2 can recover.

Beyond gating the power table offers the local trees of the ungated sinks
(about 16.8 mW after gating), the repair and port buffers (load_slew 1.61 mW,
hold 0.66 mW, rebuffer 0.30 mW, fanout 0.27 mW, port buffers 0.13 mW) and
the SRAMs (11.33 mW). Of these the descriptor SRAM draws 3.02 mW, enabled on
62% of the cycles by the playback controller's walk, and the rate FIFOs
1.38 mW each, enabled on 40% (write) and 49% (read).

Not checked
===========

The estimate was not checked by a power run on a gated netlist, and no
layout with gates was built. It holds the typical corner and the high_rate
workload only. Static probability is taken as the share of cycles in which
an enable is high, which holds for enables that change once a cycle. The
clock pin power of a gated flop is the median of flops at rest, and a gate's
local tree is taken to cost per sink what the present tree does. For the
2,557 flops whose hold is merged into the data logic, the enable found can
be a partial condition with too high a load fraction, and no mux removal is
counted for them, so the estimate is low there. The clock gating checks of
the enable paths and the insertion with the gates were not timed.
