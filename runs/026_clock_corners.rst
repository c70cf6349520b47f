====================================================
026: Clock Skew and Insertion at Sign-off RC Corners
====================================================

.. sectnum::
   :suffix: .

The final stage now extracts the routed layout the way sign-off does and
writes a SPEF and an SDF for each corner (``ogallala_pbm_slow.spef``,
``ogallala_pbm_fast.spef``, ``ogallala_pbm_slow.sdf``,
``ogallala_pbm_fast.sdf``). The clock report reads the SPEF of its corner,
in one session for each mode and corner, and fails on a missing file or on
parasitics that are not those of the corner. Both ran on the routed ECO
database of commit 6a4d8c3 (the layout of runs 019 and 020), in a scratch
copy of the final stage.

Extraction
==========

Sign-off extracts the layout once with the kit's nominal rules
(``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``), after it sets every cut layer to the resistance of
the technology LEF. It then writes each corner's SPEF with a scaled
capacitance unit and the resistance left nominal, as its files of run 020
show:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
   typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

The final stage had read one nominal SPEF at both corners. It also
extracted with the via resistance that the earlier stages leave in the
database, which is the estimate value of the platform's ``setRC.tcl``
(2 ohm a cut on Via1 to Via4, against 20 ohm in the technology LEF). The
clock nets of its SPEF therefore held 18% of the resistance that sign-off
extracts (median over 2,411 nets). The stage now puts the LEF's cut
resistances back, extracts with the kit's rules file, and writes the corner
files from the nominal one by the same capacitance units. The nominal file
keeps its old name.

Against sign-off's SPEF of the same layout, the new extraction gives the
clock nets' resistance within 0.5% and their capacitance 9% higher (median
ratio 1.09, 2.4% over all nets), since the router's extractor reads the same
rules with its own engine. Its DEF and netlist are byte for byte those of
run 020.

Each SDF was also written in a session that held its corner alone, and both
came out byte for byte equal to those of the two-corner final session, so
the stage keeps one session. The clock arrivals were equal in one-corner and
two-corner sessions too, but the report keeps a session for each corner, as
sign-off does.

Results
=======

The report fails, with four misses at the slow corner:

.. code-block:: text

   MISS high_rate slow clk_mem: skew 0.608 ns
   MISS low_rate slow clk_mem: skew 0.608 ns
   MISS scan_shift slow clk_scan: insertion 3.095 ns
   MISS scan_shift slow clk_scan: skew 0.617 ns
   CLOCKS FAIL

clk_scan insertion is not within 3.0 ns at sign-off's slow RC. It is 3.095
ns with the flow's extraction and 3.063 ns with sign-off's own SPEF, against
2.913 ns with the nominal RC. The latest sinks are the carrier a FIFO and
output registers of stream 1, and 984 clk_scan sinks arrive after 3.0 ns.
The clk_mem skew runs from the bank clocks (2.063 ns) to the stream 3 FIFO
pointer registers in the lower east (2.672 ns). On clk_scan the via
resistance and the capacitance scale each add about 0.09 ns (3.000 ns with
the LEF's vias at nominal capacitance, 3.003 ns with 1.12 times the
capacitance and the old vias).

The table below gives the latest arrival (insertion) and the skew of every
clock in every mode and corner. The nominal RC column is the report of run
019, the sign-off RC column is this run, and the last column reads
sign-off's own SPEF files of run 020 in the same report.

===========  ======  ========  ===============  ===============  ===============  ===========  ===========  ===========
Mode         Corner  Clock     Insertion (ns)   Insertion (ns)   Insertion (ns)   Skew (ns)    Skew (ns)    Skew (ns)
                               nominal RC       sign-off RC      sign-off SPEF    nominal RC   sign-off RC  sign-off SPEF
===========  ======  ========  ===============  ===============  ===============  ===========  ===========  ===========
high_rate    slow    clk_mem   2.509            2.672            2.632            0.524        0.608        0.605
high_rate    slow    clk_cfg   2.452            2.551            2.527            0.011        0.012        0.012
high_rate    slow    clk_hr    1.892            1.973            1.960            0.354        0.375        0.376
high_rate    slow    clk_lr    1.767            1.819            1.809            0.112        0.110        0.110
high_rate    fast    clk_mem   1.079            1.160            1.173            0.225        0.289        0.304
high_rate    fast    clk_cfg   1.054            1.103            1.101            0.005        0.008        0.007
high_rate    fast    clk_hr    0.798            0.810            0.807            0.155        0.160        0.157
high_rate    fast    clk_lr    0.762            0.769            0.765            0.041        0.044        0.044
low_rate     slow    clk_mem   2.509            2.672            2.632            0.524        0.608        0.605
low_rate     slow    clk_cfg   2.452            2.551            2.527            0.011        0.012        0.012
low_rate     slow    clk_hr    1.747            1.764            1.757            0.092        0.090        0.091
low_rate     slow    clk_lr    1.892            1.974            1.957            0.357        0.378        0.375
low_rate     fast    clk_mem   1.079            1.160            1.173            0.225        0.289        0.304
low_rate     fast    clk_cfg   1.054            1.103            1.101            0.005        0.008        0.007
low_rate     fast    clk_hr    0.737            0.739            0.737            0.031        0.032        0.032
low_rate     fast    clk_lr    0.798            0.810            0.806            0.156        0.161        0.157
scan_shift   slow    clk_scan  2.913            3.095            3.063            0.534        0.617        0.627
scan_shift   fast    clk_scan  1.257            1.322            1.333            0.239        0.289        0.304
===========  ======  ========  ===============  ===============  ===============  ===========  ===========  ===========

The modulator clocks, measured from the clk_hr and clk_lr ports through the
glitch-free muxes to the 314 sinks of each carrier, are listed below.

===========  ======  =======  ========  =================  =================  ===========  ===========
Mode         Corner  Carrier  Clock     Insertion (ns)     Insertion (ns)     Skew (ns)    Skew (ns)
                                        nominal RC         sign-off RC        nominal RC   sign-off RC
===========  ======  =======  ========  =================  =================  ===========  ===========
high_rate    slow    a        clk_hr    1.892              1.973              0.051        0.056
high_rate    slow    b        clk_hr    1.600              1.664              0.062        0.066
high_rate    fast    a        clk_hr    0.798              0.810              0.027        0.035
high_rate    fast    b        clk_hr    0.683              0.701              0.040        0.050
low_rate     slow    a        clk_lr    1.892              1.974              0.051        0.056
low_rate     slow    b        clk_lr    1.596              1.662              0.062        0.066
low_rate     fast    a        clk_lr    0.798              0.810              0.027        0.035
low_rate     fast    b        clk_lr    0.682              0.700              0.040        0.050
===========  ======  =======  ========  =================  =================  ===========  ===========

clk_cfg stays within 0.066 ns of clk_mem at the bridge at the slow corner
(0.067 ns before) and within 0.054 ns at the fast corner (0.036 ns before).

The arrivals are late arrivals, with the constraints' 5% late derate.
Sign-off's mean clock arrival is taken midway between early and late. The
mean late arrival of the clk_scan registers with sign-off's SPEF (2.887 ns)
divided by 1.05 gives 2.750 ns, against sign-off's figure of 2.751 ns, so
the report's timer reads sign-off's parasitics as sign-off does.

The final stage took 37 s in the scratch copy and the six report sessions
3 to 5 s each, at 4 threads.

Unchecked
=========

No fix of the trees was tried, since the layout is being rebuilt on a new
floorplan. The routing ECO still extracts with the old via values and the
nominal capacitance. The final stage's plain slack table stays positive in
every group (clk_mem +0.961 ns setup, +0.101 ns hold), but the route check,
the hand-off models and the live rate switch simulation were not run again
on the new parasitics and SDF. The remaining 1 to 2% between the flow's
extraction and sign-off's was not traced.
