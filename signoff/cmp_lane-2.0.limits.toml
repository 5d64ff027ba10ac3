# cmp_lane-2.0: the compression lane of the 1.2 GHz speed grade, hardened once
# and placed four times in kotare_cmp-2.0, in the outline of the 1.0 lane
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells of one lane

[limits]
ir_drop_pct = 1.0                  # lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"                   # lanes route M1 to M5; the top routes over them on M6 and M7
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.8, fakeregfile_64x64 = 1.8 }   # 1.5 mW at 1.0 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz, rounded down to 833.3 ps
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline of the 1.0 lane, 87.264 x 95.04 um, so that the 2.0 top keeps its floorplan
[[goal]]
figure = "die_area_um2"
max = 8294

[[goal]]
figure = "die_width_um"
min = 87.263
max = 87.265

[[goal]]
figure = "die_height_um"
min = 95.039
max = 95.041
