# ============================================================================
# cmp_lane-2.0.toml
# Sign-off configuration of the release 2.0 lane partition, the 1.2 GHz grade
# ============================================================================

include = "signoff/cmp_lane-2.0.limits.toml"
design  = "designs/cmp_lane-2.0.json"

# The 2.0 lane RTL (that of 1.0 to 1.4), synthesized at 833.3 ps and laid
# out again
[files]
synth = "build/cmp_lane-2.0/synth/cmp_lane.v"
def   = "build/cmp_lane-2.0/final/cmp_lane.def"
gds   = "build/cmp_lane-2.0/final/cmp_lane.gds"

# The pins, their order, the ports and the outline of the final 1.0 lane,
# so that the 2.0 top keeps the floorplan of 1.0 to 1.4.
[frozen]
start  = "build/cmp_lane/final/cmp_lane.def"
keep   = ["pins", "pin_order", "ports", "outline"]
reason = "the 2.0 lane is laid out again in the outline of the 1.0 lane with its pins, which the top's floorplan and link wires are drawn for"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cmp_lane-2.0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: the 1.0 lane budgets scaled with the period
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["in_valid", "in_data*", "in_keep*", "in_start", "in_crossing*"]
modes     = ["func"]
input_ns  = [0.0, 0.458]

[[timing.port]]
name      = ["lane_ready", "cfg_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["lane_valid", "lane_data*", "lane_pair*", "lane_close", "in_ready", "stat_*"]
modes     = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
