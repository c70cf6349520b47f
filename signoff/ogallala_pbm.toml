# ------------------------------------------------------------------
# ogallala_pbm.toml : sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/ogallala_pbm.limits.toml"
design  = "design.json"

# The folder can be pointed at an earlier stage (-D layout=build/place)
# for the checks that need no routing.
[vars]
layout = "build/final"
synth  = "build/synth"
views  = "build/views"

[files]
synth = "$synth/ogallala_pbm.v"
def   = "$layout/ogallala_pbm.def"
gds   = "$layout/ogallala_pbm.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "high_rate"
sdc  = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc  = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ==================================================================
# Scan
# ==================================================================

# In operation the chains carry no data, and the scan ports are timed
# against clk_mem with the budgets of the other west-edge ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["high_rate", "low_rate"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 3.6]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement, so the RTL leaves scan_in unread and scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to the next, so that shift holds across the trees' skew"

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the bus ignores address bits [1:0] as the Ogallala-PBM Interface Specification states"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n", "rst_cfg_n", "rst_mod_n"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every clock that it clears"

[[crossing]]
scheme = "reset"
from   = ["u_rsync_car_*.stage2"]
reason = "the synchronized carrier reset is read in clk_mem as the carrier's running flag, through a synchronizer of the bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["g_stream[*].u_rate_fifo.write_gray", "g_stream[*].u_rate_fifo.read_gray"]
reason = "rate FIFO pointers in Gray code, so one bit changes for each word written or read"

[[crossing]]
scheme = "synchroniser"
from   = ["g_stream[*].u_rate_fifo.write_flush", "g_stream[*].u_rate_fifo.read_request",
          "g_stream[*].u_rate_fifo.read_ack",    "g_stream[*].u_rate_fifo.read_underrun"]
reason = "level handshake of the rate FIFO reset unit, in which each flag holds until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.rate_select", "u_clock_mux_*.select_high", "u_clock_mux_*.select_low",
          "u_clock_mux_*.enable_hr", "u_clock_mux_*.enable_lr"]
reason = "rate request, clock select and mux enables of a rate switch, each held until the next step of the switch has seen it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux_*.mod_rate", "u_clock_mux_*.word_advance"]
reason = "carrier rate and switch status, read in clk_mem as single register bits"

# ==================================================================
# Goals
# ==================================================================

# The 3:2 box of the L that 62% utilization gives for the gated netlist,
# 2,805 x 1,870 um (Ogallala-PBM Block Specification, section Utilization),
# and the power target of the clock gating at the high_rate workload.
[[goal]]
figure = "die_area_um2"
max    = 5245350

[[goal]]
figure = "power_mw"
max    = 85

# ==================================================================
# Faults of the project's own checks
# ==================================================================

# The abstract keeps every pin of release 1.3, and a pin moved by one
# pitch must fail the compare.
[[fault]]
name    = "moved_pin"
build   = "python3 tests/abstract/bad_copy.py --lef $views/ogallala_pbm.lef --pin s_axis_tready --dy 2.0 --out $views/ogallala_pbm.lef"
command = "make abstract-compare COMPARE_LEF=$views/ogallala_pbm.lef"
says    = "difference: pin s_axis_tready"
needs   = ["$views/ogallala_pbm.lef"]

# A reader that offers its frame register ungated must fail the directed
# test of the idle offer (erratum E1 of release 1.3, in part).
[[fault]]
name    = "ungated_offer"
patch   = "tests/faults/no_offer_gate.patch"
command = "make directed-tests"
says    = "idle_offer: FAIL"

# A choice that takes every stream with a candidate as a winner must fail
# the directed test of the service order.
[[fault]]
name    = "contender_ignored"
patch   = "tests/faults/contender_ignored.patch"
command = "make directed-tests"
says    = "service_order: FAIL in"

# A dropped write-back that offers the owner release of the wrong stream
# must fail the directed test of the dropped write-back.
[[fault]]
name    = "broken_stream_inverted"
patch   = "tests/faults/broken_stream_inverted.patch"
command = "make directed-tests"
says    = "writeback_drop: FAIL in"

# The same two faults must fail the testbench's own checks in its errors
# run: a stream 0 that wins over a contending stream 3 with fewer queued
# blocks fails the service order, and the wrong owner release fails the
# dropped write-back.
[[fault]]
name    = "contender_term_bench"
patch   = "tests/faults/contender_term_0_3.patch"
command = "make bench-runs BENCH_RUNS=errors"
says    = "service order:"

[[fault]]
name    = "broken_stream_bench"
patch   = "tests/faults/broken_stream_inverted.patch"
command = "make bench-runs BENCH_RUNS=errors"
says    = "dropped write-back: VC"

# A descriptor macro address taken from the logic in front of its input
# registers must fail the check of the macro's inputs on the synthesis.
[[fault]]
name    = "macro_address_unregistered"
patch   = "tests/faults/macro_address_unregistered.patch"
command = "make macro-inputs-synth"
says    = "MACRO INPUTS FAIL"

# ==================================================================
# Power
# ==================================================================

# The sources are the crossings of the chip's TopMetal2 straps with the
# block's TopMetal1 straps of the same net. The chip straps follow the
# assumption in the Ogallala-PBM Integration Notes, section Supply, which
# puts them 10 um wide at 100 um per net, with VDD on y = 100k + 25 um and
# VSS on y = 100k + 75 um and none over the notch. The block straps lie at
# x = 85.08 + 100i um (VDD) and x = 35.08 + 100i um (VSS). The lists below
# are written from the outline and grid of flow/settings.tcl by
#   python3 scripts/power_sources.py signoff/ogallala_pbm.toml
# which must be run again whenever the outline or the grid's strap offset or
# pitch changes (--check only tells whether the lists are up to date).
# generated by scripts/power_sources.py: begin
[power]
sources.VDD = [
    ["TopMetal1",    85.08,    25.0], ["TopMetal1",   185.08,    25.0], ["TopMetal1",   285.08,    25.0], ["TopMetal1",   385.08,    25.0], ["TopMetal1",   485.08,    25.0],
    ["TopMetal1",   585.08,    25.0], ["TopMetal1",   685.08,    25.0], ["TopMetal1",   785.08,    25.0], ["TopMetal1",   885.08,    25.0], ["TopMetal1",   985.08,    25.0],
    ["TopMetal1",  1085.08,    25.0], ["TopMetal1",  1185.08,    25.0], ["TopMetal1",  1285.08,    25.0], ["TopMetal1",  1385.08,    25.0], ["TopMetal1",  1485.08,    25.0],
    ["TopMetal1",  1585.08,    25.0], ["TopMetal1",  1685.08,    25.0], ["TopMetal1",  1785.08,    25.0], ["TopMetal1",  1885.08,    25.0], ["TopMetal1",  1985.08,    25.0],
    ["TopMetal1",  2085.08,    25.0], ["TopMetal1",  2185.08,    25.0], ["TopMetal1",  2285.08,    25.0], ["TopMetal1",  2385.08,    25.0], ["TopMetal1",  2485.08,    25.0],
    ["TopMetal1",  2585.08,    25.0], ["TopMetal1",  2685.08,    25.0], ["TopMetal1",  2785.08,    25.0], ["TopMetal1",    85.08,   125.0], ["TopMetal1",   185.08,   125.0],
    ["TopMetal1",   285.08,   125.0], ["TopMetal1",   385.08,   125.0], ["TopMetal1",   485.08,   125.0], ["TopMetal1",   585.08,   125.0], ["TopMetal1",   685.08,   125.0],
    ["TopMetal1",   785.08,   125.0], ["TopMetal1",   885.08,   125.0], ["TopMetal1",   985.08,   125.0], ["TopMetal1",  1085.08,   125.0], ["TopMetal1",  1185.08,   125.0],
    ["TopMetal1",  1285.08,   125.0], ["TopMetal1",  1385.08,   125.0], ["TopMetal1",  1485.08,   125.0], ["TopMetal1",  1585.08,   125.0], ["TopMetal1",  1685.08,   125.0],
    ["TopMetal1",  1785.08,   125.0], ["TopMetal1",  1885.08,   125.0], ["TopMetal1",  1985.08,   125.0], ["TopMetal1",  2085.08,   125.0], ["TopMetal1",  2185.08,   125.0],
    ["TopMetal1",  2285.08,   125.0], ["TopMetal1",  2385.08,   125.0], ["TopMetal1",  2485.08,   125.0], ["TopMetal1",  2585.08,   125.0], ["TopMetal1",  2685.08,   125.0],
    ["TopMetal1",  2785.08,   125.0], ["TopMetal1",    85.08,   225.0], ["TopMetal1",   185.08,   225.0], ["TopMetal1",   285.08,   225.0], ["TopMetal1",   385.08,   225.0],
    ["TopMetal1",   485.08,   225.0], ["TopMetal1",   585.08,   225.0], ["TopMetal1",   685.08,   225.0], ["TopMetal1",   785.08,   225.0], ["TopMetal1",   885.08,   225.0],
    ["TopMetal1",   985.08,   225.0], ["TopMetal1",  1085.08,   225.0], ["TopMetal1",  1185.08,   225.0], ["TopMetal1",  1285.08,   225.0], ["TopMetal1",  1385.08,   225.0],
    ["TopMetal1",  1485.08,   225.0], ["TopMetal1",  1585.08,   225.0], ["TopMetal1",  1685.08,   225.0], ["TopMetal1",  1785.08,   225.0], ["TopMetal1",  1885.08,   225.0],
    ["TopMetal1",  1985.08,   225.0], ["TopMetal1",  2085.08,   225.0], ["TopMetal1",  2185.08,   225.0], ["TopMetal1",  2285.08,   225.0], ["TopMetal1",  2385.08,   225.0],
    ["TopMetal1",  2485.08,   225.0], ["TopMetal1",  2585.08,   225.0], ["TopMetal1",  2685.08,   225.0], ["TopMetal1",  2785.08,   225.0], ["TopMetal1",    85.08,   325.0],
    ["TopMetal1",   185.08,   325.0], ["TopMetal1",   285.08,   325.0], ["TopMetal1",   385.08,   325.0], ["TopMetal1",   485.08,   325.0], ["TopMetal1",   585.08,   325.0],
    ["TopMetal1",   685.08,   325.0], ["TopMetal1",   785.08,   325.0], ["TopMetal1",   885.08,   325.0], ["TopMetal1",   985.08,   325.0], ["TopMetal1",  1085.08,   325.0],
    ["TopMetal1",  1185.08,   325.0], ["TopMetal1",  1285.08,   325.0], ["TopMetal1",  1385.08,   325.0], ["TopMetal1",  1485.08,   325.0], ["TopMetal1",  1585.08,   325.0],
    ["TopMetal1",  1685.08,   325.0], ["TopMetal1",  1785.08,   325.0], ["TopMetal1",  1885.08,   325.0], ["TopMetal1",  1985.08,   325.0], ["TopMetal1",  2085.08,   325.0],
    ["TopMetal1",  2185.08,   325.0], ["TopMetal1",  2285.08,   325.0], ["TopMetal1",  2385.08,   325.0], ["TopMetal1",  2485.08,   325.0], ["TopMetal1",  2585.08,   325.0],
    ["TopMetal1",  2685.08,   325.0], ["TopMetal1",  2785.08,   325.0], ["TopMetal1",    85.08,   425.0], ["TopMetal1",   185.08,   425.0], ["TopMetal1",   285.08,   425.0],
    ["TopMetal1",   385.08,   425.0], ["TopMetal1",   485.08,   425.0], ["TopMetal1",   585.08,   425.0], ["TopMetal1",   685.08,   425.0], ["TopMetal1",   785.08,   425.0],
    ["TopMetal1",   885.08,   425.0], ["TopMetal1",   985.08,   425.0], ["TopMetal1",  1085.08,   425.0], ["TopMetal1",  1185.08,   425.0], ["TopMetal1",  1285.08,   425.0],
    ["TopMetal1",  1385.08,   425.0], ["TopMetal1",  1485.08,   425.0], ["TopMetal1",  1585.08,   425.0], ["TopMetal1",  1685.08,   425.0], ["TopMetal1",  1785.08,   425.0],
    ["TopMetal1",  1885.08,   425.0], ["TopMetal1",  1985.08,   425.0], ["TopMetal1",  2085.08,   425.0], ["TopMetal1",  2185.08,   425.0], ["TopMetal1",  2285.08,   425.0],
    ["TopMetal1",  2385.08,   425.0], ["TopMetal1",  2485.08,   425.0], ["TopMetal1",  2585.08,   425.0], ["TopMetal1",  2685.08,   425.0], ["TopMetal1",  2785.08,   425.0],
    ["TopMetal1",    85.08,   525.0], ["TopMetal1",   185.08,   525.0], ["TopMetal1",   285.08,   525.0], ["TopMetal1",   385.08,   525.0], ["TopMetal1",   485.08,   525.0],
    ["TopMetal1",   585.08,   525.0], ["TopMetal1",   685.08,   525.0], ["TopMetal1",   785.08,   525.0], ["TopMetal1",   885.08,   525.0], ["TopMetal1",   985.08,   525.0],
    ["TopMetal1",  1085.08,   525.0], ["TopMetal1",  1185.08,   525.0], ["TopMetal1",  1285.08,   525.0], ["TopMetal1",  1385.08,   525.0], ["TopMetal1",  1485.08,   525.0],
    ["TopMetal1",  1585.08,   525.0], ["TopMetal1",  1685.08,   525.0], ["TopMetal1",  1785.08,   525.0], ["TopMetal1",  1885.08,   525.0], ["TopMetal1",  1985.08,   525.0],
    ["TopMetal1",  2085.08,   525.0], ["TopMetal1",  2185.08,   525.0], ["TopMetal1",  2285.08,   525.0], ["TopMetal1",  2385.08,   525.0], ["TopMetal1",  2485.08,   525.0],
    ["TopMetal1",  2585.08,   525.0], ["TopMetal1",  2685.08,   525.0], ["TopMetal1",  2785.08,   525.0], ["TopMetal1",    85.08,   625.0], ["TopMetal1",   185.08,   625.0],
    ["TopMetal1",   285.08,   625.0], ["TopMetal1",   385.08,   625.0], ["TopMetal1",   485.08,   625.0], ["TopMetal1",   585.08,   625.0], ["TopMetal1",   685.08,   625.0],
    ["TopMetal1",   785.08,   625.0], ["TopMetal1",   885.08,   625.0], ["TopMetal1",   985.08,   625.0], ["TopMetal1",  1085.08,   625.0], ["TopMetal1",  1185.08,   625.0],
    ["TopMetal1",  1285.08,   625.0], ["TopMetal1",  1385.08,   625.0], ["TopMetal1",  1485.08,   625.0], ["TopMetal1",  1585.08,   625.0], ["TopMetal1",  1685.08,   625.0],
    ["TopMetal1",  1785.08,   625.0], ["TopMetal1",  1885.08,   625.0], ["TopMetal1",  1985.08,   625.0], ["TopMetal1",  2085.08,   625.0], ["TopMetal1",  2185.08,   625.0],
    ["TopMetal1",  2285.08,   625.0], ["TopMetal1",  2385.08,   625.0], ["TopMetal1",  2485.08,   625.0], ["TopMetal1",  2585.08,   625.0], ["TopMetal1",  2685.08,   625.0],
    ["TopMetal1",  2785.08,   625.0], ["TopMetal1",    85.08,   725.0], ["TopMetal1",   185.08,   725.0], ["TopMetal1",   285.08,   725.0], ["TopMetal1",   385.08,   725.0],
    ["TopMetal1",   485.08,   725.0], ["TopMetal1",   585.08,   725.0], ["TopMetal1",   685.08,   725.0], ["TopMetal1",   785.08,   725.0], ["TopMetal1",   885.08,   725.0],
    ["TopMetal1",   985.08,   725.0], ["TopMetal1",  1085.08,   725.0], ["TopMetal1",  1185.08,   725.0], ["TopMetal1",  1285.08,   725.0], ["TopMetal1",  1385.08,   725.0],
    ["TopMetal1",  1485.08,   725.0], ["TopMetal1",  1585.08,   725.0], ["TopMetal1",  1685.08,   725.0], ["TopMetal1",  1785.08,   725.0], ["TopMetal1",  1885.08,   725.0],
    ["TopMetal1",  1985.08,   725.0], ["TopMetal1",  2085.08,   725.0], ["TopMetal1",  2185.08,   725.0], ["TopMetal1",  2285.08,   725.0], ["TopMetal1",  2385.08,   725.0],
    ["TopMetal1",  2485.08,   725.0], ["TopMetal1",  2585.08,   725.0], ["TopMetal1",  2685.08,   725.0], ["TopMetal1",  2785.08,   725.0], ["TopMetal1",    85.08,   825.0],
    ["TopMetal1",   185.08,   825.0], ["TopMetal1",   285.08,   825.0], ["TopMetal1",   385.08,   825.0], ["TopMetal1",   485.08,   825.0], ["TopMetal1",   585.08,   825.0],
    ["TopMetal1",   685.08,   825.0], ["TopMetal1",   785.08,   825.0], ["TopMetal1",   885.08,   825.0], ["TopMetal1",   985.08,   825.0], ["TopMetal1",  1085.08,   825.0],
    ["TopMetal1",  1185.08,   825.0], ["TopMetal1",  1285.08,   825.0], ["TopMetal1",  1385.08,   825.0], ["TopMetal1",  1485.08,   825.0], ["TopMetal1",  1585.08,   825.0],
    ["TopMetal1",  1685.08,   825.0], ["TopMetal1",  1785.08,   825.0], ["TopMetal1",  1885.08,   825.0], ["TopMetal1",  1985.08,   825.0], ["TopMetal1",  2085.08,   825.0],
    ["TopMetal1",  2185.08,   825.0], ["TopMetal1",  2285.08,   825.0], ["TopMetal1",  2385.08,   825.0], ["TopMetal1",  2485.08,   825.0], ["TopMetal1",  2585.08,   825.0],
    ["TopMetal1",  2685.08,   825.0], ["TopMetal1",  2785.08,   825.0], ["TopMetal1",    85.08,   925.0], ["TopMetal1",   185.08,   925.0], ["TopMetal1",   285.08,   925.0],
    ["TopMetal1",   385.08,   925.0], ["TopMetal1",   485.08,   925.0], ["TopMetal1",   585.08,   925.0], ["TopMetal1",   685.08,   925.0], ["TopMetal1",   785.08,   925.0],
    ["TopMetal1",   885.08,   925.0], ["TopMetal1",   985.08,   925.0], ["TopMetal1",  1085.08,   925.0], ["TopMetal1",  1185.08,   925.0], ["TopMetal1",  1285.08,   925.0],
    ["TopMetal1",  1385.08,   925.0], ["TopMetal1",  1485.08,   925.0], ["TopMetal1",  1585.08,   925.0], ["TopMetal1",  1685.08,   925.0], ["TopMetal1",  1785.08,   925.0],
    ["TopMetal1",  1885.08,   925.0], ["TopMetal1",  1985.08,   925.0], ["TopMetal1",  2085.08,   925.0], ["TopMetal1",  2185.08,   925.0], ["TopMetal1",  2285.08,   925.0],
    ["TopMetal1",  2385.08,   925.0], ["TopMetal1",  2485.08,   925.0], ["TopMetal1",  2585.08,   925.0], ["TopMetal1",  2685.08,   925.0], ["TopMetal1",  2785.08,   925.0],
    ["TopMetal1",    85.08,  1025.0], ["TopMetal1",   185.08,  1025.0], ["TopMetal1",   285.08,  1025.0], ["TopMetal1",   385.08,  1025.0], ["TopMetal1",   485.08,  1025.0],
    ["TopMetal1",   585.08,  1025.0], ["TopMetal1",   685.08,  1025.0], ["TopMetal1",   785.08,  1025.0], ["TopMetal1",   885.08,  1025.0], ["TopMetal1",   985.08,  1025.0],
    ["TopMetal1",  1085.08,  1025.0], ["TopMetal1",  1185.08,  1025.0], ["TopMetal1",  1285.08,  1025.0], ["TopMetal1",  1385.08,  1025.0], ["TopMetal1",    85.08,  1125.0],
    ["TopMetal1",   185.08,  1125.0], ["TopMetal1",   285.08,  1125.0], ["TopMetal1",   385.08,  1125.0], ["TopMetal1",   485.08,  1125.0], ["TopMetal1",   585.08,  1125.0],
    ["TopMetal1",   685.08,  1125.0], ["TopMetal1",   785.08,  1125.0], ["TopMetal1",   885.08,  1125.0], ["TopMetal1",   985.08,  1125.0], ["TopMetal1",  1085.08,  1125.0],
    ["TopMetal1",  1185.08,  1125.0], ["TopMetal1",  1285.08,  1125.0], ["TopMetal1",  1385.08,  1125.0], ["TopMetal1",    85.08,  1225.0], ["TopMetal1",   185.08,  1225.0],
    ["TopMetal1",   285.08,  1225.0], ["TopMetal1",   385.08,  1225.0], ["TopMetal1",   485.08,  1225.0], ["TopMetal1",   585.08,  1225.0], ["TopMetal1",   685.08,  1225.0],
    ["TopMetal1",   785.08,  1225.0], ["TopMetal1",   885.08,  1225.0], ["TopMetal1",   985.08,  1225.0], ["TopMetal1",  1085.08,  1225.0], ["TopMetal1",  1185.08,  1225.0],
    ["TopMetal1",  1285.08,  1225.0], ["TopMetal1",  1385.08,  1225.0], ["TopMetal1",    85.08,  1325.0], ["TopMetal1",   185.08,  1325.0], ["TopMetal1",   285.08,  1325.0],
    ["TopMetal1",   385.08,  1325.0], ["TopMetal1",   485.08,  1325.0], ["TopMetal1",   585.08,  1325.0], ["TopMetal1",   685.08,  1325.0], ["TopMetal1",   785.08,  1325.0],
    ["TopMetal1",   885.08,  1325.0], ["TopMetal1",   985.08,  1325.0], ["TopMetal1",  1085.08,  1325.0], ["TopMetal1",  1185.08,  1325.0], ["TopMetal1",  1285.08,  1325.0],
    ["TopMetal1",  1385.08,  1325.0], ["TopMetal1",    85.08,  1425.0], ["TopMetal1",   185.08,  1425.0], ["TopMetal1",   285.08,  1425.0], ["TopMetal1",   385.08,  1425.0],
    ["TopMetal1",   485.08,  1425.0], ["TopMetal1",   585.08,  1425.0], ["TopMetal1",   685.08,  1425.0], ["TopMetal1",   785.08,  1425.0], ["TopMetal1",   885.08,  1425.0],
    ["TopMetal1",   985.08,  1425.0], ["TopMetal1",  1085.08,  1425.0], ["TopMetal1",  1185.08,  1425.0], ["TopMetal1",  1285.08,  1425.0], ["TopMetal1",  1385.08,  1425.0],
    ["TopMetal1",    85.08,  1525.0], ["TopMetal1",   185.08,  1525.0], ["TopMetal1",   285.08,  1525.0], ["TopMetal1",   385.08,  1525.0], ["TopMetal1",   485.08,  1525.0],
    ["TopMetal1",   585.08,  1525.0], ["TopMetal1",   685.08,  1525.0], ["TopMetal1",   785.08,  1525.0], ["TopMetal1",   885.08,  1525.0], ["TopMetal1",   985.08,  1525.0],
    ["TopMetal1",  1085.08,  1525.0], ["TopMetal1",  1185.08,  1525.0], ["TopMetal1",  1285.08,  1525.0], ["TopMetal1",  1385.08,  1525.0], ["TopMetal1",    85.08,  1625.0],
    ["TopMetal1",   185.08,  1625.0], ["TopMetal1",   285.08,  1625.0], ["TopMetal1",   385.08,  1625.0], ["TopMetal1",   485.08,  1625.0], ["TopMetal1",   585.08,  1625.0],
    ["TopMetal1",   685.08,  1625.0], ["TopMetal1",   785.08,  1625.0], ["TopMetal1",   885.08,  1625.0], ["TopMetal1",   985.08,  1625.0], ["TopMetal1",  1085.08,  1625.0],
    ["TopMetal1",  1185.08,  1625.0], ["TopMetal1",  1285.08,  1625.0], ["TopMetal1",  1385.08,  1625.0], ["TopMetal1",    85.08,  1725.0], ["TopMetal1",   185.08,  1725.0],
    ["TopMetal1",   285.08,  1725.0], ["TopMetal1",   385.08,  1725.0], ["TopMetal1",   485.08,  1725.0], ["TopMetal1",   585.08,  1725.0], ["TopMetal1",   685.08,  1725.0],
    ["TopMetal1",   785.08,  1725.0], ["TopMetal1",   885.08,  1725.0], ["TopMetal1",   985.08,  1725.0], ["TopMetal1",  1085.08,  1725.0], ["TopMetal1",  1185.08,  1725.0],
    ["TopMetal1",  1285.08,  1725.0], ["TopMetal1",  1385.08,  1725.0], ["TopMetal1",    85.08,  1825.0], ["TopMetal1",   185.08,  1825.0], ["TopMetal1",   285.08,  1825.0],
    ["TopMetal1",   385.08,  1825.0], ["TopMetal1",   485.08,  1825.0], ["TopMetal1",   585.08,  1825.0], ["TopMetal1",   685.08,  1825.0], ["TopMetal1",   785.08,  1825.0],
    ["TopMetal1",   885.08,  1825.0], ["TopMetal1",   985.08,  1825.0], ["TopMetal1",  1085.08,  1825.0], ["TopMetal1",  1185.08,  1825.0], ["TopMetal1",  1285.08,  1825.0],
    ["TopMetal1",  1385.08,  1825.0],
]
sources.VSS = [
    ["TopMetal1",    35.08,    75.0], ["TopMetal1",   135.08,    75.0], ["TopMetal1",   235.08,    75.0], ["TopMetal1",   335.08,    75.0], ["TopMetal1",   435.08,    75.0],
    ["TopMetal1",   535.08,    75.0], ["TopMetal1",   635.08,    75.0], ["TopMetal1",   735.08,    75.0], ["TopMetal1",   835.08,    75.0], ["TopMetal1",   935.08,    75.0],
    ["TopMetal1",  1035.08,    75.0], ["TopMetal1",  1135.08,    75.0], ["TopMetal1",  1235.08,    75.0], ["TopMetal1",  1335.08,    75.0], ["TopMetal1",  1435.08,    75.0],
    ["TopMetal1",  1535.08,    75.0], ["TopMetal1",  1635.08,    75.0], ["TopMetal1",  1735.08,    75.0], ["TopMetal1",  1835.08,    75.0], ["TopMetal1",  1935.08,    75.0],
    ["TopMetal1",  2035.08,    75.0], ["TopMetal1",  2135.08,    75.0], ["TopMetal1",  2235.08,    75.0], ["TopMetal1",  2335.08,    75.0], ["TopMetal1",  2435.08,    75.0],
    ["TopMetal1",  2535.08,    75.0], ["TopMetal1",  2635.08,    75.0], ["TopMetal1",  2735.08,    75.0], ["TopMetal1",    35.08,   175.0], ["TopMetal1",   135.08,   175.0],
    ["TopMetal1",   235.08,   175.0], ["TopMetal1",   335.08,   175.0], ["TopMetal1",   435.08,   175.0], ["TopMetal1",   535.08,   175.0], ["TopMetal1",   635.08,   175.0],
    ["TopMetal1",   735.08,   175.0], ["TopMetal1",   835.08,   175.0], ["TopMetal1",   935.08,   175.0], ["TopMetal1",  1035.08,   175.0], ["TopMetal1",  1135.08,   175.0],
    ["TopMetal1",  1235.08,   175.0], ["TopMetal1",  1335.08,   175.0], ["TopMetal1",  1435.08,   175.0], ["TopMetal1",  1535.08,   175.0], ["TopMetal1",  1635.08,   175.0],
    ["TopMetal1",  1735.08,   175.0], ["TopMetal1",  1835.08,   175.0], ["TopMetal1",  1935.08,   175.0], ["TopMetal1",  2035.08,   175.0], ["TopMetal1",  2135.08,   175.0],
    ["TopMetal1",  2235.08,   175.0], ["TopMetal1",  2335.08,   175.0], ["TopMetal1",  2435.08,   175.0], ["TopMetal1",  2535.08,   175.0], ["TopMetal1",  2635.08,   175.0],
    ["TopMetal1",  2735.08,   175.0], ["TopMetal1",    35.08,   275.0], ["TopMetal1",   135.08,   275.0], ["TopMetal1",   235.08,   275.0], ["TopMetal1",   335.08,   275.0],
    ["TopMetal1",   435.08,   275.0], ["TopMetal1",   535.08,   275.0], ["TopMetal1",   635.08,   275.0], ["TopMetal1",   735.08,   275.0], ["TopMetal1",   835.08,   275.0],
    ["TopMetal1",   935.08,   275.0], ["TopMetal1",  1035.08,   275.0], ["TopMetal1",  1135.08,   275.0], ["TopMetal1",  1235.08,   275.0], ["TopMetal1",  1335.08,   275.0],
    ["TopMetal1",  1435.08,   275.0], ["TopMetal1",  1535.08,   275.0], ["TopMetal1",  1635.08,   275.0], ["TopMetal1",  1735.08,   275.0], ["TopMetal1",  1835.08,   275.0],
    ["TopMetal1",  1935.08,   275.0], ["TopMetal1",  2035.08,   275.0], ["TopMetal1",  2135.08,   275.0], ["TopMetal1",  2235.08,   275.0], ["TopMetal1",  2335.08,   275.0],
    ["TopMetal1",  2435.08,   275.0], ["TopMetal1",  2535.08,   275.0], ["TopMetal1",  2635.08,   275.0], ["TopMetal1",  2735.08,   275.0], ["TopMetal1",    35.08,   375.0],
    ["TopMetal1",   135.08,   375.0], ["TopMetal1",   235.08,   375.0], ["TopMetal1",   335.08,   375.0], ["TopMetal1",   435.08,   375.0], ["TopMetal1",   535.08,   375.0],
    ["TopMetal1",   635.08,   375.0], ["TopMetal1",   735.08,   375.0], ["TopMetal1",   835.08,   375.0], ["TopMetal1",   935.08,   375.0], ["TopMetal1",  1035.08,   375.0],
    ["TopMetal1",  1135.08,   375.0], ["TopMetal1",  1235.08,   375.0], ["TopMetal1",  1335.08,   375.0], ["TopMetal1",  1435.08,   375.0], ["TopMetal1",  1535.08,   375.0],
    ["TopMetal1",  1635.08,   375.0], ["TopMetal1",  1735.08,   375.0], ["TopMetal1",  1835.08,   375.0], ["TopMetal1",  1935.08,   375.0], ["TopMetal1",  2035.08,   375.0],
    ["TopMetal1",  2135.08,   375.0], ["TopMetal1",  2235.08,   375.0], ["TopMetal1",  2335.08,   375.0], ["TopMetal1",  2435.08,   375.0], ["TopMetal1",  2535.08,   375.0],
    ["TopMetal1",  2635.08,   375.0], ["TopMetal1",  2735.08,   375.0], ["TopMetal1",    35.08,   475.0], ["TopMetal1",   135.08,   475.0], ["TopMetal1",   235.08,   475.0],
    ["TopMetal1",   335.08,   475.0], ["TopMetal1",   435.08,   475.0], ["TopMetal1",   535.08,   475.0], ["TopMetal1",   635.08,   475.0], ["TopMetal1",   735.08,   475.0],
    ["TopMetal1",   835.08,   475.0], ["TopMetal1",   935.08,   475.0], ["TopMetal1",  1035.08,   475.0], ["TopMetal1",  1135.08,   475.0], ["TopMetal1",  1235.08,   475.0],
    ["TopMetal1",  1335.08,   475.0], ["TopMetal1",  1435.08,   475.0], ["TopMetal1",  1535.08,   475.0], ["TopMetal1",  1635.08,   475.0], ["TopMetal1",  1735.08,   475.0],
    ["TopMetal1",  1835.08,   475.0], ["TopMetal1",  1935.08,   475.0], ["TopMetal1",  2035.08,   475.0], ["TopMetal1",  2135.08,   475.0], ["TopMetal1",  2235.08,   475.0],
    ["TopMetal1",  2335.08,   475.0], ["TopMetal1",  2435.08,   475.0], ["TopMetal1",  2535.08,   475.0], ["TopMetal1",  2635.08,   475.0], ["TopMetal1",  2735.08,   475.0],
    ["TopMetal1",    35.08,   575.0], ["TopMetal1",   135.08,   575.0], ["TopMetal1",   235.08,   575.0], ["TopMetal1",   335.08,   575.0], ["TopMetal1",   435.08,   575.0],
    ["TopMetal1",   535.08,   575.0], ["TopMetal1",   635.08,   575.0], ["TopMetal1",   735.08,   575.0], ["TopMetal1",   835.08,   575.0], ["TopMetal1",   935.08,   575.0],
    ["TopMetal1",  1035.08,   575.0], ["TopMetal1",  1135.08,   575.0], ["TopMetal1",  1235.08,   575.0], ["TopMetal1",  1335.08,   575.0], ["TopMetal1",  1435.08,   575.0],
    ["TopMetal1",  1535.08,   575.0], ["TopMetal1",  1635.08,   575.0], ["TopMetal1",  1735.08,   575.0], ["TopMetal1",  1835.08,   575.0], ["TopMetal1",  1935.08,   575.0],
    ["TopMetal1",  2035.08,   575.0], ["TopMetal1",  2135.08,   575.0], ["TopMetal1",  2235.08,   575.0], ["TopMetal1",  2335.08,   575.0], ["TopMetal1",  2435.08,   575.0],
    ["TopMetal1",  2535.08,   575.0], ["TopMetal1",  2635.08,   575.0], ["TopMetal1",  2735.08,   575.0], ["TopMetal1",    35.08,   675.0], ["TopMetal1",   135.08,   675.0],
    ["TopMetal1",   235.08,   675.0], ["TopMetal1",   335.08,   675.0], ["TopMetal1",   435.08,   675.0], ["TopMetal1",   535.08,   675.0], ["TopMetal1",   635.08,   675.0],
    ["TopMetal1",   735.08,   675.0], ["TopMetal1",   835.08,   675.0], ["TopMetal1",   935.08,   675.0], ["TopMetal1",  1035.08,   675.0], ["TopMetal1",  1135.08,   675.0],
    ["TopMetal1",  1235.08,   675.0], ["TopMetal1",  1335.08,   675.0], ["TopMetal1",  1435.08,   675.0], ["TopMetal1",  1535.08,   675.0], ["TopMetal1",  1635.08,   675.0],
    ["TopMetal1",  1735.08,   675.0], ["TopMetal1",  1835.08,   675.0], ["TopMetal1",  1935.08,   675.0], ["TopMetal1",  2035.08,   675.0], ["TopMetal1",  2135.08,   675.0],
    ["TopMetal1",  2235.08,   675.0], ["TopMetal1",  2335.08,   675.0], ["TopMetal1",  2435.08,   675.0], ["TopMetal1",  2535.08,   675.0], ["TopMetal1",  2635.08,   675.0],
    ["TopMetal1",  2735.08,   675.0], ["TopMetal1",    35.08,   775.0], ["TopMetal1",   135.08,   775.0], ["TopMetal1",   235.08,   775.0], ["TopMetal1",   335.08,   775.0],
    ["TopMetal1",   435.08,   775.0], ["TopMetal1",   535.08,   775.0], ["TopMetal1",   635.08,   775.0], ["TopMetal1",   735.08,   775.0], ["TopMetal1",   835.08,   775.0],
    ["TopMetal1",   935.08,   775.0], ["TopMetal1",  1035.08,   775.0], ["TopMetal1",  1135.08,   775.0], ["TopMetal1",  1235.08,   775.0], ["TopMetal1",  1335.08,   775.0],
    ["TopMetal1",  1435.08,   775.0], ["TopMetal1",  1535.08,   775.0], ["TopMetal1",  1635.08,   775.0], ["TopMetal1",  1735.08,   775.0], ["TopMetal1",  1835.08,   775.0],
    ["TopMetal1",  1935.08,   775.0], ["TopMetal1",  2035.08,   775.0], ["TopMetal1",  2135.08,   775.0], ["TopMetal1",  2235.08,   775.0], ["TopMetal1",  2335.08,   775.0],
    ["TopMetal1",  2435.08,   775.0], ["TopMetal1",  2535.08,   775.0], ["TopMetal1",  2635.08,   775.0], ["TopMetal1",  2735.08,   775.0], ["TopMetal1",    35.08,   875.0],
    ["TopMetal1",   135.08,   875.0], ["TopMetal1",   235.08,   875.0], ["TopMetal1",   335.08,   875.0], ["TopMetal1",   435.08,   875.0], ["TopMetal1",   535.08,   875.0],
    ["TopMetal1",   635.08,   875.0], ["TopMetal1",   735.08,   875.0], ["TopMetal1",   835.08,   875.0], ["TopMetal1",   935.08,   875.0], ["TopMetal1",  1035.08,   875.0],
    ["TopMetal1",  1135.08,   875.0], ["TopMetal1",  1235.08,   875.0], ["TopMetal1",  1335.08,   875.0], ["TopMetal1",  1435.08,   875.0], ["TopMetal1",  1535.08,   875.0],
    ["TopMetal1",  1635.08,   875.0], ["TopMetal1",  1735.08,   875.0], ["TopMetal1",  1835.08,   875.0], ["TopMetal1",  1935.08,   875.0], ["TopMetal1",  2035.08,   875.0],
    ["TopMetal1",  2135.08,   875.0], ["TopMetal1",  2235.08,   875.0], ["TopMetal1",  2335.08,   875.0], ["TopMetal1",  2435.08,   875.0], ["TopMetal1",  2535.08,   875.0],
    ["TopMetal1",  2635.08,   875.0], ["TopMetal1",  2735.08,   875.0], ["TopMetal1",    35.08,   975.0], ["TopMetal1",   135.08,   975.0], ["TopMetal1",   235.08,   975.0],
    ["TopMetal1",   335.08,   975.0], ["TopMetal1",   435.08,   975.0], ["TopMetal1",   535.08,   975.0], ["TopMetal1",   635.08,   975.0], ["TopMetal1",   735.08,   975.0],
    ["TopMetal1",   835.08,   975.0], ["TopMetal1",   935.08,   975.0], ["TopMetal1",  1035.08,   975.0], ["TopMetal1",  1135.08,   975.0], ["TopMetal1",  1235.08,   975.0],
    ["TopMetal1",  1335.08,   975.0], ["TopMetal1",    35.08,  1075.0], ["TopMetal1",   135.08,  1075.0], ["TopMetal1",   235.08,  1075.0], ["TopMetal1",   335.08,  1075.0],
    ["TopMetal1",   435.08,  1075.0], ["TopMetal1",   535.08,  1075.0], ["TopMetal1",   635.08,  1075.0], ["TopMetal1",   735.08,  1075.0], ["TopMetal1",   835.08,  1075.0],
    ["TopMetal1",   935.08,  1075.0], ["TopMetal1",  1035.08,  1075.0], ["TopMetal1",  1135.08,  1075.0], ["TopMetal1",  1235.08,  1075.0], ["TopMetal1",  1335.08,  1075.0],
    ["TopMetal1",    35.08,  1175.0], ["TopMetal1",   135.08,  1175.0], ["TopMetal1",   235.08,  1175.0], ["TopMetal1",   335.08,  1175.0], ["TopMetal1",   435.08,  1175.0],
    ["TopMetal1",   535.08,  1175.0], ["TopMetal1",   635.08,  1175.0], ["TopMetal1",   735.08,  1175.0], ["TopMetal1",   835.08,  1175.0], ["TopMetal1",   935.08,  1175.0],
    ["TopMetal1",  1035.08,  1175.0], ["TopMetal1",  1135.08,  1175.0], ["TopMetal1",  1235.08,  1175.0], ["TopMetal1",  1335.08,  1175.0], ["TopMetal1",    35.08,  1275.0],
    ["TopMetal1",   135.08,  1275.0], ["TopMetal1",   235.08,  1275.0], ["TopMetal1",   335.08,  1275.0], ["TopMetal1",   435.08,  1275.0], ["TopMetal1",   535.08,  1275.0],
    ["TopMetal1",   635.08,  1275.0], ["TopMetal1",   735.08,  1275.0], ["TopMetal1",   835.08,  1275.0], ["TopMetal1",   935.08,  1275.0], ["TopMetal1",  1035.08,  1275.0],
    ["TopMetal1",  1135.08,  1275.0], ["TopMetal1",  1235.08,  1275.0], ["TopMetal1",  1335.08,  1275.0], ["TopMetal1",    35.08,  1375.0], ["TopMetal1",   135.08,  1375.0],
    ["TopMetal1",   235.08,  1375.0], ["TopMetal1",   335.08,  1375.0], ["TopMetal1",   435.08,  1375.0], ["TopMetal1",   535.08,  1375.0], ["TopMetal1",   635.08,  1375.0],
    ["TopMetal1",   735.08,  1375.0], ["TopMetal1",   835.08,  1375.0], ["TopMetal1",   935.08,  1375.0], ["TopMetal1",  1035.08,  1375.0], ["TopMetal1",  1135.08,  1375.0],
    ["TopMetal1",  1235.08,  1375.0], ["TopMetal1",  1335.08,  1375.0], ["TopMetal1",    35.08,  1475.0], ["TopMetal1",   135.08,  1475.0], ["TopMetal1",   235.08,  1475.0],
    ["TopMetal1",   335.08,  1475.0], ["TopMetal1",   435.08,  1475.0], ["TopMetal1",   535.08,  1475.0], ["TopMetal1",   635.08,  1475.0], ["TopMetal1",   735.08,  1475.0],
    ["TopMetal1",   835.08,  1475.0], ["TopMetal1",   935.08,  1475.0], ["TopMetal1",  1035.08,  1475.0], ["TopMetal1",  1135.08,  1475.0], ["TopMetal1",  1235.08,  1475.0],
    ["TopMetal1",  1335.08,  1475.0], ["TopMetal1",    35.08,  1575.0], ["TopMetal1",   135.08,  1575.0], ["TopMetal1",   235.08,  1575.0], ["TopMetal1",   335.08,  1575.0],
    ["TopMetal1",   435.08,  1575.0], ["TopMetal1",   535.08,  1575.0], ["TopMetal1",   635.08,  1575.0], ["TopMetal1",   735.08,  1575.0], ["TopMetal1",   835.08,  1575.0],
    ["TopMetal1",   935.08,  1575.0], ["TopMetal1",  1035.08,  1575.0], ["TopMetal1",  1135.08,  1575.0], ["TopMetal1",  1235.08,  1575.0], ["TopMetal1",  1335.08,  1575.0],
    ["TopMetal1",    35.08,  1675.0], ["TopMetal1",   135.08,  1675.0], ["TopMetal1",   235.08,  1675.0], ["TopMetal1",   335.08,  1675.0], ["TopMetal1",   435.08,  1675.0],
    ["TopMetal1",   535.08,  1675.0], ["TopMetal1",   635.08,  1675.0], ["TopMetal1",   735.08,  1675.0], ["TopMetal1",   835.08,  1675.0], ["TopMetal1",   935.08,  1675.0],
    ["TopMetal1",  1035.08,  1675.0], ["TopMetal1",  1135.08,  1675.0], ["TopMetal1",  1235.08,  1675.0], ["TopMetal1",  1335.08,  1675.0], ["TopMetal1",    35.08,  1775.0],
    ["TopMetal1",   135.08,  1775.0], ["TopMetal1",   235.08,  1775.0], ["TopMetal1",   335.08,  1775.0], ["TopMetal1",   435.08,  1775.0], ["TopMetal1",   535.08,  1775.0],
    ["TopMetal1",   635.08,  1775.0], ["TopMetal1",   735.08,  1775.0], ["TopMetal1",   835.08,  1775.0], ["TopMetal1",   935.08,  1775.0], ["TopMetal1",  1035.08,  1775.0],
    ["TopMetal1",  1135.08,  1775.0], ["TopMetal1",  1235.08,  1775.0], ["TopMetal1",  1335.08,  1775.0],
]
# generated by scripts/power_sources.py: end
