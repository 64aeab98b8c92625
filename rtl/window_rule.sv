// Source-window check of one entry
module window_rule (
  input  logic [31:0] entry,
  input  logic [15:0] seq,
  input  logic [11:0] seq_high_up,
  input  logic [11:0] seq_high_down,
  output logic        accept,
  output logic        changed,
  output logic [31:0] next_entry
);

  logic        enable;
  logic        seen;
  logic [15:0] base;
  logic [14:0] map;
  logic [3:0]  low_distance;
  logic        borrow;
  logic        at_base;
  logic        in_map;
  logic [14:0] offset_bit;
  logic        offset_free;
  logic [15:0] first_clear;
  logic [15:0][4:0] low_sum;
  logic [4:0][15:0] low_sum_bit;
  logic [4:0]  low_next;
  logic [15:0] advanced_base;
  logic [14:0] advanced_map;

  assign enable = entry[31];
  assign seen = entry[16];
  assign base = entry[15:0];
  assign map = entry[30:16];

  // The entry arrives late from the bank, so the distance seq - base is
  // never formed whole. The upper bits are compared against seq[15:4] and
  // seq[15:4] - 1, which the grant stage computes ahead.
  assign low_distance = seq[3:0] - base[3:0];
  assign borrow = seq[3:0] < base[3:0];
  assign at_base = seq == base;
  assign in_map = low_distance != 4'd0
               && base[15:4] == (borrow ? seq_high_down : seq[15:4]);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      offset_bit[i] = low_distance == 4'(i + 1);
    end
  end

  assign offset_free = (map & offset_bit) == 15'd0;

  // run of received numbers above base, each end from its own reduction
  always_comb begin
    for (int j = 0; j < 15; j++) begin
      first_clear[j] = !map[j] && &(map | ~15'((1 << j) - 1));
    end
    first_clear[15] = &map;
  end

  // Each bit of the shifted map and of the new base is one AND-OR over the run's end, written as
  // a reduction so that it is built as a tree and not as a chain.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      advanced_map[i] = |(first_clear[14:0] & 15'(map >> (i + 1)));
    end
  end

  // At base, base equals seq, so every new base seq + 1 + j is formed from
  // seq ahead and the run picks one.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      low_sum[j] = {1'b0, seq[3:0]} + 5'(j + 1);
      for (int b = 0; b < 5; b++) begin
        low_sum_bit[b][j] = low_sum[j][b];
      end
    end
    for (int b = 0; b < 5; b++) begin
      low_next[b] = |(first_clear & low_sum_bit[b]);
    end
  end

  assign advanced_base = {low_next[4] ? seq_high_up : seq[15:4], low_next[3:0]};

  // verdict and new entry
  assign accept = enable && (at_base || (in_map && offset_free));

  // The map takes the offset's bit whenever the offset is in the window. A duplicate finds that
  // bit set already, so the new entry needs no wait for offset_free, and only the verdict does.
  always_comb begin
    next_entry = entry;
    if (!enable) begin
      if (!seen) begin
        next_entry[16] = 1'b1;
        next_entry[15:0] = seq;
      end
    end else if (at_base) begin
      next_entry = {1'b1, advanced_map, advanced_base};
    end else if (in_map) begin
      next_entry[30:16] = map | offset_bit;
    end
  end

  assign changed = enable ? at_base || (in_map && offset_free) : !seen;

endmodule
