include = ["signoff/zofingen_txd.limits.toml", "signoff/zofingen_txd.bumps.toml"]
design = "designs/zofingen_txd.json"

[files]
synth = "build/zofingen_txd/1_synth.v"
def = "build/zofingen_txd/6_final.def"
gds = "build/zofingen_txd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zofingen_txd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zofingen_txd.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "rx_mac_quad"
lef = "views/rx_mac_quad.lef"
lib = { slow = "views/rx_mac_quad_ss.lib", typical = "views/rx_mac_quad_tt.lib", fast = "views/rx_mac_quad_ff.lib" }
model = ["model/txd_ref_pkg.sv", "tb/txd_tb_pkg.sv", "tb/rx_mac_quad_model.sv"]

[[macro]]
name = "txd_port"
lef = "build/txd_port/views/txd_port.lef"
gds = "build/txd_port/6_final.gds"
lib = { slow = "build/txd_port/views/txd_port_ss.lib", typical = "build/txd_port/views/txd_port_tt.lib", fast = "build/txd_port/views/txd_port_ff.lib" }

[[timing.analog_port]]
name = ["serdes_rx_p*", "serdes_rx_n*"]
reason = "the SerDes lanes run from the die edge straight to the MAC's own pins and carry no budget of this block"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each synchronized by two flops into its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.front_req", "u_regs.front_clear"]
modes = ["func"]
reason = "register request and flag clear from mgmt_clk, held level until the core side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_done", "u_regs.core_busy", "u_regs.core_flag", "u_regs.core_cleared"]
modes = ["func"]
reason = "access status, the sticky core reset flag and the acknowledge of its clear request from core_clk, held level until the front end answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.front_we", "u_regs.front_addr", "u_regs.front_wdata"]
modes = ["func"]
reason = "request fields held by the front end while front_req is high; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err"]
modes = ["func"]
reason = "read data and error held by the core side while core_done is high; the front end takes them on the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan chain inputs passed straight to the partitions' chains; in func scan_en holds every scan flop on its data input, so nothing functional crosses"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
