{
  "top": "zofingen_txd",
  "files": [
    "rtl/txd_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/port_input.sv",
    "rtl/slot_decode.sv",
    "rtl/start_scan.sv",
    "rtl/request_lane.sv",
    "rtl/write_packer.sv",
    "rtl/req_queue.sv",
    "rtl/frame_commit.sv",
    "rtl/credit_ctrl.sv",
    "rtl/txd_port.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/rx_station.sv",
    "rtl/window_rule.sv",
    "rtl/window_pair.sv",
    "rtl/window_table.sv",
    "rtl/merge_arbiter.sv",
    "rtl/reg_port.sv",
    "rtl/rx_mac_quad.sv",
    "rtl/zofingen_txd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txd_tb",
    "files": [
      "views/fakeram_256x64.v",
      "views/fakeregfile_128x64.v",
      "views/icg_cell.v",
      "model/txd_ref_pkg.sv",
      "tb/txd_tb_pkg.sv",
      "tb/rx_mac_quad_model.sv",
      "tb/txd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=malformed +seed=3",
      "+test=window +seed=4",
      "+test=window_rate +seed=5",
      "+test=core_reset +seed=6",
      "+test=mgmt_reset +seed=7",
      "+test=registers +seed=8",
      "+test=backpressure +seed=9",
      "+test=frame_order +seed=10",
      "+test=mixed +seed=11",
      "+test=meetings +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/txd_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "rx_mac_quad",
    "txd_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zofingen_txd.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
