rtl/txd_pkg.sv
rtl/clock_gate.sv
rtl/credit_ctrl.sv
rtl/frame_commit.sv
rtl/merge_arbiter.sv
rtl/port_input.sv
rtl/reg_port.sv
rtl/req_queue.sv
rtl/request_lane.sv
rtl/rx_station.sv
rtl/slot_decode.sv
rtl/sram_1p_256x64.sv
rtl/sram_1r1w_128x64.sv
rtl/start_scan.sv
rtl/sync_cell.sv
rtl/txd_port.sv
rtl/window_pair.sv
rtl/window_rule.sv
rtl/window_table.sv
rtl/write_packer.sv
rtl/zofingen_txd.sv
views/fakeram_256x64.v
views/fakeregfile_128x64.v
views/icg_cell.v
model/txd_ref_pkg.sv
tb/txd_tb_pkg.sv
tb/rx_mac_quad_model.sv
tb/txd_tb.sv
