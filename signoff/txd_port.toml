include = "signoff/txd_port.limits.toml"
design = "designs/txd_port.json"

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
