# txd_port: one receive port, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 140000                 # twice the planned 70,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# outline at RTL freeze: 126.144 x 237.060 um, from 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29910
