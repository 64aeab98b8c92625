// Offset loop and start buffer
module start_scan #(
  parameter int LANES = 4,
  parameter int WORDS = 4,
  parameter int INDEX_BITS = $clog2(WORDS),
  parameter int SEQ_BITS = INDEX_BITS + 1,
  parameter int TAG_BITS = 3,
  parameter int ROW_BITS = 7
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              hold,
  output logic                              upstream_hold,

  // decoded word
  input  logic                              in_valid,
  input  logic [511:0]                      in_data,
  input  logic                              in_sop,
  input  logic                              in_eop,
  input  logic [3:0]                        in_last_slots,
  input  logic [4:0]                        in_error,
  input  logic [7:0][4:0]                   in_parity,
  input  logic [9:0]                        in_src,
  input  logic [15:0]                       in_seq,
  input  logic [7:0][2:0]                   in_count,
  input  logic [7:0][3:0][2:0]              in_position,
  input  logic [7:0][5:0]                   in_carry,
  input  logic [7:0]                        in_length_ok,
  input  logic [7:0]                        in_cross_last,
  input  logic [7:0][1:0]                   in_keep,
  input  logic [7:0]                        in_command_ok,
  input  logic [7:0][1:0]                   in_write_count,
  input  logic [7:0][2:0][8:0]              in_write_list,

  // buffered words
  output logic [WORDS-1:0][511:0]           word_data,

  // starts towards the lanes, registered, and the three words they start in
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][WORDS*8-1:0]     lane_command,
  output logic [LANES-1:0][2:0][15:0]       lane_select,
  output logic                              lane_error,
  output logic [511:0]                      word_first,
  output logic [511:0]                      word_second,
  output logic [511:0]                      word_third,

  // frame end, registered with the starts
  output logic                              end_valid,
  output logic [6:0]                        end_error,
  output logic [9:0]                        end_src,
  output logic [15:0]                       end_seq,

  // frame close once the packer has emitted its last row, registered
  output logic                              close_valid,
  output logic [ROW_BITS-1:0]               close_row,

  // writes towards the packer
  output logic                              write_push,
  output logic [TAG_BITS-1:0]               write_tag,
  output logic [1:0]                        write_count,
  output logic [2:0][SEQ_BITS+8:0]          write_desc,
  input  logic                              packer_room,
  input  logic                              packer_busy,
  input  logic                              packer_need_valid,
  input  logic [SEQ_BITS-1:0]               packer_need,
  input  logic [ROW_BITS-1:0]               packer_end_row,

  // buffer directory for the packer
  output logic [SEQ_BITS-1:0]               head_seq,
  output logic [SEQ_BITS-1:0]               tail_seq,
  output logic [INDEX_BITS:0]               word_count,
  output logic [WORDS-1:0][TAG_BITS-1:0]    word_tag,
  output logic [WORDS-1:0]                  word_eop,
  output logic                              incoming_valid,
  output logic [TAG_BITS-1:0]               incoming_tag,
  output logic                              incoming_eop,
  output logic [TAG_BITS-1:0]               dispatch_tag
);

  // error bits: mac, parity, framing, oversize, header, request, length
  localparam int ERROR_PARITY = 1;
  localparam int ERROR_FRAMING = 2;
  localparam int ERROR_LENGTH = 6;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic            eop;
    logic [2:0]      total;
    logic [3:0][2:0] position;
    logic            cross_last;
    logic [7:0][1:0] keep;
    logic [7:0]      command_ok;
    logic [6:0]      end_error;
    logic [9:0]      src;
    logic [15:0]     seq;
  } word_info_t;

  // start buffer directory
  logic [SEQ_BITS-1:0]    head;
  logic [INDEX_BITS:0]    stored;
  logic [SEQ_BITS-1:0]    tail;
  logic                   full;
  logic [SEQ_BITS-1:0]    lag;
  logic [SEQ_BITS-1:0]    dispatch_distance;
  word_info_t [WORDS-1:0] info;
  logic [WORDS-1:0][6:0]  abort_error;
  logic [WORDS-1:0][2:0]  taken;

  // offset loop
  logic [5:0] remaining;
  logic [5:0] remaining_in;
  logic       start_here;
  logic [2:0] offset;
  logic [2:0] count_in;
  logic [5:0] remaining_next;
  logic       length_ok;
  logic       accept;

  assign remaining_in = in_sop ? 6'd1 : remaining;
  assign start_here = (remaining_in < 6'd8);
  assign offset = remaining_in[2:0];
  assign count_in = start_here ? in_count[offset] : 3'd0;
  assign remaining_next = start_here ? in_carry[offset] : remaining_in - 6'd8;
  assign length_ok = start_here ? in_length_ok[offset] : (remaining_in == {2'd0, in_last_slots});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 6'd0;
    end else if (accept) begin
      remaining <= remaining_next;
    end
  end

  // frame errors and header fields
  logic [6:0]  frame_error;
  logic        frame_any;
  logic [9:0]  frame_src;
  logic [15:0] frame_seq;
  logic [TAG_BITS-1:0] scan_tag;
  logic [6:0]  error_so_far;
  logic        any_so_far;
  logic [6:0]  error_now;
  logic [TAG_BITS-1:0] tag_now;

  assign error_so_far = in_sop ? 7'd0 : frame_error;
  assign any_so_far = ~in_sop & frame_any;
  assign tag_now = in_sop ? scan_tag + TAG_BITS'(1) : scan_tag;

  logic parity_error;

  always_comb begin
    parity_error = 1'b0;
    for (int k = 0; k < 8; k++) begin
      parity_error = parity_error | (^in_parity[k]);
    end
  end

  always_comb begin
    error_now = error_so_far | {2'd0, in_error};
    error_now[ERROR_PARITY] = error_now[ERROR_PARITY] | parity_error;
    if (in_eop && (!length_ok || (!any_so_far && count_in == 3'd0))) begin
      error_now[ERROR_LENGTH] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 7'd0;
      frame_any <= 1'b0;
      scan_tag <= '0;
    end else if (accept) begin
      frame_error <= error_now;
      frame_any <= any_so_far | (count_in != 3'd0);
      scan_tag <= tag_now;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_sop) begin
      frame_src <= in_src;
      frame_seq <= in_seq;
    end
  end

  // incoming word; a first word also closes an open frame with a framing error
  word_info_t incoming;
  logic [6:0] incoming_abort_error;

  always_comb begin
    incoming_abort_error = frame_error;
    incoming_abort_error[ERROR_FRAMING] = 1'b1;
  end

  always_comb begin
    incoming.tag = tag_now;
    incoming.eop = in_eop;
    incoming.total = count_in;
    incoming.position = in_position[offset];
    incoming.cross_last = start_here & in_cross_last[offset];
    incoming.keep = in_keep;
    incoming.command_ok = in_command_ok;
    incoming.end_error = error_now;
    incoming.src = in_sop ? in_src : frame_src;
    incoming.seq = in_sop ? in_seq : frame_seq;
  end

  // write descriptors of the incoming word
  logic [2:0][8:0] write_list;

  assign write_count = start_here ? in_write_count[offset] : 2'd0;
  assign write_list = in_write_list[offset];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [2:0] slot;
      slot = write_list[j][8:6];
      write_desc[j] = {tail + SEQ_BITS'(slot >= 3'd6), slot + 3'd2, write_list[j][5:0]};
    end
  end

  // acceptance into the start buffer
  assign accept = in_valid & ~hold & ~full & packer_room;
  assign upstream_hold = hold | (in_valid & (full | ~packer_room));

  assign write_push = accept & (write_count != 2'd0);
  assign write_tag = tag_now;

  assign head_seq = head;
  assign tail_seq = tail;
  assign word_count = stored;
  assign incoming_valid = accept;
  assign incoming_tag = tag_now;
  assign incoming_eop = in_eop;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      word_tag[i] = info[i].tag;
      word_eop[i] = info[i].eop;
    end
  end

  // candidate words for the lanes
  logic [SEQ_BITS-1:0] dispatch;
  logic [TAG_BITS-1:0] frame_tag;
  logic [2:0][SEQ_BITS-1:0] candidate;
  logic [2:0]          present;
  logic [2:0]          is_incoming;
  word_info_t          first;
  word_info_t          second;

  assign dispatch_tag = frame_tag;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      candidate[c] = dispatch + SEQ_BITS'(c);
      is_incoming[c] = accept & (lag == SEQ_BITS'(c));
      present[c] = (SEQ_BITS'(c) < lag) | is_incoming[c];
    end
  end

  logic [6:0] first_abort_error;
  logic [2:0] first_taken;

  assign first = is_incoming[0] ? incoming : info[candidate[0][INDEX_BITS-1:0]];
  assign first_abort_error = is_incoming[0] ? incoming_abort_error : abort_error[candidate[0][INDEX_BITS-1:0]];
  assign first_taken = is_incoming[0] ? 3'd0 : taken[candidate[0][INDEX_BITS-1:0]];
  assign second = is_incoming[1] ? incoming : info[candidate[1][INDEX_BITS-1:0]];

  // lane assignment
  logic       match;
  logic [2:0] left_first;
  logic       block_first;
  logic [2:0] avail_first;
  logic [2:0] take_first;
  logic       done_first;
  logic       usable_second;
  logic       block_second;
  logic [2:0] avail_second;
  logic [2:0] room_second;
  logic [2:0] take_second;
  logic       done_second;
  logic       end_abort;
  logic       end_first;
  logic       end_second;
  logic [1:0] advance;

  assign match = present[0] & (first.tag == frame_tag);
  assign left_first = first.total - first_taken;
  assign block_first = first.cross_last & ~present[1] & ~first.eop & (left_first != 3'd0);
  assign avail_first = left_first - {2'd0, block_first};
  assign take_first = !match ? 3'd0 : (avail_first > 3'(LANES)) ? 3'(LANES) : avail_first;
  assign done_first = match & (take_first == left_first);

  assign usable_second = done_first & ~first.eop & present[1] & (second.tag == first.tag);
  // the second word has no start taken yet, since starts go in frame order
  assign block_second = second.cross_last & ~present[2] & ~second.eop & (second.total != 3'd0);
  assign avail_second = second.total - {2'd0, block_second};
  assign room_second = 3'(LANES) - take_first;
  assign take_second = !usable_second ? 3'd0 : (avail_second > room_second) ? room_second : avail_second;
  assign done_second = usable_second & (take_second == second.total);

  // A frame ends for the lanes and the window request when its last start
  // is dispatched, and closes when the packer has also emitted its last row.
  // Until then the frame tag holds, so the lanes take no start of the next
  // frame. A frame cut short ends and closes at once.
  logic waiting;
  logic close;

  assign end_abort = present[0] & ~match & ~packer_busy & ~waiting;
  assign end_first = done_first & first.eop & ~waiting;
  assign end_second = done_second & second.eop & ~waiting;
  assign close = end_abort | ((end_first | end_second | waiting) & ~packer_busy);

  always_comb begin
    if (end_abort) begin
      advance = 2'd0;
    end else if (end_first) begin
      advance = 2'd1;
    end else if (end_second) begin
      advance = 2'd2;
    end else if (done_first && !first.eop) begin
      advance = (done_second && !second.eop) ? 2'd2 : 2'd1;
    end else begin
      advance = 2'd0;
    end
  end

  // Every frame carries a tag from the offset loop. The lanes and the packer
  // work on the dispatch tag only, so no cycle mixes two frames' entries, and a
  // first word with another tag closes a frame that had no last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch <= '0;
      frame_tag <= TAG_BITS'(1);
    end else if (!hold) begin
      dispatch <= dispatch + SEQ_BITS'(advance);
      if (close) begin
        frame_tag <= frame_tag + TAG_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (!hold) begin
      waiting <= (end_first | end_second | waiting) & packer_busy;
    end
  end

  // lane and frame end registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_error <= 1'b0;
      end_valid <= 1'b0;
      close_valid <= 1'b0;
    end else if (!hold) begin
      lane_valid <= dispatched;
      lane_error <= |(dispatched & ~base_ok);
      end_valid <= end_abort | end_first | end_second;
      close_valid <= close;
    end
  end

  logic [LANES-1:0][3:0] base_index;
  logic [LANES-1:0][INDEX_BITS+2:0] command_index;
  logic [LANES-1:0][1:0] base_keep;
  logic [LANES-1:0]      base_ok;
  logic [LANES-1:0]      dispatched;
  logic [2:0][WORDS-1:0] word_select;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] slot;
      if (3'(i) < take_first) begin
        slot = first.position[2'(first_taken + 3'(i))];
        base_index[i] = {1'b0, slot};
        command_index[i] = {candidate[0][INDEX_BITS-1:0], slot};
        base_keep[i] = first.keep[slot];
        base_ok[i] = first.command_ok[slot];
      end else begin
        slot = second.position[2'(3'(i) - take_first)];
        base_index[i] = {1'b1, slot};
        command_index[i] = {candidate[1][INDEX_BITS-1:0], slot};
        base_keep[i] = second.keep[slot];
        base_ok[i] = second.command_ok[slot];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      dispatched[i] = 3'(i) < take_first + take_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      // one select per head slot; the slots past a request select nothing
      for (int i = 0; i < LANES; i++) begin
        lane_command[i] <= (WORDS*8)'(1) << command_index[i];
        lane_select[i][0] <= 16'd1 << base_index[i];
        lane_select[i][1] <= base_keep[i][0] ? 16'd1 << base_index[i] : 16'd0;
        lane_select[i][2] <= base_keep[i][1] ? 16'd1 << base_index[i] : 16'd0;
      end
      for (int c = 0; c < 3; c++) begin
        word_select[c] <= WORDS'(1) << candidate[c][INDEX_BITS-1:0];
      end
      // the frame end fields are read only with end_valid, so the select skips the end conditions
      if (!match) begin
        end_error <= first_abort_error;
      end else if (first.eop) begin
        end_error <= first.end_error;
      end else begin
        end_error <= second.end_error;
      end
      close_row <= packer_end_row;
      end_src <= first.eop ? first.src : second.src;
      end_seq <= first.eop ? first.seq : second.seq;
    end
  end

  // words of the dispatched starts
  always_comb begin
    word_first = '0;
    word_second = '0;
    word_third = '0;
    for (int i = 0; i < WORDS; i++) begin
      word_first = word_first | (word_data[i] & {512{word_select[0][i]}});
      word_second = word_second | (word_data[i] & {512{word_select[1][i]}});
      word_third = word_third | (word_data[i] & {512{word_select[2][i]}});
    end
  end

  // retirement, up to two words a cycle
  logic [SEQ_BITS-1:0] need_distance;
  logic                retire_one;
  logic                retire_two;

  // words behind the lanes
  assign dispatch_distance = SEQ_BITS'(stored) - lag;
  assign need_distance = packer_need - head;
  assign retire_one = (stored != '0) & (dispatch_distance != '0)
                    & (~packer_need_valid | (need_distance != '0));
  assign retire_two = retire_one & (stored > (INDEX_BITS+1)'(1)) & (dispatch_distance > SEQ_BITS'(1))
                    & (~packer_need_valid | (need_distance > SEQ_BITS'(1)));

  logic [INDEX_BITS:0] stored_next;

  assign stored_next = stored + (INDEX_BITS+1)'(accept) - (INDEX_BITS+1)'(retire_one) - (INDEX_BITS+1)'(retire_two);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      full <= 1'b0;
      lag <= '0;
    end else if (!hold) begin
      head <= head + SEQ_BITS'(retire_one) + SEQ_BITS'(retire_two);
      tail <= tail + SEQ_BITS'(accept);
      stored <= stored_next;
      full <= (stored_next == (INDEX_BITS+1)'(WORDS));
      lag <= lag + SEQ_BITS'(accept) - SEQ_BITS'(advance);
    end
  end

  // word information
  always_ff @(posedge clk) begin
    if (!hold) begin
      for (int i = 0; i < WORDS; i++) begin
        if (accept && tail[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
          info[i] <= incoming;
          abort_error[i] <= incoming_abort_error;
          if (is_incoming[0]) begin
            taken[i] <= take_first;
          end else if (is_incoming[1]) begin
            taken[i] <= take_second;
          end else begin
            taken[i] <= 3'd0;
          end
        end else if (present[0] && !is_incoming[0] && candidate[0][INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
          taken[i] <= first_taken + take_first;
        end else if (present[1] && !is_incoming[1] && candidate[1][INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
          taken[i] <= take_second;
        end
      end
    end
  end

  // word data, one clock gate per word
  logic [WORDS-1:0] word_clk;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (tail[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    logic [511:0] stored_word;

    always_ff @(posedge word_clk[i]) begin
      stored_word <= in_data;
    end

    assign word_data[i] = stored_word;
  end

endmodule
