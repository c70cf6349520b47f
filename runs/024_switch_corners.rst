===================================================
024: Live Rate Switches at the Slow and Fast Corner
===================================================

.. sectnum::
   :suffix: .

``make switch-sim-final`` ran the four-state simulation of 20 live rate
switches each way on the final netlist of commit 6a4d8c3, with the delays of
the slow corner and of the fast corner, at seeds 1, 2 and 3. Two runs went at
a time with four simulator threads each, and the six took 700 s. The slow SDF
is the one that the final stage wrote for that layout. The fast SDF was
written for this record in a separate session of the router on the same
database, with the fast cell Liberty (1.32 V, -40 C), the fast SRAM views
(1.32 V, -55 C) and the layout's own parasitics. Slow runs take the maximum
triple of their SDF and fast runs the minimum. Every run was judged by the
script on its pulse widths, CADU checks and switch counts, and the timing-check
events of each run were sorted and recorded. The record also traces the one
setup event that run 022 left open.

Results
=======

Every run passed, with no error of any bench check. Every run made 20
switches each way on each carrier, and all 40 port switches of each port fell
inside a checked CADU. The figures of each run are listed below. The CADUs are
counted per port from 0 to 3, the narrowest pulse of either carrier clock is
given high and low, the longest time without an edge for carrier a and b, and
the first new word after a switch to high and to low rate. The delay is the
lag of the carrier clocks behind the clock ports, which an annotated run must
show at 0.1 ns or more.

======  ====  ============  ===========  ==============  ================  ===================  ==========  ========
Corner  Seed  CADUs (data)  Per port     Narrowest (ns)  Longest low (ns)  First new word (ns)  Delay (ns)  Time (s)
======  ====  ============  ===========  ==============  ================  ===================  ==========  ========
slow    1     178 (122)     45/45/44/44  5.096 / 4.901   120.0 / 116.6     471.5 / 606.8        0.493       251
slow    2     186 (129)     46/46/47/47  5.097 / 4.902   118.6 / 120.8     471.7 / 607.7        0.493       259
slow    3     168 (112)     43/43/41/41  5.097 / 4.902   121.4 / 120.2     471.7 / 607.6        0.493       238
fast    1     178 (122)     45/45/44/44  5.038 / 4.960   120.1 / 118.1     471.2 / 607.0        0.205       212
fast    2     194 (137)     48/48/49/49  5.039 / 4.961   119.8 / 119.8     471.4 / 605.9        0.205       225
fast    3     174 (118)     44/44/43/43  5.039 / 4.961   120.5 / 120.3     470.8 / 606.5        0.205       206
======  ====  ============  ===========  ==============  ================  ===================  ==========  ========

The narrowest pulse is 4.901 ns at the slow corner and 4.960 ns at the fast
one, against the 4 ns of the specification. Both are a high-rate half period
shortened by the unequal rise and fall delays of the mux and the tree. The
longest carrier low is 121.4 ns, within the 125 ns that the Ogallala-PBM
Interface Specification, section Live rate switch, gives for a stopped
carrier and that its reset lengths allow for. The first new word comes at least 470.8 ns (to high rate) and
605.9 ns (to low rate) after mod_x_rate changes, against 320 and 380 ns in
the contract.

The script's table for the six runs reads::

   Run         Result  CADUs  Data  Narrowest (ns)  Longest low (ns)  Delay (ns)  Checks (sync/other)  Time (s)
   slow_seed1  PASS    178    122   4.901           120.0             0.493       1255 (1252/1)        251
   slow_seed2  PASS    186    129   4.902           120.8             0.493       1335 (1328/1)        259
   slow_seed3  PASS    168    112   4.902           121.4             0.493       843 (837/0)          238
   fast_seed1  PASS    178    122   4.960           120.1             0.205       443 (443/0)          212
   fast_seed2  PASS    194    137   4.961           119.8             0.205       390 (389/1)          225
   fast_seed3  PASS    174    118   4.961           120.5             0.205       364 (364/0)          206
   switch_sim: PASS, 6 runs

Slow seed 1 repeats run 022 on the same layout, and every figure is the same.

==============================  =====================  =====================
Figure                          Run 022, slow, seed 1  Run 024, slow, seed 1
==============================  =====================  =====================
CADUs checked (data)            178 (122)              178 (122)
Narrowest pulse high / low      5.096 / 4.901 ns       5.096 / 4.901 ns
Longest low a / b               120.0 / 116.6 ns       120.0 / 116.6 ns
Timing-check events             1,255 on 62 instances  1,255 on 62 instances
Events not explained            1                      0
==============================  =====================  =====================

Timing checks
=============

The cell models' timing checks are reported and not enforced. Each event is
sorted by time and instance into three groups: before the last reset release,
at a synchronizer first stage (an instance named ``stage1``), and elsewhere.
The counts of each run are listed below.

======  ====  ======  =========  ========================  ==============  =========
Corner  Seed  Events  Instances  Synchronizer first stage  Before release  Elsewhere
======  ====  ======  =========  ========================  ==============  =========
slow    1     1,255   62         1,252                     2               1
slow    2     1,335   70         1,328                     6               1
slow    3     843     58         837                       6               0
fast    1     443     28         443                       0               0
fast    2     390     35         389                       0               1
fast    3     364     43         364                       0               0
======  ====  ======  =========  ========================  ==============  =========

The first-stage events are the rate FIFO pointer, flush and rate-select
synchronizers, where an asynchronous input is expected. The events before the
release all fall within the first 7 ns, while the clocks first leave their
unknown state. The three events elsewhere are listed below. All three are
setup events at a scan data input (SCD) whose scan enable is held low, and
none has a functional effect.

======  ====  ===========  ===============================================  ==========  ==========
Corner  Seed  Time (ns)    Instance                                         Limit (ns)  Short (ns)
======  ====  ===========  ===============================================  ==========  ==========
slow    1     137,401.681  u_clock_mux_a.enable_lr$_DFF_NN0_                0.365       0.034
slow    2     191,598.155  u_clock_mux_a.enable_lr$_DFF_NN0_                0.365       0.077
fast    2     238,284.861  g_stream[0].u_builder.lane_data_q[17]$_DFF_PN0_  0.137       0.024
======  ====  ===========  ===============================================  ==========  ==========

Trace of the enable_lr event
============================

u_clock_mux_a.enable_lr is a scan flop (sg13g2_sdfrbpq_1) clocked by the
falling edge of clk_lr through the inverter _08807_. Its D input is the
enable term select_in_lr & ~hr_on_in_lr, taken from two clk_lr synchronizers
a half period earlier. Scan stitching connects its SCD input to
u_clock_mux_a.u_select_to_hr.stage_later (select_in_hr of carrier a, clocked
by clk_hr) through load_slew177102, rebuffer187306 and rebuffer187307. The
reported limit is the SDF's setup of a rising SCD (0.365 ns). The D limits
of that instance are 0.345 to 0.352 ns and those of SCE 0.362 and 0.383 ns,
so the event is at SCD.

A repeat of slow seed 1 with the nets of the flop and its loads printed from
137,380 to 137,420 ns gave the times below. Carrier a was in a switch to high
rate, so select_in_hr rose on a clk_hr edge.

==============  ===========================================================
Time (ns)       Event
==============  ===========================================================
137,399.103     clk_hr rises at the port
137,400.331     clk_lr falls at the port
137,401.004     u_select_to_hr.stage_later Q (select_in_hr) rises
137,401.681     SCD of enable_lr rises
137,402.012     CLK of enable_lr rises, 0.331 ns later (limit 0.365 ns)
==============  ===========================================================

SCE stayed 0 and D stayed 1 over the whole window, so the flop's scan mux
gave 1 throughout and Q stayed 1. The loads of enable_lr (the GATE input of
u_gate_lr, u_lr_enable_to_hr.stage1 and u_enable_to_carrier.stage1[0]) did
not change in the window, nor did the second stages behind them, and none of
these nets was unknown at any time after 5 us. The slow seed 2 event has the
same instance and limit and comes from the same scan connection.

The lane_data_q[17] event of fast seed 2 was traced the same way. Its SCD
input comes through scan_lockup_0_0, a lockup latch opened by clk_lr low,
from u_clock_mux_b.u_hr_enable_to_lr.stage_later. The latch opened at
238,284.563 ns, SCD rose at 238,284.861 ns and the clk_mem edge came at
238,284.974 ns. SCE stayed 0, and D, the scan mux output and Q stayed 0.

The cause is therefore the scan chain, not the enable logic. A chain that
passes from one clock domain to another gives the next flop an SCD input that
changes at any phase of its clock. The kit's Verilog model of the scan flop
checks SCD setup and hold whatever SCE is, and the SDF carries these checks
without a condition, so such a change is reported although the mux ignores it
while scan_en is low. Sign-off timing bounds the clk_hr to clk_lr paths by a
maximum delay only, so an arrival near a capture edge is expected. In shift
mode both flops run on clk_scan and the path is timed there.

The simulator's shifting of negative timing checks does not explain the
event. It found 13 check sets it could not place at the slow corner and none
at the fast corner. The count matches the 13 SRAM macros, where the setup of
one edge and the hold of the other add up to as little as -0.041 ns at the
slow corner and to no negative sum at the fast one. At enable_lr every setup
and hold pair adds up to at least 0.035 ns (0.079 ns at SCD), and the
reported margin of 0.331 ns is the one seen on the nets above.

Note that the timing checks must stay report-only in these runs. If they
were enforced, each of these scan input events would set the flop unknown
although the design takes no value from that input.

Bad inputs
==========

The judging was run once on each of the bad inputs below. The first two are
full simulations. The others were judged again from the six logs above, or
stopped before any simulation.

===============================================  ==============================================  ======
Bad input                                        What the script reported                        Result
===============================================  ==============================================  ======
Netlist copy with the mux interlock cut, slow    pulse 73, narrowest low pulse 0.223 ns,         Fail
SDF, seed 1 (``make switch-sim-final-bad``)      longest low 96.8 ns
SDF with no cell (header only), slow, seed 1     carrier clocks lag the ports by 0.0 ns, so the  Fail
                                                 SDF is not in force
Expected count of 19 switches (``--rejudge``     a_to_high is 20, expected 19, and the same for  Fail
``--switches 19``)                               the other three counts, in all six runs
SDF files under their new names missing from     SDF missing, six runs, no simulation            Fail
the layout folder
Command template without the corner triple or    SWITCH_SIM_SDF has no {triple} field            Fail
the timing-check report
Timing-check report read with a wrong column     timing-check report header not understood       Fail
===============================================  ==============================================  ======

``make switch-sim-final-bad`` exits 0 only when every run fails with the
narrowest pulse below 4 ns, and it did so in 218 s. With the interlock cut,
the CADUs at the ports stayed correct, so only the pulse check shows this
fault, as in the runs without delays.

Not checked
===========

The following is open.

* The fast SDF of this record uses the nominal parasitics of the layout. The
  final stage now writes both corners from capacitance scaled by 1.12 and
  0.88, and writes them as ``ogallala_pbm_slow.sdf`` and
  ``ogallala_pbm_fast.sdf``, which the target reads. That path has not run
  on a built layout yet.
* Both SDFs hold zero for the set and reset arcs (12,717 rows) and for 40
  arcs that the case analysis of the flow constraints holds constant. Among
  them is the B input of each mux OR cell, the low-rate clock path, whose A
  input has 0.141 and 0.211 ns at the slow corner. At low rate the carrier
  tree therefore starts that much early in these runs.
* The timing-check report does not name the pin. Events elsewhere are traced
  by hand from the limit and a printed repeat of the run.
* Scan shift, resets during a switch and switches before the drain window
  ends are not part of this bench. Three seeds were run at each corner.
* The simulator's command templates were set on the make command line for
  these runs, since the include in tools/ does not carry the corner triple
  and the timing-check report yet. ``make signoff`` was not run.
