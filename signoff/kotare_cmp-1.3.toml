# ============================================================================
# kotare_cmp-1.3.toml
# Sign-off configuration of the release 1.3 top
# ============================================================================

include  = "signoff/kotare_cmp.limits.toml"
design   = "designs/kotare_cmp-1.3.json"
patience = 3

# Placed views of the lane stand in for the final ones in early runs
# (-D lane_views=build/cmp_lane/place).
[vars]
lane_views = "build/cmp_lane/final"

# The 1.3 RTL (that of 1.2), its synthesized netlist and the 1.3 top with
# its spares, on the 1.2 floorplan.
[files]
synth = "build/kotare_cmp-1.3/synth/kotare_cmp.v"
def   = "build/kotare_cmp-1.3/final/kotare_cmp.def"
gds   = "build/kotare_cmp-1.3/final/kotare_cmp.gds"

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
