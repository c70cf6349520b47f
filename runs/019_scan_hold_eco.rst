=====================================
019: Hold in Scan Shift by ECO
=====================================

.. sectnum::
   :suffix: .

Every stage times the flow's constraints, which are those of high_rate. A
rate FIFO's Gray pointer and the first stage of its synchronizer belong to
two clocks in operation, and that crossing has no hold check. In
scan_shift both ends run on clk_scan, so the check is real, and the flow
never saw it. In run 018 the carrier b trees arrived earlier than the
clk_mem sinks of the lower east, and 17 such paths missed by up to
0.057 ns at sign-off's fast corner.

Fix
===

A scripted stage on the routed database (``flow/eco.tcl``, ``make eco``)
now runs between routing and the final views. It reads the scan_shift
constraints, extracts the layout, puts a delay cell (sg13g2_dlygate4sd1_1)
in front of every register input with less than 0.040 ns of hold slack,
takes the wires off the nets of new and moved cells, and routes them again
incrementally. It repeats that up to three times. The margin covers the
fast corner of sign-off, which reads 0.88 of the extracted capacitance and
read these paths up to 0.022 ns shorter than the flow did. Ports are left
out, because their budgets count from the mean clock arrival and sign-off
passes them.

Hold repair by the resizer with a margin of 0.05 ns was tried first. It
added 467 buffers, most of them for output ports that sign-off does not fail.

Results
=======

The stage added 25 delay cells in two rounds, and none of the register
inputs stayed under the margin. The router ended with no violation and the
antenna check with none. Sign-off timing before and after is listed below.

=======================  ================  ================  ===========
Layout                   Setup (ns)        Hold (ns)         Slack items
=======================  ================  ================  ===========
Run 018, before the ECO  +0.569            -0.057            60 of 63
After the ECO            +0.569            +0.041            63 of 63
=======================  ================  ================  ===========

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 392 s
   PASS  slack        63 of 63 items passed, 400 s
   PASS  corners      15 of 15 items passed, 400 s
   figures: period_ns=8 setup_slack_ns=0.56904 hold_slack_ns=0.041025

On the same final layout sign-off's placement, antenna and grid checks
passed (the grid 7 of 7, with the supply connections applied in every
stage). The clock report passed in every mode and at both corners, with
clk_mem skew 0.524 ns, clk_scan insertion 2.913 ns at the slow corner and
clk_cfg within 0.067 ns of clk_mem at the bridge.

Unchecked
=========

The stage repairs scan_shift alone. The functional modes were not repaired
again in it, and their sign-off hold passed. The full sign-off command and
the hand-off views were not run on this layout.
