===========================================
045: Capture Test of the Clock Gate Enables
===========================================

.. sectnum::
   :suffix: .

Review item K8 says that with test_mode or scan_en as the test enable every
clock gate is open in capture, so no capture cycle can show a fault in logic
that feeds only an enable. ``scripts/capture_sim.py`` tests that on the final
netlists: load the 16 chains, one capture cycle with test_mode high and
scan_en low, unload. It runs fault-free and then once for each fault, the
GATE pin of every clock gate held at 0 and at 1, gate copies included. A
fault is detected when its unload differs from the fault-free one. On the
final netlist of release 1.2 it detects none, which is the reason for release
1.3, and on the ECO's final netlist it detects every fault but those listed
with their reason.

Method
======

The netlist has 328 gates (206 of the RTL, 118 copies of the tree stage and
the four gates of the glitch-free rate muxes), so 656 faults. A generated
copy of the netlist has a select in front of every GATE pin, and each fault
is one simulation of its own, held for the whole run, at four threads, three
at once. The chains hold 12,699 scan flops, 793 or 794 to a chain, so a load
takes 795 shift cycles.

Random loads alone left 20 faults undetected in a first trial, because a
gate with one or two flops needs an enable in the right state and a flop
whose D differs from its Q. The script therefore builds a model of the
netlist from the Liberty functions and draws 64 loads (seed 1) from 4,096
random ones, setting each chosen gate's input cone so that the model
predicts its faults' detection, trying every value of a small cone such as
an address decode. Each fault runs the first pattern that the model says
detects it.

The shifts write the SRAMs with chain data, so that an unload would depend
on the patterns before it. The SRAM outputs are therefore held unknown in
the simulated copy, and a control run replays all 64 patterns in reverse
order and must match the fault-free unloads exactly. That costs 576 to 640
unknown unload bits a pattern. Every run also checks the simulation against
the model: the enables at the capture edge, the flops of open gates against
the model's D, and the flops of closed gates against their load.

Results
=======

The runs on the two final netlists are listed below. The ECO's netlist was
run in build/r13base (the layout of commit 651ff63) with two simulations at
once, at a load of about 20 on 15 cores. The base's netlist was run in a
work folder of its own on the final netlist of run 040, which the base of
1.3 reproduces byte for byte.

=============================  ==================  ==================
Figure                         Release 1.2         Release 1.3
=============================  ==================  ==================
Faults                         656                 656
Patterns                       64                  64
Stuck at 0: detected           0                   324
Stuck at 1: detected           0                   319
Listed with a reason           13                  13
Neither detected nor listed    643                 0
Run time                       1,235 s, 2 at once               2,174 s, 2 at once
=============================  ==================  ==================

On release 1.2 the normal bar fails, and the run with ``--expect-none``
(``make capture-test-bad``) passes only because no fault is detected:

.. code-block:: text

   capture: undetected and not listed: g_stream[0].u_builder.g_entry[1].u_gate_buffer.u_icg_copy2 stuck at 1 (enable 0/1/x 58/6/0)
   capture: bar of a netlist whose gates follow their enables in capture: FAIL, 643 faults are neither detected nor listed
   capture: run time 1235 s
   capture: PASS, no fault detected as expected

Listed faults
=============

Thirteen faults cannot be detected by any capture, and each stands in
tests/capture/listed_faults.txt with its reason, which the script checks on
the netlist:

* Both polarities of the four gates of the glitch-free rate muxes
  (u_clock_mux_a and u_clock_mux_b, gates hr and lr), 8 faults. Each gated
  clock reaches only the functional input of a test clock mux (u_tmux_car_a
  or u_tmux_car_b), which passes clk_scan in test mode.
* Stuck at 1 of the free block masks' gates (u_block_pool, four) and of the
  scheduler's priority gate, 5 faults. The flops' D logic already holds their
  value whenever the enable is low, so the fault changes nothing; this is
  proved with z3 on the netlist's cones with unknown sources left free.

Checks seen to fail
===================

The release 1.2 run is the failing case of the bar. A list with a wrong
reason for a fault (a stuck value not shown, an unknown reason, held-by-logic
on a gate where it does not hold) and a list with one fault left out each
failed, the second with "2 faults are neither detected nor listed".

Weaknesses
==========

* No detection comes through SRAM read data, and the flops that it feeds
  unload unknown. No gate's detection depended on them.
* In chain 0, u_bridge.response_rdata_cfg[17] and
  u_clock_mux_a.u_select_to_hr.stage_later are rising-edge flops followed
  directly by a falling-edge flop, so their captured value is overwritten in
  the unload and never seen. The script leaves them out. Stitching the
  falling-edge flops first would mend it in a new base.
* The simulation is zero-delay. A race of the bench, scan_en rising with the
  first unload edge, gave false detections in development; scan_en now rises
  5 ns earlier.
* The test is not in CI, since it takes about half an hour.
