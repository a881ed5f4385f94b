# ==============================================================================
# top.limits.toml
# Top level limits from the specification
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the top's own 12,000 cells
cells = 24000

# ------------------------------------------------------------------------------
# Power and static IR drop
# ------------------------------------------------------------------------------

# The top's share of the 2.5% a rail, the lanes holding the rest
[limits]
ir_drop_pct = 1.75

[power]
corner = "SS"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The divided AXI clock comes first, so that it is not held to the core period
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.8066
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.9033
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "cdr_*"
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# ------------------------------------------------------------------------------
# Throughput and latency from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 192

[[goal]]
figure = "bench_latency_cycles"
max    = 12

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze for both revisions
# ------------------------------------------------------------------------------

# Die of 706.32 by 260.28 um: eight lanes in one row with 10.242 um channels,
# the north strip and the south band
[[goal]]
figure = "die_area_um2"
min    = 183660
max    = 184020
