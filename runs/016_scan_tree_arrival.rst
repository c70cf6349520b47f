===============================================
016: clk_scan Insertion and the Mux Flop Branch
===============================================

.. sectnum::
   :suffix: .

After run 013 the clock report failed on clk_scan in scan_shift, with
3.052 ns of insertion at the slow corner against the limit of 3.0 ns. The
figures below are from the tree stage with placement estimates.

Cause
=====

The west scan tap, which feeds the clk_mem and clk_cfg test muxes, had been
padded by one buf_1 (0.10 ns) only, so the clk_mem taps were not the cause.
The latest group in scan_shift was the branch of the glitch-free muxes' own
flops. Its test muxes take clk_scan at the end of the 3 mm run to the east
edge, behind a buf_4 tap, and the branch is padded to match the carriers in
operation. The carrier tap was then padded by 0.58 ns to reach that group,
and the late half of carrier a went over the limit. The clk_scan arrivals of
run 013 at the main points are listed below.

=================================  ===========
Pin                                Arrival (ns)
=================================  ===========
clk_scan_root/X                    0.253
u_tmux_mem.u_mux/A1 (west tap)     0.512
clk_scan_express_5/X               0.982
clk_scan_mod_tap/X                 1.143
u_tmux_hr.u_mux/X                  1.366
clk_hr_branch/X (after its pads)   2.524
clk_scan_car_tap/X (two pads)      1.736
clk_car_a_root/X                   2.103
=================================  ===========

Carrier a also runs 0.15 ns behind carrier b in operation (median 1.742
against 1.595 ns), because its tree has one buffer level more.

Fix
===

Two changes were made in ``flow/cts.tcl``:

* The test muxes of clk_hr and clk_lr take clk_scan straight from the end of
  the east run, without a tap buffer (0.14 ns earlier).
* Each branch is padded to the earlier carrier's mean instead of the mean of
  both, which keeps it inside the carriers' window in operation.

The west and carrier taps are still padded so that their trees arrive with
the latest group. A larger tap buffer was also tried in a copy of the
database, and it gained 0.03 ns only.

Results
=======

The clock report figures at the slow corner are listed below.

===============================  ================  ==================  ==============
Layout                           clk_scan (ns)     clk_scan skew (ns)  clk_hr skew (ns)
===============================  ================  ==================  ==============
Run 013, tree stage              2.469 to 3.052    0.583               0.314
Fix, tree stage, same placement  2.372 to 2.878    0.506               0.288
Fix, final views of run 019      2.378 to 2.913    0.534               0.354
===============================  ================  ==================  ==============

The report passed in every mode and at both corners in the last two rows.

Unchecked
=========

The final figures come from the kit's single RC corner. Sign-off's slow
corner reads 1.12 times that capacitance, which the report does not apply,
so clk_scan keeps about 0.09 ns to its limit by this reading only.
