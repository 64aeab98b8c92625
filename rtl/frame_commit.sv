// Frame verdicts and in-order retirement
module frame_commit #(
  parameter int RA_PTR_BITS = 10,
  parameter int WH_PTR_BITS = 10,
  parameter int WD_PTR_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // frame ends from the front
  input  logic                   frame_valid,
  output logic                   frame_ready,
  input  logic                   frame_local_ok,
  input  logic [2:0]             frame_cause,
  input  logic [9:0]             frame_src,
  input  logic [15:0]            frame_seq,
  input  logic [RA_PTR_BITS-1:0] ra_wr_ptr,
  input  logic [WH_PTR_BITS-1:0] wh_wr_ptr,
  input  logic [WD_PTR_BITS-1:0] wd_wr_ptr,

  // source window
  output logic                   win_req_valid,
  input  logic                   win_req_ready,
  output logic [9:0]             win_req_src,
  output logic [15:0]            win_req_seq,
  output logic [3:0]             win_req_tag,
  input  logic                   win_rsp_valid,
  input  logic                   win_rsp_accept,
  input  logic [3:0]             win_rsp_tag,

  // retirement to the three queues
  output logic                   commit_valid,
  output logic                   commit_accept,
  output logic [RA_PTR_BITS-1:0] ra_commit_ptr,
  output logic [WH_PTR_BITS-1:0] wh_commit_ptr,
  output logic [WD_PTR_BITS-1:0] wd_commit_ptr,

  // counters
  input  logic                   word_seen,
  input  logic                   stray_seen,
  input  logic                   csr_req,
  input  logic [2:0]             csr_addr,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata
);

endmodule
