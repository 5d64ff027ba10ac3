# kotare_cmp-2.0: the top level of the 1.2 GHz speed grade, with its four
# cmp_lane-2.0 partitions hardened, in the outline of 1.0 to 1.4
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own logic

[timing]
max_delay_ns = 0.8333              # bound on every clock-domain crossing and asynchronous input: one clk period

[limits]
ir_drop_pct = 2.0                  # top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.4 }   # 2.0 mW at 1.0 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz, rounded down to 833.3 ps
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input streams from the link receivers
[[timing.port]]
name = ["in0_*", "in1_*", "in2_*", "in3_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# page stream to the readout DMA
[[timing.port]]
name = ["page_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite register port
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 1.8]
load_ff = 10.0

# scan and any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# four lanes at two objects a cycle each, on the 5:2 workload
[[goal]]
figure = "bench_objects_per_kcycle"
min = 8000

# the outline of 1.0 to 1.4, 517.992 x 104.22 um, so that 2.0 is a drop-in
[[goal]]
figure = "die_area_um2"
max = 53986

[[goal]]
figure = "die_width_um"
min = 517.991
max = 517.993

[[goal]]
figure = "die_height_um"
min = 104.219
max = 104.221
