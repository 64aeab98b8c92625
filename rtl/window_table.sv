// Source-window table
module window_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // check requests, one interface per port
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][9:0]  req_src,
  input  logic [3:0][15:0] req_seq,
  input  logic [3:0][3:0]  req_tag,
  output logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_accept,
  output logic [3:0][3:0]  rsp_tag,
  output logic             init_done,

  // register access to one entry
  input  logic             csr_req,
  input  logic             csr_we,
  input  logic [9:0]       csr_index,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata
);

endmodule
