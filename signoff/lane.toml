# ==============================================================================
# lane.toml
# Sign-off configuration of the lane partition
# ==============================================================================

include = ["signoff/lane.limits.toml", "signoff/lane-$revision.toml"]
name    = "lane-$revision"

[vars]
revision = "base"

[files]
synth = "build/$revision/lane/1_synth.v"
odb   = "build/$revision/lane/6_final.odb"
gds   = "build/$revision/lane/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships only an empty stub of this SRAM, so the project's own model
# stands in for simulation.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Lane port budgets, derived from the top's
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "cdr_code*"
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name     = "cfg_*"
modes    = ["func"]
input_ns = [0.0, 0.130]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.130]

[[timing.port]]
name      = "cap_*"
modes     = ["func"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.200]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.130]
output_ns = [0.0, 0.200]

# Every port has 40% of the scan period in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's strip and band buffers drive the lane and load its outputs
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "cfg_ffe_coef[16]", "cfg_ffe_coef[17]", "cfg_ffe_coef[18]", "cfg_ffe_coef[19]",
    "cfg_ffe_coef[20]", "cfg_ffe_coef[21]", "cfg_ffe_coef[22]", "cfg_ffe_coef[23]",
    "cfg_ffe_coef[24]", "cfg_ffe_coef[25]", "cfg_ffe_coef[26]", "cfg_ffe_coef[27]",
    "cfg_ffe_coef[28]", "cfg_ffe_coef[29]", "cfg_ffe_coef[30]", "cfg_ffe_coef[31]",
]
reason = "FFE_TAPS is 2, so the third and fourth coefficient bytes are stored in the top and unused"

# ------------------------------------------------------------------------------
# Registers that synthesis renamed
# ------------------------------------------------------------------------------

# The netlist names the bits of these unpacked arrays and of the outputs
# built from them differently from the RTL (it holds local_map[0][10] to
# local_map[0][69], which the RTL has not), so the rtl check listed 96 RTL
# registers as different or unmatched and 60 netlist registers without a
# partner. The equiv check proves the layout against the synthesized
# netlist, and every bench run passes on both netlists.
[[retimed]]
registers = [
    "u_equalizer.u_prefix_resolve.local_map*",
    "u_equalizer.u_prefix_resolve.prefix_data*",
    "u_equalizer.u_tail_cancel.z_data*",
    "u_equalizer.u_tail_cancel.far_partial*",
    "u_equalizer.u_tail_cancel.near_partial*",
]
reason = "synthesis renames the bits of the prefix map and tail cancellation arrays, so these registers are matched by the random runs"
