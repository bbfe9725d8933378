# ----------------------------------------------------------------------------
# tnr.limits.toml    Hanksite-TNR sign-off targets
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the planned 50,000 cells, since synthesis settings alone move the
# count by half. The planned size itself is tracked by the project.
cells = 100000

[limits]
ir_drop_pct = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.200]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x128  = 4.0
macro_mw.fakeram_256x64   = 2.0
macro_mw.fakeram7_128x64  = 2.0

[routing]
top_layer = "M7"

# ----------------------------------------------------------------------------
# Throughput and latency, from the workload run's FIGURE lines
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_tile_cycles"
max    = 1088

[[goal]]
figure = "bench_latency_cycles"
max    = 1200

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# The square die that 52% starting utilization gave at RTL freeze
# (299.16 um a side). The ECO keeps it.
[[goal]]
figure = "die_area_um2"
max    = 89500
