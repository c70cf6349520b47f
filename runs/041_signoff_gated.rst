=================================================
041: Sign-off of the Gated Layout, Release 1.2
=================================================

.. sectnum::
   :suffix: .

``signoff run`` was run with ``--record`` on the final layout of run 040
(netlist of commit 760b994, scripts of commit 3c30830), rebuilt from the
committed scripts, through ``make signoff-record`` at 8 threads. It took 65
minutes, most of it the DRC run with the kit's extra rules, and ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 314 s
   PASS  clocks       27 of 27 items passed, 668 s
   PASS  power        6 of 6 items passed, 796 s
   PASS  ir           2 of 2 items passed, 1113 s
   PASS  lvs          12 of 12 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 3875 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ogallala_pbm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record of runs/signoff.csv holds the figures of this run. The goals of
the project's own on the outline (2,805 x 1,870 um) and on power (85 mW)
were added to the configuration after this run had started, and are first
judged by the release run.

Before and after
================

The figures of release 1.1 (runs 027, 028 and 036) and of release 1.2 are
listed below. Power is sign-off's, at the typical corner and the high_rate
workload's own activity.

======================================  ===================  ===================
Figure                                  Release 1.1          Release 1.2
======================================  ===================  ===================
Power                                   113.91 mW            74.71 mW
Sequential                              63.25 mW             34.33 mW
Clock                                   33.34 mW             23.94 mW
Combinational                           5.97 mW              5.11 mW
Macros                                  11.34 mW             11.33 mW
Leakage                                 0.023 mW             0.022 mW
Synthesized cells                       57,004               42,887
Placed cells, fill excluded             76,546               64,351
Cell area                               1.434 mm2            1.361 mm2
Outline                                 2,840 x 1,893 um     2,805 x 1,870 um
Utilization, project's check            62.27%               61.65%
Setup WNS, 3 modes, 3 corners           +0.741 ns            +0.735 ns
Hold WNS, 3 modes, 3 corners            +0.042 ns            +0.042 ns
Static IR drop, VDD and VSS             0.17%, 0.12%         0.07%, 0.06%
Clock gates, with enable checks         4                    328
======================================  ===================  ===================

The power by unit is listed below, from the sign-off power tables of runs
036 and 041 summed by scripts/gating_estimate.py, with the four streams and
the eight banks added. The clock tree cells and the top-level cells (repair
and port buffers) are listed apart. The VC tables keep 12.6 mW, most of it
in the per-VC state of 3 to 7 flops to a load condition, which the gating
leaves ungated (run 037).

=========================  ==========  ==========
Unit                       1.1 (mW)    1.2 (mW)
=========================  ==========  ==========
Clock tree cells           33.343      23.940
u_vc_table[0..3]           20.820      12.604
u_builder[0..3]            18.453      4.872
u_rate_fifo[0..3]          9.100       8.856
Banks                      8.667       8.702
u_ingest                   4.645       1.326
u_descriptors              4.174       3.798
Top level                  3.254       3.364
u_playback                 2.781       1.742
u_reader[0..3]             2.160       0.708
u_crossbar                 2.154       1.069
u_output[0..3]             1.280       1.297
u_scheduler                1.109       1.076
u_bridge                   0.949       0.477
Other units                1.017       0.880
Total                      113.906     74.711
=========================  ==========  ==========

The clock tree cells of release 1.2 draw 17.51 mW in the local trees (3,040
cells), 5.62 mW in the designed trunks, taps, roots, gate branches and pads
(637 cells) and 0.81 mW in the test clock muxes, glitch-free muxes and
clock gates (336 cells).

Skew and insertion
==================

Skew and insertion of each domain are listed below, from the project's clock
report at sign-off's RC corners (runs 027 and 040, slow corner, the worst of
the two rate modes).

==========  =====================  =====================
Clock       1.1 skew, insertion    1.2 skew, insertion
==========  =====================  =====================
clk_mem     0.507, 2.496 ns        0.461, 2.557 ns
clk_cfg     0.019, 2.374 ns        0.011, 2.348 ns
clk_hr      0.402, 2.004 ns        0.381, 1.858 ns
clk_lr      0.335, 1.981 ns        0.421, 1.877 ns
clk_scan    0.579, 2.834 ns        0.461, 2.710 ns
==========  =====================  =====================

Gating checks
=============

The enable of each clock gate is timed against the gate's clock pin in
every mode and corner. scripts/gating_checks.py counts the setup and hold
checks on the gates' GATE pins in the timing tables of this run (it fails
where a gate has none, which a copy of a table with the setup rows taken out
showed):

.. code-block:: text

   mode        corner           gates  setup  worst_ns   hold  worst_ns
   high_rate   fast_1p32V_m40C    328    328     3.636    328     0.281
   high_rate   slow_1p08V_125C    328    328     2.009    328     0.816
   low_rate    fast_1p32V_m40C    328    328     3.636    328     0.281
   low_rate    slow_1p08V_125C    328    328     2.009    328     0.816
   scan_shift  fast_1p32V_m40C    328    328    22.243    328     0.281
   scan_shift  slow_1p08V_125C    328    328    20.340    328     0.816
   GATING CHECKS COUNTED

The typical corner gives 3.040 ns and 0.471 ns in the rate modes. Release
1.1 had the four gates of the glitch-free muxes only (worst +2.152 ns setup,
+5.846 ns hold). The registers behind the gates keep their removal checks at
the reset pins, which pass with the rest of slack.

Worst paths
===========

The worst paths are listed below from the timing tables of this run. They
are of the same kinds as in release 1.1 (run 036): a scan input into the
scan data pin of a carrier-side register under the 8 ns crossing bound, and
a rate FIFO read pointer into its clk_mem synchronizer with clk_scan on both
trees.

=========  ===========  ===========  ====================================================  =========================
Check      Mode         Corner       Endpoint                                              Slack
=========  ===========  ===========  ====================================================  =========================
Setup      high_rate,   slow         g_stream[2].u_rate_fifo.read_gray[0] SCD, from        +0.735 ns
           low_rate                  scan_in[2]
Hold       scan_shift   fast         g_stream[0].u_rate_fifo.u_read_pointer_to_mem         +0.042 ns
                                     .stage1[1] D, from read_gray[1]
=========  ===========  ===========  ====================================================  =========================

Not run here
============

Metal fill and the density rules were not run (chip assembly). The release
run of the command on a clean checkout and the project's checks with it
belong to the release record.
