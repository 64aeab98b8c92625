# zofingen_txd: the block top with four txd_port partitions and the receive MAC
kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.rx_mac_quad = 98.0    # 140 mA at the typical corner's 0.70 V

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_port_words_per_kcycle"
min = 990

[[goal]]
figure = "bench_latency_cycles"
max = 18

# outline at RTL freeze: 560 x 369.028 um, partitions at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 206660
