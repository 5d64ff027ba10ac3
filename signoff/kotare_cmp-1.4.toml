# ============================================================================
# kotare_cmp-1.4.toml
# Sign-off configuration of the release 1.4 top
# ============================================================================

include  = "signoff/kotare_cmp.limits.toml"
design   = "designs/kotare_cmp-1.4.json"
patience = 3

# Placed views of the lane stand in for the final ones in early runs
# (-D lane_views=build/cmp_lane/place).
[vars]
lane_views = "build/cmp_lane/final"

# The 1.4 RTL resynthesized, and the 1.3 top after the metal-only change.
[files]
synth = "build/kotare_cmp-1.4/synth/kotare_cmp.v"
def   = "build/kotare_cmp-1.4/final/kotare_cmp.def"
gds   = "build/kotare_cmp-1.4/final/kotare_cmp.gds"

# ----------------------------------------------------------------------------
# Against the 1.3 top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/kotare_cmp-1.3/final/kotare_cmp.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 rewires spares of the routed 1.3 top in metal alone, below the power grid's layers"

# Targets against the 1.3 top (R024: setup 66.3 ps at SS): not more than
# 5 ps below, hold not negative, no cell added, removed, resized or moved,
# and at most the plan's 123 rerouted nets with 40 for the router's
# neighbours (Release 1.4 Change and ECO Plan, sections 6 and 7).
[[goal]]
figure = "setup_slack_ns"
min = 0.0613

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 163

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kotare_cmp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kotare_cmp-1.3.shift.sdc"]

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

[[macro]]
name = "cmp_lane"
lef  = "$lane_views/cmp_lane.lef"
gds  = "build/cmp_lane/final/cmp_lane.gds"
lib  = { slow = "$lane_views/cmp_lane_scan_SS.lib", typical = "$lane_views/cmp_lane_scan_TT.lib", fast = "$lane_views/cmp_lane_scan_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "only word transfers are supported, so the byte address bits, the burst type and the protection are ignored, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_ahb.request_toggle", "u_bridge_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register bridge, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "the core reset port enters its two-stage synchronizer in clk"

[[crossing]]
scheme = "reset"
from   = ["u_ahb_reset_sync.rst_out", "u_core_reset_sync.rst_out"]
reason = "each domain's synchronized reset resets the other side of the bridge through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_ahb.request_write", "u_bridge_ahb.request_wdata", "u_bridge_ahb.request_address"]
to     = ["u_bridge_core.access_write", "u_bridge_core.access_wdata", "u_bridge_core.access_address"]
reason = "held stable while the request and acknowledge toggles differ, and taken only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.read_data"]
to     = ["u_ahb_slave.bridge_data"]
reason = "held until the next core read, and sampled by the AHB side only after the synchronized acknowledge toggle changes"
