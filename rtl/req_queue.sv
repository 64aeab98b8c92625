// Speculative request queue
module req_queue #(
  parameter int MACROS = 6,
  parameter int IN_ENTRIES = 4,
  parameter int ENTRY_SLOTS = 4,
  parameter int PTR_BITS = 10
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // entries from the lanes or the packer, in order from index 0
  input  logic [IN_ENTRIES-1:0]                  in_valid,
  input  logic [IN_ENTRIES-1:0][2:0]             in_slots,
  input  logic [IN_ENTRIES-1:0][ENTRY_SLOTS*64-1:0] in_data,
  input  logic [IN_ENTRIES-1:0]                  in_last,
  output logic                                   in_ready,
  output logic [PTR_BITS-1:0]                    wr_ptr,

  // retirement of the oldest frame
  input  logic                                   commit_valid,
  input  logic                                   commit_accept,
  input  logic [PTR_BITS-1:0]                    commit_ptr,

  // entries towards the merge
  output logic                                   out_valid,
  input  logic                                   out_ready,
  output logic [ENTRY_SLOTS*64-1:0]              out_data,
  output logic                                   out_last
);

endmodule
