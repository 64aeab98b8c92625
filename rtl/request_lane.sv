// Request select, rotate and check
module request_lane
  import txd_pkg::*;
#(
  parameter int WORDS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  // one start: the command slot as a one-hot place in the start buffer, the
  // other head slots as one-hot positions in the three words from the start on
  input  logic                    in_valid,
  input  logic [WORDS*8-1:0]      in_command,
  input  logic [2:0][15:0]        in_select,
  input  logic [WORDS-1:0][511:0] word_data,
  input  logic [511:0]            word_first,
  input  logic [511:0]            word_second,
  input  logic [511:0]            word_third,

  // checked head, unused slots zero
  output logic                    out_valid,
  output logic                    out_ok,
  output logic                    out_write,
  output logic [2:0]              out_slots,
  output logic [255:0]            out_head
);

  // Select four slots from the start on. The command slot comes straight from
  // the buffer, because the check behind it makes that the longer path.
  logic [WORDS*8-1:0][63:0] buffer;
  logic [23:0][63:0]        window;
  logic [3:0][63:0]         head;

  assign buffer = word_data;
  assign window = {word_third, word_second, word_first};

  always_comb begin
    head[0] = '0;
    for (int b = 0; b < WORDS * 8; b++) begin
      head[0] = head[0] | (buffer[b] & {64{in_command[b]}});
    end
    for (int j = 1; j < 4; j++) begin
      head[j] = '0;
      for (int b = 0; b < 16; b++) begin
        head[j] = head[j] | (window[b + j] & {64{in_select[j-1][b]}});
      end
    end
  end

  // command slot check
  logic [3:0] opcode;
  logic [4:0] dlen;
  logic [6:0] reserved;
  logic       known;
  logic       ok;
  logic       write;
  logic [2:0] slots;

  assign opcode = head[0][3:0];
  assign dlen = head[0][8:4];
  assign reserved = head[0][15:9];
  assign write = (opcode == OP_WRITE);

  always_comb begin
    known = 1'b1;
    case (opcode)
      OP_READ: slots = 3'd2;
      OP_FETCH_ADD, OP_SWAP: slots = 3'd3;
      OP_CMP_SWAP: slots = 3'd4;
      OP_WRITE: slots = 3'd2;
      default: begin
        slots = 3'd2;
        known = 1'b0;
      end
    endcase
  end

  assign ok = known & (reserved == 7'd0) & (write | (dlen == 5'd0));

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= in_valid;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~hold & in_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_ok <= ok;
    out_write <= write;
    out_slots <= slots;
    out_head <= head;
  end

endmodule
