======================================================
044: Directed Tests of the Idle Offer and Drain Window
======================================================

.. sectnum::
   :suffix: .

A reading of the RTL of release 1.2 against the specifications, with no
simulation, gave two findings (review items E1 and E2). Each was decided by a
directed test at the block's ports, ``tb/directed/idle_offer_tb.sv`` and
``tb/directed/drain_window_tb.sv``, run by ``scripts/directed_sim.py``. Both
faults are confirmed on the RTL of release 1.2. The drain window is mended by
one pin move in metal (release 1.3), and the idle offer stays an erratum.

Benches
=======

Each step of a sweep starts from a full reset at the same phase of every
clock, so every step replays one calibrated run with one boundary moved by a
single clk_mem cycle. The benches drive only the block's ports. They read the
reader to builder handshake, the full-block count that VC_STATUS shows and
the flop behind STATUS.drain_active to state the rule, since neither the
close of a block nor the take of a header is visible at a port, and the idle
bench decodes the CADUs of port 0 to confirm each result there.

* idle_offer sweeps d, the builder's take cycle less the close cycle of a
  block of VC 0 on stream 0, from -3 to +4. A step fails if an idle header is
  taken in a cycle after the close, that is at d of +1 or more, since the
  Ogallala-PBM Interface Specification lets a block closed in cycle c be
  taken from c + 1 on.
* drain_window moves one beat from 3 cycles before to 3 cycles after the
  window's last cycle. A step fails if a beat taken inside the window is
  counted in DROPPED_BEATS or sets IRQ_STATUS.beat_dropped.

Results
=======

The runs on the RTL of release 1.2 (``make directed-tests-base``, the base's
RTL recovered from the ECO patch) and on the RTL of release 1.3
(``make directed-tests``) are listed below. Each test takes 6 to 7 s.

=============  ==================  ==================  ==============================
Test           RTL of 1.2          RTL of 1.3          Fixed copy (scratch)
=============  ==================  ==================  ==============================
idle_offer     fails at d+1, d+2   fails at d+1, d+2   passes (strict fix)
drain_window   fails at last+0     passes              passes (the pin move's RTL)
=============  ==================  ==================  ==============================

The failing lines of the idle offer on release 1.2:

.. code-block:: text

   IDLE TRACE: step d+1: closed in cycle 9001 (queued from 9002), builder free in cycle 9002,
               idle header 14 taken in cycle 9002, data header taken in cycle 9644
   IDLE TRACE: step d+1: port 0 CADU before the data frame: VCID 63 count 0x00000e from 496952.3 ns
   IDLE STEP d+2 FAIL: closed in cycle 9000, builder free in cycle 9002 (d = 2): idle header 14 taken in cycle 9002
   IDLE STEP d+3 PASS: closed in cycle 8999, builder free in cycle 9002 (d = 3): idle header withdrawn

The failing lines of the drain window on release 1.2:

.. code-block:: text

   DRAIN TRACE: step last+0: beat taken at the design edge of 339076.1 ns, cycle 8191 after
                s_axis_tready rose, STATUS.drain_active 1 in that cycle
   DRAIN TRACE: step last+0: window ends after cycle 8191, DROPPED_BEATS 0x00000001,
                IRQ_STATUS 0x0000000a, cfg_irq 1

Diagnosis and fixes
===================

The reader decides in IDLE_OFFER on ready_q, a registered copy of vc_ready,
and frame_valid is itself a register, so the header cannot be withdrawn in
the cycle after the close. Using vc_ready in place of ready_q would be a pure
rewiring of the base (172 pin moves, every ready_q flop's D being exactly
vc_ready), but it mends d+2 only. The strict fix needs a new gate in front of
frame_valid and is written in the block specification, section Metal-only ECO
of release 1.3, for the next base revision. On a scratch copy of the RTL with
that fix both steps pass and the locked bench passes all 12 runs. The test
runs in CI as a known failing case: the runner passes it only if it fails in
exactly d+1 and d+2.

The input register took s_axis_tvalid and s_axis_tready, and the beat was
judged against drain_active one cycle later. In the window's last cycle
tready is high, so that beat was judged after the window had ended. The
register now takes s_axis_tvalid and not drain_active. s_axis_tready is low
only in the first cycle after reset, inside the window, so the two
conditions differ only in the window's last cycle. In the base netlist the
AND in front of beat_valid (u_ingest._1994_) takes the s_axis_tready register
on pin B, and the drain flag's inverted output (net167181) already exists, so
the change is one pin move (run 046). The locked bench passes all 12 runs on
the changed RTL.

Checks seen to fail
===================

Each check of the benches was seen to fail on release 1.2 or on a fault
planted in a scratch copy: a drop not counted, no drain_done, a dip of
tready, an idle count off by one and a frame count from 1. The runner failed
a known failing case that passed, a failure in other steps than those named,
a time-out and a missing simulator command.

Not run
=======

The benches were run in the four-state simulator only, not in Verilator, and
on the RTL, not on a netlist.
