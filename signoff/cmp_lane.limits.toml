# cmp_lane: one compression lane partition, hardened once and placed four times in kotare_cmp
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells of one lane

[limits]
ir_drop_pct = 1.0                  # lane's share of the 3% static drop per rail

[routing]
top_layer = "M5"                   # lanes route M1 to M5; the top routes over them on M6 and M7
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 87.264 x 95.04 um, 54% utilization routed
[[goal]]
figure = "die_area_um2"
max = 8294
