// Word credits to the MAC
module credit_ctrl #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic fifo_pop,
  output logic credit
);

endmodule
