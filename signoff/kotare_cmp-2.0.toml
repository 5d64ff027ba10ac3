# ============================================================================
# kotare_cmp-2.0.toml
# Sign-off configuration of the release 2.0 top, the 1.2 GHz grade
# ============================================================================

include  = "signoff/kotare_cmp-2.0.limits.toml"
design   = "designs/kotare_cmp-2.0.json"
patience = 3

# Views of the routed 2.0 lane
[vars]
lane_views = "build/cmp_lane-2.0/final"

# The 2.0 RTL (that of 1.4 with the 2.0 changes), its netlist synthesized
# at 833.3 ps, and the 2.0 top laid out again with its spares.
[files]
synth = "build/kotare_cmp-2.0/synth/kotare_cmp.v"
def   = "build/kotare_cmp-2.0/final/kotare_cmp.def"
gds   = "build/kotare_cmp-2.0/final/kotare_cmp.gds"

# A drop-in for 1.4: the pins, their order, the ports and the outline of
# the final 1.3 top (the 1.4 top keeps them unchanged).
[frozen]
start  = "build/kotare_cmp-1.3/final/kotare_cmp.def"
keep   = ["pins", "pin_order", "ports", "outline"]
reason = "release 2.0 is laid out again in the outline of 1.0 to 1.4 with the 1.3 pins, so that it drops into the place of 1.4"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kotare_cmp-2.0.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kotare_cmp-2.0.shift.sdc"]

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

# The 2.0 lane, judged by its own run
[[macro]]
name   = "cmp_lane"
lef    = "$lane_views/cmp_lane.lef"
gds    = "build/cmp_lane-2.0/final/cmp_lane.gds"
report = "build/signoff/cmp_lane-2.0/report.json"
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
from   = ["hresetn"]
to     = ["u_ahb_reset_sync.stage1"]
reason = "the AHB reset port enters its two-stage synchronizer in hclk"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "the assertion resets the AHB slave's transfer state and local write straight from the pin, so that a transfer in the first cycle after the release is taken, and the pin also stops at its edge a SCRATCH write, the flip of the bridge request toggle and the write-data load, which comes an edge ahead of the request; the request's address and direction are loaded without the pin, so a request that a split edge makes carries the transfer's own fields (bench-2.0-reset-split); no mix of a next state and the reset state is SEND unless SEND is the next state, and no request is made while hresetn is low (formal-2.0); the pin drives hreadyout and hresp"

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
