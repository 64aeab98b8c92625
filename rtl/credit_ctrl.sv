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

  localparam int OWED_BITS = $clog2(DEPTH + 1);

  logic [OWED_BITS-1:0] owed;
  logic                 send;
  logic                 started;

  // Register init_done at the pin, where it arrives late from the window unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= init_done;
    end
  end

  // one credit a cycle while any is owed
  assign send = started && (owed != '0 || fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(DEPTH);
      credit <= 1'b0;
    end else begin
      owed <= owed + OWED_BITS'(fifo_pop) - OWED_BITS'(send);
      credit <= send;
    end
  end

endmodule
