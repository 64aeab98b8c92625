// Partition input stage
module port_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // receive words from the station
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_par,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_mty,
  input  logic [2:0]   rx_status,
  input  logic [9:0]   node_id,

  // words towards slot decode
  input  logic         hold,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_oversize,
  output logic [3:0]   out_last_slots,
  output logic [4:0]   out_error,
  output logic [7:0]   out_par,
  output logic [9:0]   out_src,
  output logic [15:0]  out_seq,

  // credit and counter pulses
  output logic         pop,
  output logic         word_seen,
  output logic         stray_seen
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 512 + 21;

  // frame tracking
  logic       in_frame;
  logic [5:0] frame_words;
  logic       stray;
  logic       oversize;

  assign stray = rx_valid & ~rx_sop & ~in_frame;
  assign oversize = ~rx_sop & (frame_words == 6'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_words <= 6'd0;
    end else if (rx_valid && !stray) begin
      in_frame <= ~rx_eop;
      if (rx_sop) begin
        frame_words <= 6'd1;
      end else if (frame_words != 6'd32) begin
        frame_words <= frame_words + 6'd1;
      end
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      stray_seen <= 1'b0;
    end else begin
      word_seen <= rx_valid;
      stray_seen <= stray;
    end
  end

  // Stray words go through the FIFO and are dropped at its output, so that
  // every word that took a credit gives one back with its pop.
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_out;

  assign entry_in = {stray, rx_sop, rx_eop, oversize, rx_mty, rx_status, rx_par, rx_data};

  // FIFO pointers
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;
  logic       empty;
  logic       push;
  logic       take;
  logic       fifo_pop;

  assign empty = (count == 4'd0);
  assign take = ~hold & (~empty | rx_valid);
  assign fifo_pop = ~hold & ~empty;
  assign push = rx_valid & ~(empty & ~hold);
  assign pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, fifo_pop};
    end
  end

  // FIFO storage, one clock gate per entry
  logic [DEPTH-1:0]                 entry_clk;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored_entry;

    always_ff @(posedge entry_clk[i]) begin
      stored_entry <= entry_in;
    end

    assign storage[i] = stored_entry;
  end

  // bypass when empty
  assign entry_out = empty ? entry_in : storage[read_ptr];

  // input register
  logic       out_mac_error;
  logic       out_framing_error;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!hold) begin
      out_valid <= take & ~entry_out[ENTRY_BITS-1];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_sop <= entry_out[531];
    out_eop <= entry_out[530];
    out_oversize <= entry_out[529];
    out_last_slots <= 4'd8 - {1'b0, entry_out[528:526]};
    out_framing_error <= entry_out[530] & (entry_out[525:523] != 3'd0);
    out_mac_error <= entry_out[530] & (entry_out[522:520] != 3'd0);
    out_par <= entry_out[519:512];
    out_data <= entry_out[511:0];
  end

  // Header check, behind the register to keep it off the receive pins. The
  // parity check follows over the next two stages.
  logic header_error;

  assign header_error = out_sop & ((out_data[19:10] != node_id) | (out_data[63:40] != 24'd0));

  // error bits from the highest priority: mac, parity, framing, oversize, header
  assign out_error = {header_error, out_oversize, out_framing_error, 1'b0, out_mac_error};

  // header fields of a first word
  assign out_src = out_data[9:0];
  assign out_seq = out_data[39:24];

endmodule
