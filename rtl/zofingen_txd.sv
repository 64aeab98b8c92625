// Zofingen-TXD top
module zofingen_txd (
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [38:0]  scan_in,
  output logic [38:0]  scan_out,

  // SerDes lanes of the MAC
  input  logic [15:0]  serdes_rx_p,
  input  logic [15:0]  serdes_rx_n,

  // fabric request streams
  output logic         fab_wh_valid,
  input  logic         fab_wh_ready,
  output logic [127:0] fab_wh_data,
  output logic [1:0]   fab_wh_port,
  output logic         fab_wd_valid,
  input  logic         fab_wd_ready,
  output logic [511:0] fab_wd_data,
  output logic         fab_wd_last,
  output logic [1:0]   fab_wd_port,
  output logic         fab_ra_valid,
  input  logic         fab_ra_ready,
  output logic [255:0] fab_ra_data,
  output logic [1:0]   fab_ra_port,
  output logic         fab_flush,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

endmodule
