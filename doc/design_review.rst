==========================
Ogallala-PBM Design Review
==========================

.. sectnum::
   :suffix: .

The plan of the block was reviewed before any design work, against the
requirements alone. The review worked concrete cases through the plan,
recomputed its budgets, and kept only faults that a failing case shows. A
second reading of the plan gave five more cases. Every fault below is fixed in
the Ogallala-PBM Block Specification or the Ogallala-PBM Interface
Specification. No requirement was eased.

The covering tests are runs of the top-level testbench, named by their
plusargs (for example test=workload), and scripts or runs of the flow. Every
bench run named below exists; a run that still fails is listed in signoff/pending
with its reason. The results of the flow's runs are kept in the runs
record.

Operation
=========

The faults found in ordinary operation are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
O1    Carrier a at high rate and carrier b at  High      Each stream owns 8 of the 32 blocks, and    Bench run test=mixed: no idle frame while
      low rate, one file per stream. With a              the stream with the fewest queued blocks    a stream's memory holds data.
      shared pool the low-rate streams hold              is served first.
      about 13 blocks each, and a high-rate
      stream carries 0.4 to 0.8 Gb/s instead
      of 1.6.
O2    One filling block per VC either          Medium    A VC may hold several reserved blocks,      Bench run test=workload at a latency of
      misplaces beats or caps throughput at              requests never cross a block, and the       2,000 cycles, which must give
      about 515 cycles of memory latency.                outstanding-request queue gives each beat   high_rate_gbps of 6.4.
                                                         its place. The latency assumed is stated.
O3    A file's last block padded with a bare   Medium    The pad is one idle packet of exactly the   Bench run test=file_ends: every remainder
      pattern leaves the VC's packet stream              room left, at least 8 octets.               modulo 127 words, every data field parsed
      unparseable.                                                                                   as whole packets.
O4    B_DLY of the two-port FIFO macros was    Low       A_DLY and B_DLY are tied high in every      The reset X-check of the placed netlist
      not tied high.                                     SRAM wrapper.                               (no unknown modulator port after reset).
                                                                                                     No script checks the tie-off itself yet.

O5    A bus write to a descriptor under        Low       The bus write wins, and the write-back for  Bench run test=bus_collide: a write in
      update is undone by the write-back two             that index is dropped.                      each cycle of the update.
      cycles later.
====  =======================================  ========  ==========================================  ==========================================

Limits, errors and mode changes
===============================

The faults found at limits, on errors and at mode changes are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
L1    rst_mem_n or rst_mod_n alone clears one  High      The FIFO, its builder, its reader and its   Bench runs test=reset_mem and
      FIFO pointer, so the other side sees               output's CADU count are one reset unit,     test=reset_mod at several FIFO levels.
      300 or 462 words of 256 and loses CADU             held until both sides have seen the reset,
      alignment for good.                                and the output sends fill until the first
                                                         CADU written after the flush.
L2    A short, long or misdirected answer      High      Beats are written only where the oldest     Bench run test=errors, ending with all 32
      leaks a block or writes into another               record says, mismatched beats are dropped   blocks free after the queue drains.
      VC's block.                                        and counted, an early TLAST closes the
                                                         block at its written length, and a
                                                         rewritten descriptor keeps its
                                                         reservations until they are answered.
L3    In a live rate switch the carrier clock  High      Each carrier has a word strobe that         Bench run test=rate_switch, and the four-
      stops for up to about 125 ns, and a                toggles with every new word. The full       state netlist simulation of 20 switches
      modulator on its own clock takes the               contract is case R1.                        each way at random phase
      held word 7 to 11 times.                                                                       (runs/switch_synth.rst, no delays yet).
L4    A reset of one side of the bus bridge    High      The bridge's launching flops have           Bench run test=reset_cfg: each reset in
      hangs an accepted read or lets the                 synchronous resets, an access taken before  each cycle of a bridge transfer and an
      other side take a half-cleared address.            rst_mem_n is answered with SLVERR, and the  access in the first cycle after it.
                                                         clk_mem half drops a half-done access when
                                                         clk_cfg resets.
L5    The rate select and status between       Medium    Every crossing between clk_mem or clk_cfg   The sign-off checks of constraints,
      clk_cfg and the modulator clocks were              and the modulator clocks is bounded by      exceptions and crossings, and the early
      timed as synchronous paths, with about             set_max_delay of 8 ns and set_false_path    run in CI. All pass on the placed layout.
      1.3 ns of negative slack.                          -hold.
====  =======================================  ========  ==========================================  ==========================================

Budgets
=======

The faults found in the budgets are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
B1    A quarter of the free area lies in       Medium    Each region has a planned density from its  Region densities and the trial global
      channels and strips with little logic,             logic, none above 70% at placement, and     route of each placement in the runs record
      so the main regions would run near 78%             the channels hold the bank interface, the   (runs 008 to 012).
      at 62% overall.                                    scheduler's bank slices and the lane
                                                         select.
B2    The glitch-free muxes' own flops sit     Medium    Skew is taken over every clock pin of the   The clock report script in every mode and
      about 1.2 ns ahead of the carrier                  domain, and the mux flops are clocked from  corner, with the modulator clock table.
      sinks, against 0.6 ns of skew.                     a delay branch matched to the carrier       On the routed layout (run 019) clk_hr
                                                         sinks.                                      and clk_lr skew is 0.354 and 0.357 ns.
B3    Parallel trunks leave clk_cfg 1.0 to     Medium    A matched delay after the clk_cfg root,     The same clock report, clk_cfg against
      1.4 ns ahead of clk_mem at the bridge,             and a region for the bus logic at the       clk_mem at the bridge (0.067 ns on the
      with the bus logic 450 um from the                 inner corner.                               routed layout, run 019), and hold at
      inner corner.                                                                                  every corner in the sign-off run.
B4    The block took the whole 3% IR budget    Medium    The grid is designed for 2% from the        The sign-off IR check with the TopMetal2
      with the chip's TopMetal2 crossings                crossings, and the integration notes give   crossings as power sources, which passes
      taken as ideal, while the chip's straps            the split and the assumed straps.           on the routed layout.
      taken as ideal, while the chip's straps            the split and the assumed straps.
      add about 0.7%.
====  =======================================  ========  ==========================================  ==========================================

General
=======

The faults found in a general reading are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
G1    The bank array needs a lower arm about   Medium    An outline below 4.5 mm2 calls for a        The floorplan check at RTL freeze. The
      1,000 um tall, so an outline below 4.5             replanned bank array.                       outline is not frozen yet (see F3).
      mm2 would squeeze or break it.
G2    The sizing rule compared a synthesized   Low       The rule uses the placed count estimated    The runs record of the first synthesis at
      cell count with a placed-cell figure.              from the first placement's ratio. The rule  VC_COUNT 4 and 16
                                                         stands, because the size is given in        (runs/003_synthesis_size.rst).
                                                         placed cells.
====  =======================================  ========  ==========================================  ==========================================

The general reading also found O1, L1 and B3 again, and added that the
outputs must keep sending during a reset of the clk_mem side alone, which the
fix of L1 covers.

Second reading
==============

The five cases of the second reading are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
R1    Carrier a switches from low to high      High      Data and strobe are held from before the    Bench run test=rate_switch with a
      rate while the modulator samples on                rate output changes until 8 cycles of the   modulator model that samples on the port
      clk_lr. Three words per stream are                 new clock after the mux, and the modulator  clock named by mod_x_rate, and the netlist
      lost, and in the other direction new               must change over within 150 ns.             simulation of live switches.
      strobe can meet old data.
R2    After rst_mem_n alone, answers still     High      A drain window of 8,192 cycles after the    Bench run test=reset_mem, with a memory
      owed by the memory controller are taken            release discards every beat and issues no   model that rst_mem_n does not reset.
      as data for new requests.                          request.
R3    rst_mod_n alone restarts the builder in  High      The reader, its reads in flight and its     Bench run test=reset_mod: the first frame
      mid-block but not its reader, so later             credits join the reset unit. The block in   after the reset starts on a block boundary
      frames stay shifted and credits can be             progress is discarded, and the frame count  with full credit.
      lost.                                              is not rewound.
R4    An early end of one of two requests      High      One request per block, of min(127,          Bench run test=errors with short answers,
      into one block closes the block, and               remaining) words.                           ending with all blocks free.
      the second answer's words are lost or
      queue the block twice.
R5    A 32-bit write to a live 64-bit          Medium    The address half is staged and the whole    Bench run test=bus_collide: halves against
      descriptor repeats 127 words or pairs a            descriptor is written with the control      a live descriptor, and pause bits during
      new address with an old count.                     half. Pause bits are held outside the       write-backs.
                                                         descriptors.
====  =======================================  ========  ==========================================  ==========================================

Replanned bank array
====================

The first trial route overflowed at the inner corner and in the strip between
the east bank column and the notch, and the floorplan was replanned (bank
array on the south edge, 10 um back-to-back gaps, 100 um west channels, the
west column's read data across the east column on Metal5, bus pins on the
notch's west edge). The change was reviewed in the same way, against the
requirements and the block specification alone. Its faults are listed below.
The table gives the state of each on the routed layout.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
F1    The strip to the notch is 47 um inside   High      Send the frame header to the builders over  The route stage's global route: 0
      the core. Its Metal3 and Metal5 tracks             a narrow bus with the existing handshake,   crowded cells with the five-beat header
      after the route adjustments (about 195)            and take the west column's top read bits    bus (run 018, was 18). Fixed.
      are fewer than the nets that must cross            through the column gap.
      it (about 216, frame headers, top read
      bits of bank 3 and bridge outputs).
F2    The SRAM read stage keeps 0.47 to        High      Place each bank output register at its      The floorplan check (every register
      0.62 ns with the scan flop's 0.40 ns               DOUT pin and fix it there, with a planned   within 19.2 um of its pin on the routed
      setup, and nothing holds the register              reset tree (F5), and budget the stage with  layout) and sign-off setup, which passes
      at its pin.                                        the scan flop's setup.                      (run 019). Fixed.
F3    At 62% utilization the outline is about  High      Replan the bank array with banks in both    Replanned with three pairs in the west
      3.9 mm2 with a lower arm about 930 um              arms before the outline is frozen, or list  column and one in the east (section
      tall, which the 935 to 975 um bank                 the miss with its figure.                   Outline for 62%). Placement and global
      columns do not fit.                                                                            route of run 027.
F4    The west banks sit 0 to 40 um above      Medium    Take each repeater's height from the east   The route stage's global route (run
      their east partners, so 27 read bits               bank of the same slot, so the jog falls in  018). Fixed.
      cross the strip, a channel or a gap                the column gap.
      instead of the east bank.
F5    The clk_mem reset has no planned         Medium    Planned buffer trees for rst_mem_n and      Recovery and removal timing in sign-off,
      distribution, and repair built it as a             scan_en to each region and bank channel,    which passes on the routed layout (run
      chain that failed recovery into banks 6            with a recovery budget.                     019). Fixed.
      and 7 by 1.03 ns once the registers sat
      at their pins.
F6    The region boxes of the specification    Low       The specification gives the boxes that the  Fixed in the block specification.
      overlap and differ from those that the             flow uses.
      flow uses.
F7    clk_cfg within 0.3 ns of a clk_mem       Low       The clk_cfg target window at the bridge is  The clock report on the routed layout
      insertion of 2.75 ns may reach 3.05 ns,            2.45 to 3.00 ns.                            passes (run 019).
      over the 3.0 ns limit.
====  =======================================  ========  ==========================================  ==========================================

Outline for 62%
===============

The bank array was replanned for the 2,840 x 1,893 um outline, with three
facing pairs in the west column, which rises into the upper arm, and one pair
in the east column under the notch. The replan was reviewed once more, by a
reader who had only the requirements and the block specification, and who
worked macro fits, channel tracks, region densities, the read path, the
clock trunks and IR through it. Its faults are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
P1    The column gap below the east pair       Medium    The gap is 128.5 um (415 tracks), and the   Global route of the placement and of the
      carries the inputs of two pairs, up to             east pair's channel also opens east.        route stage, no crowded cell in the gap
      402 nets with their trees, against 387                                                         (run 027).
      tracks of a 120 um gap.
P2    At the stated densities the regions      Medium    The specification gives the density after   Region densities at placement and the
      hold 1.38 mm2, not the 1.43 mm2 of 62%;            the tree and repair (about 74 to 75% in     global route of the routed layout (run
      the upper west and lower east then                 the main regions), and the limit holds      027, and the floorplan check on the
      average 73 to 75%, over the 72% limit.             only while global route shows no crowded    routed layout).
                                                         cell.
P3    116 bus pins at a 3 um pitch from y =    Low       A 2.5 um pitch (958 to 1,245.5 um) and an   The floorplan check of pin edges and
      958 um end at 1,306 um, above the inner            inner corner up to y = 1,250 um. West       reach (run 027) and the abstract's
      corner; a 3 um pitch on the west groups            groups keep the 2 um pitch, now stated.     read-back (run 029).
      would reach the bank column.
P4    The IR sources were written as 81 a      Low       The configuration holds 406 (VDD) and 392   Sign-off ir with the written sources:
      net, against about 400 crossings of the            (VSS) crossings from scripts/power_sources  0.17% (VDD), 0.12% (VSS), run 028.
      assumed chip straps.                               .py, and the text now says so.
P5    The clk_mem trunk is about 3.8 mm to     Low       The specification gives 3.8 mm and a 1.1    The clock report at sign-off's corners on
      the FIFO clock pins, not 3.5, and may              ns trunk line, with 0.15 ns of margin.      the routed layout: clk_mem at most
      take up to 1.1 ns.                                                                             2.496 ns, skew 0.507 ns (run 027).
P6    The read budget used a plain flop's      Low       The budget uses the scan flop's 0.33 ns     Sign-off setup on the routed layout, which
      setup of 0.19 ns; the scan flop needs              and the unshared clock path's derate, and   passes in every mode and corner (run
      0.33 ns, which leaves 0.54 to 0.69 ns.             the bank clocks lead by useful skew.        028).
P7    Two 4 um TopMetal1 straps per 100 um     Low       None at block level. Metal fill and the     Listed as not run in the README and the
      give 8% density, under the layer's 25%             kit's density rules belong to chip          integration notes.
      minimum, and the block has no metal                assembly, which fills the block with the
      fill.                                              chip.
====  =======================================  ========  ==========================================  ==========================================

Clock gating
============

Release 1.2 gates the clocks of the clk_mem register groups that hold most of
the time (Ogallala-PBM Block Specification, section Clock gating). The change
of the clock structure was reviewed by a reader who had only the requirements,
the block specification and the power estimate, and who worked the enable
timing, skew and insertion in each mode, clk_scan, hold at the gates, reset,
shift, the bridge and the estimate through it. Its faults are listed below.

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
K1    A gate added below each tap, with the    High      Each region's gates hang on a gate branch   The clock report at sign-off's RC corners
      ungated sinks padded to it, puts 0.25              beside its tap, so the branch, the gate     on the gated layout, clk_scan in
      ns on every clk_mem sink: clk_scan                 and its local tree replace the tap and the  scan_shift at both corners (run 040).
      insertion reaches 3.08 ns, or its skew             upper tree levels, and no sink waits for
      0.83 ns if the other branches are left.            the gate.
K2    The bridge's registers with a            High      Every enable also holds while the unit's    Lock-step simulation of the gated and the
      synchronous reset, and registers that              synchronized reset is asserted, and each    ungated RTL under every bench run, no
      a flush clears, never see that clear               enable is the condition under which the     difference (run 038), the bench runs
      behind a closed gate.                              ungated register changed, flush included.   test=reset_mem and test=mixed, and the
                                                                                                     removal checks of sign-off (run 041).
K3    Without the hold muxes the cell area     Medium    The outline is derived again for 62% from   The floorplan check and the utilization
      gives about 58% on the 1.1 outline, off            the gated layout's cell area (section       of the routed gated layout (run 040).
      the 62% target.                                    Outline).
K4    Balancing every ungated sink to the      Medium    With the structure of K1 no ungated sink    Sign-off power of the gated layout at the
      gates needs padding that toggles every             is padded for the gates. The padding that   high_rate workload (run 041).
      cycle, up to 11.5 mW that the estimate             remains is measured by sign-off power.
      does not count.
K5    The estimate's groups come from the      Medium    The gates follow the RTL's load             Equivalence of the final netlist to the
      netlist's enable nets, not the RTL, and            conditions, one per group, and the          gated RTL (run 041). Against the RTL of
      no proof ties the gated RTL to the                 specification lists them by unit. The       release 1.1 no proof was obtained, and
      frozen one.                                        gated design is compared with the RTL of    the lock-step simulation stands in (run
                                                         release 1.1.                                038).
K6    The enable budget left out the late      Low       The budget is written with the derated      The clock gating checks of sign-off in
      derate of the launch and the gate's                latencies and the gate's setup.             every mode at the slow and fast corners
      own setup.                                                                                     (run 041).
K7    Counted as sinks, the gates' clock pins  Low       Gate clock pins are left out of the skew    The project's clock report, which takes
      would spread clk_mem by their lead of              spread and held by the gating checks.       register and macro clock pins (run 040).
      about 1 ns.
K8    With test_mode or scan_en as the test    Low       Release 1.3 takes scan_en alone as the      The capture test on the final netlists:
      enable, a capture cycle cannot show a              test enable. The OR that formed it takes    no enable fault detected on release 1.2,
      fault in logic that feeds only an                  scan_en on both inputs, a metal-only        every one detected or listed with its
      enable.                                            change (section Metal-only ECO of release   reason on release 1.3 (run 045).
                                                         1.3).
====  =======================================  ========  ==========================================  ==========================================

Reading of the RTL of release 1.2
=================================

One reading of the RTL of release 1.2 against the specifications, without
simulation, found the two faults below. Each was decided by a directed test
at the block's ports, swept in single-cycle steps, first on the RTL of
release 1.2 (run 044).

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
E1    A block of an enabled VC closed one or   Low       Needs a new cell, so it was an erratum of   Directed test idle_offer: fails at d = +1
      two cycles before the builder takes an             release 1.3. Release 1.4 reads the ready    and +2 on the RTL of releases 1.2 and 1.3
      idle header: the reader decides on                 flags directly and gates the offer with     (run 044), passes at every step on the
      ready_q, a registered copy of vc_ready,            not (frame_idle and any_ready) (section     RTL and netlists of 1.4 (run 050).
      so the idle CADU goes out ahead of the             Frame reader).
      full block.
E2    A beat taken in the last cycle of the    Low       The input register takes a beat only        Directed test drain_window: fails at the
      drain window is judged one cycle later,            while drain_active is low, one pin move     window's last cycle on the RTL of release
      outside the window, and counted in                 in metal (release 1.3).                     1.2, passes on the RTL of release 1.3
      DROPPED_BEATS with beat_dropped set.                                                           (run 044), and the final netlist of 1.3
                                                                                                     is proved equal to that RTL (run 046).
====  =======================================  ========  ==========================================  ==========================================

The drain test also shows that s_axis_tready is still low in the first cycle
of the window, which the Ogallala-PBM Interface Specification allows, since
s_axis_tready rises within 4 clk_mem cycles after rst_mem_n rises.

Reading of the plan of release 1.4
==================================

One reading of the plan of release 1.4 against the specification and the
RTL, without simulation, found no fault in the fix of E1 as the
specification gives it, and the five faults below in the spare-cell plan,
the drill and the tests. E1 itself is closed in release 1.4: the directed
test passes at every step on the RTL and the netlists of 1.4 (run 050).

====  =======================================  ========  ==========================================  ==========================================
Id    Failing case                             Severity  Fix                                         Covered by
====  =======================================  ========  ==========================================  ==========================================
S1    Clusters within 150 um and utilization   High      A staggered grid of 200 um, every row       The spare-cell placement record: 65
      of at most 62.0% left about 11,800 um2             position within 200 um of a cluster, and    clusters, farthest row position 192 um,
      for about 90 clusters of 229 um2.                  the specification's 62% within half a       utilization after the tree within the
                                                         point (section Spare cells).                half point (run 051).
S2    The metal-ECO stage of 1.3 stops on a    High      The stage starts a net at a spare's open    The drill (run 052) and the stage's unit
      spare cell: its output is on no net,               output, cuts a spare input off its tie      tests, 12 of whose 13 new cases fail on
      there is no old pin to join, its                   net with its own Via1, and its compare      the stage of 1.3.
      compare fails every new net, and a                 accepts exactly the nets that the edit
      spare input joined on Metal1 has no                list starts.
      via to cut.
S3    Two ties a cluster would drive up to     Medium    Five tie-low cells and one tie-high cell    Sign-off's electrical group and the
      35 spare inputs against the fanout                 a cluster, at most 8 spare inputs on one.   spare report (at most 8 on one tie, run
      limit of 8, and dont_touch keeps                                                               051).
      repair off them.
S4    The drill judged against its base must   Medium    The drill has its own sign-off              The drill's record, with its failing case
      fail equiv, and against the RTL of 1.4             configuration (frozen against the drill     first (run 052).
      it holds a frame register and 64                   base, equiv and rtl against the
      ready_q flops that the new RTL lacks.              synthesis of the RTL of 1.4); the RTL of
                                                         1.4 keeps the frame register's name, and
                                                         the ready_q flops left feed only scan
                                                         data.
S5    The idle offer test reads hierarchical   Medium    A netlist mode that reads the builder's     The directed test's record: passes on the
      names that the flat netlist lacks.                 state register, the reader's frame_idle     netlists of 1.4, fails at d+1, d+2 on
                                                         register and the VC tables' full counts     those of 1.3 (runs 050, 053).
                                                         by instance name.
====  =======================================  ========  ==========================================  ==========================================

