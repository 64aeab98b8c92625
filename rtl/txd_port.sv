// Receive port partition
module txd_port #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive words from the station
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_par,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_mty,
  input  logic [2:0]   rx_status,
  output logic         credit,

  // source window
  output logic         win_req_valid,
  input  logic         win_req_ready,
  output logic [9:0]   win_req_src,
  output logic [15:0]  win_req_seq,
  output logic [3:0]   win_req_tag,
  input  logic         win_rsp_valid,
  input  logic         win_rsp_accept,
  input  logic [3:0]   win_rsp_tag,
  input  logic         win_rsp_init_done,

  // counters and configuration
  input  logic         csr_req,
  input  logic [2:0]   csr_addr,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic [9:0]   csr_node_id,

  // queue outputs towards the merges
  output logic         wh_valid,
  input  logic         wh_ready,
  output logic [127:0] wh_data,
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [511:0] wd_data,
  output logic         wd_last,
  output logic         ra_valid,
  input  logic         ra_ready,
  output logic [255:0] ra_data,

  // feedthrough of an outer port's receive data
  input  logic [255:0] ft_in,
  output logic [255:0] ft_out
);

endmodule
