// Slot length decode for all start offsets
module slot_decode
  import txd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                hold,

  // word from the input stage
  input  logic                in_valid,
  input  logic [511:0]        in_data,
  input  logic                in_sop,
  input  logic                in_eop,
  input  logic                in_oversize,
  input  logic [3:0]          in_last_slots,
  input  logic [4:0]          in_error,
  input  logic [7:0]          in_par,
  input  logic [9:0]          in_src,
  input  logic [15:0]         in_seq,

  // registered word and its decode
  output logic                out_valid,
  output logic [511:0]        out_data,
  output logic                out_sop,
  output logic                out_eop,
  output logic [3:0]          out_last_slots,
  output logic [4:0]          out_error,
  output logic [7:0][4:0]     out_parity,
  output logic [9:0]          out_src,
  output logic [15:0]         out_seq,
  output logic [7:0][2:0]     out_count,
  output logic [7:0][3:0][2:0] out_position,
  output logic [7:0][5:0]     out_carry,
  output logic [7:0]          out_length_ok,
  output logic [7:0]          out_cross_last,
  output logic [7:0][1:0]     out_keep,
  output logic [7:0]          out_command_ok,
  output logic [7:0][1:0]     out_write_count,
  output logic [7:0][2:0][8:0] out_write_list
);

  // per-slot length and head width
  logic [7:0][3:0] opcode;
  logic [7:0][4:0] dlen;
  logic [7:0][5:0] length;
  logic [7:0]      is_write;
  logic [7:0]      crossing;
  logic [7:0][6:0] next_start;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      opcode[k] = in_data[64*k +: 4];
      dlen[k] = in_data[64*k+4 +: 5];
      is_write[k] = (opcode[k] == OP_WRITE);
      case (opcode[k])
        OP_FETCH_ADD, OP_SWAP: length[k] = 6'd3;
        OP_CMP_SWAP: length[k] = 6'd4;
        OP_WRITE: length[k] = {1'b0, dlen[k]} + 6'd3;
        default: length[k] = 6'd2;
      endcase
      case (opcode[k])
        OP_FETCH_ADD, OP_SWAP: crossing[k] = (k >= 6);
        OP_CMP_SWAP: crossing[k] = (k >= 5);
        default: crossing[k] = (k == 7);
      endcase
      next_start[k] = 7'(k) + {1'b0, length[k]};
    end
  end

  // Chains of starts for every offset, built from the last slot down. A chain
  // meets the length rule (hit) when it reaches the last valid slot of an end
  // word exactly, either with a start there or with its last request ending there.
  logic [3:0]           limit;
  logic [7:0]           valid_slot;
  logic [7:0][2:0]      count;
  logic [7:0][3:0][2:0] position;
  logic [7:0][5:0]      carry;
  logic [7:0]           hit;
  logic [7:0]           cross_last;
  logic [7:0]           write_here;
  logic [7:0][1:0]      write_count;
  logic [7:0][2:0][8:0] write_list;

  assign limit = in_eop ? in_last_slots : 4'd8;

  always_comb begin
    for (int k = 7; k >= 0; k--) begin
      valid_slot[k] = (4'(k) < limit) & ~in_oversize;
      count[k] = {2'd0, valid_slot[k]};
      position[k] = '0;
      position[k][0] = 3'(k);
      carry[k] = 6'(next_start[k] - 7'd8);
      hit[k] = (next_start[k] == {3'd0, in_last_slots});
      cross_last[k] = crossing[k];
      write_here[k] = is_write[k] & valid_slot[k] & ~(in_eop & (k >= 6));
      write_count[k] = {1'b0, write_here[k]};
      write_list[k] = '0;
      write_list[k][0] = {3'(k), {1'b0, dlen[k]} + 6'd1};
      for (int j = 0; j < 8; j++) begin
        if (j > k && next_start[k] == 7'(j)) begin
          if (valid_slot[k]) begin
            count[k] = count[j] + 3'd1;
          end
          position[k][3:1] = position[j][2:0];
          carry[k] = carry[j];
          hit[k] = hit[j];
          cross_last[k] = cross_last[j];
          if (write_here[k]) begin
            write_count[k] = write_count[j] + 2'd1;
            write_list[k][2:1] = write_list[j][1:0];
          end else begin
            write_count[k] = write_count[j];
            write_list[k] = write_list[j];
          end
        end
      end
      if (4'(k) == in_last_slots) begin
        hit[k] = 1'b1;
      end
    end
  end

  // Command slot check of every slot, so that a frame's request errors are
  // known when its starts are dispatched
  logic [7:0] command_ok;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      command_ok[k] = opcode[k] inside {OP_READ, OP_FETCH_ADD, OP_SWAP, OP_CMP_SWAP, OP_WRITE}
                      && in_data[64*k+9 +: 7] == 7'd0 && (is_write[k] || dlen[k] == 5'd0);
    end
  end

  // Parity of each quarter slot, with the slot's parity bit
  // A whole slot's parity does not fit behind the input register, so the
  // lane stage finishes it.
  logic [7:0][4:0] parity;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 4; q++) begin
        parity[k][q] = ^in_data[64*k+16*q +: 16];
      end
      parity[k][4] = in_par[k];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= in_valid;
    end
  end

  logic decode_clk;

  // decode registers, loaded only with a word
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (~hold & in_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    out_data <= in_data;
    out_sop <= in_sop;
    out_eop <= in_eop;
    out_last_slots <= in_last_slots;
    out_error <= in_error;
    out_parity <= parity;
    out_command_ok <= command_ok;
    out_src <= in_src;
    out_seq <= in_seq;
    out_count <= count;
    out_position <= position;
    out_carry <= carry;
    out_length_ok <= hit;
    out_cross_last <= cross_last & {8{~in_eop}};
    out_write_count <= write_count;
    out_write_list <= write_list;
    for (int k = 0; k < 8; k++) begin
      out_keep[k] <= {opcode[k] == OP_CMP_SWAP, opcode[k] inside {OP_FETCH_ADD, OP_SWAP, OP_CMP_SWAP}};
    end
  end

endmodule
