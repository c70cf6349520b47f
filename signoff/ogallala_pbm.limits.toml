# Ogallala-PBM limits, from the specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 200000                  # ceiling: twice the planned 100,000 cells

[limits]
ir_drop_pct = 3                 # per rail

[routing]
top_layer        = "Metal5"     # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # block grid; TopMetal2 is chip power

[timing]
max_delay_ns = 8.0              # one clk_mem period on any crossing or asynchronous input

# Clocks

[[timing.clock]]
name           = ["clk_mem"]
modes          = ["high_rate", "low_rate"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["high_rate", "low_rate"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["clk_hr"]
modes          = ["high_rate", "low_rate"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk_lr"]
modes          = ["high_rate", "low_rate"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["scan_shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.50]

# Ports

[[timing.port]]
name      = ["s_axis_*", "req_*"]
modes     = ["high_rate", "low_rate"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["s_axil_*", "cfg_*"]
modes     = ["high_rate", "low_rate"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name      = ["mod*"]
modes     = ["high_rate"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["mod*"]
modes     = ["low_rate"]
output_ns = [0.0, 18.0]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name   = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# Throughput

[[goal]]
figure = "bench_high_rate_gbps"
min    = 6.4

[[goal]]
figure = "bench_low_rate_gbps"
min    = 1.6

# Outline

# The 3:2 bounding box of the L that 62% utilization gives for the cell area
# measured on the routed layout at RTL freeze: 2,840 x 1,893 um.
[[goal]]
figure = "die_area_um2"
max    = 5376120
