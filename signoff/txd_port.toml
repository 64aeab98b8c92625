include = "signoff/txd_port.limits.toml"
design = "designs/txd_port.json"

# The timing audit of the routed partition ran past its time-out (run pr7)
patience = 3

[files]
synth = "build/txd_port/1_synth.v"
def = "build/txd_port/6_final.def"
gds = "build/txd_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txd_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# Port budgets of the partition, as Constraints and budgets derives them in its
# section Partition budgets. Each holds for the farthest of the four placements.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["csr_node_id*"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["credit"]
modes = ["func"]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["win_req_ready", "win_rsp_*", "csr_req", "csr_addr*"]
modes = ["func"]
input_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["win_req_valid", "win_req_src*", "win_req_seq*", "win_req_tag*"]
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["csr_ack", "csr_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["wh_ready", "wd_ready", "ra_ready"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ft_in*", "ft_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the port list carries scan_mode for the top's test control, and scan in this partition needs only scan_en"

[power]
mode = "func"
