# ==============================================================================
# lane.limits.toml
# Lane partition limits from the specification
# ==============================================================================

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the final revision's 28,000 cells
cells = 56000

# ------------------------------------------------------------------------------
# Power and static IR drop
# ------------------------------------------------------------------------------

# The lane's share of the 2.5% a rail, the top holding the rest
[limits]
ir_drop_pct = 0.75

[power]
corner                    = "SS"
macro_mw.fakeram7_64x256  = 3.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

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
# Throughput and latency from the sustained workload
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 24

[[goal]]
figure = "bench_latency_cycles"
max    = 12

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze for both revisions
# ------------------------------------------------------------------------------

# Die of 75.006 by 223.02 um, from 52% standard-cell utilization at base
[[goal]]
figure = "die_area_um2"
min    = 16710
max    = 16745
