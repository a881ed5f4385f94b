# ==============================================================================
# top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = ["signoff/top.limits.toml", "signoff/top_bumps.toml", "signoff/top-$revision.toml"]
name    = "top-$revision"
patience = 4

[vars]
revision = "base"

[files]
synth = "build/$revision/top/1_synth.v"
odb   = "build/$revision/top/6_final.odb"
gds   = "build/$revision/top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Lane views are written from the lane's own database, one corner a session.
[[macro]]
name = "dfe_lane"
lef  = "build/$revision/lane/views/dfe_lane.lef"
gds  = "build/$revision/lane/6_final.gds"
lib  = { slow = "build/$revision/lane/views/dfe_lane_ss.lib", typical = "build/$revision/lane/views/dfe_lane_tt.lib", fast = "build/$revision/lane/views/dfe_lane_ff.lib" }

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

[[timing.port]]
name     = "axi_phase"
modes    = ["func"]
input_ns = [0.0, 0.450]

# Scan pins carry nothing while scan_en is 0, so they take 50 ps outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.050]
output_ns = [0.0, 0.050]

# Every port has 40% of the scan period in shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both reset pins are asynchronous to the clocks and pass through their own two-flop synchronizer, which resynchronizes assertion and release"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "scan has no reset bypass, so the synchronizers stand unchanged in shift mode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped in and stitched between the lane chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave takes word addresses only, so the byte offset of a 32-bit access is not read"
