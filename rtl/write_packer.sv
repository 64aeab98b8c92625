// Write data packer
module write_packer #(
  parameter int WORDS = 4,
  parameter int INDEX_BITS = $clog2(WORDS),
  parameter int SEQ_BITS = INDEX_BITS + 1,
  parameter int TAG_BITS = 3,
  parameter int ENTRIES = 8,
  parameter int ROW_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  // writes found by the offset loop, one word at a time
  input  logic                    write_push,
  input  logic [TAG_BITS-1:0]     write_tag,
  input  logic [1:0]              write_count,
  input  logic [2:0][SEQ_BITS+8:0] write_desc,
  output logic                    room,
  output logic                    busy,
  output logic                    need_valid,
  output logic [SEQ_BITS-1:0]     need,
  output logic [ROW_BITS-1:0]     end_row,

  // start buffer
  input  logic [WORDS-1:0][511:0] word_data,
  input  logic [SEQ_BITS-1:0]     head_seq,
  input  logic [SEQ_BITS-1:0]     tail_seq,
  input  logic [INDEX_BITS:0]     word_count,
  input  logic [WORDS-1:0][TAG_BITS-1:0] word_tag,
  input  logic [WORDS-1:0]        word_eop,
  input  logic                    incoming_valid,
  input  logic [TAG_BITS-1:0]     incoming_tag,
  input  logic                    incoming_eop,
  input  logic [TAG_BITS-1:0]     dispatch_tag,

  // rows towards the write data queue
  output logic                    row_valid,
  output logic [511:0]            row_data,
  output logic                    row_last
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int DESC_BITS = SEQ_BITS + 9;

  // a word's writes: first data word, data offset and data slots of each
  typedef struct packed {
    logic [TAG_BITS-1:0]            tag;
    logic [1:0]                     count;
    logic [2:0][DESC_BITS-1:0]      desc;
  } entry_t;

  // descriptor FIFO, shifting so the oldest two entries sit in fixed places
  entry_t [ENTRIES-1:0]  fifo;
  logic [COUNT_BITS-1:0] stored;
  entry_t                current;
  entry_t                arriving;
  logic                  have_current;
  logic                  have_following;
  logic                  push;
  logic                  pop;

  assign push = write_push & ~hold;
  assign arriving = {write_tag, write_count, write_desc};
  assign current = fifo[0];
  assign have_current = (stored != '0);
  assign have_following = (stored > COUNT_BITS'(1));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fifo
    entry_t shifted;

    if (i + 1 < ENTRIES) begin : g_shift
      assign shifted = fifo[i + 1];
    end else begin : g_last
      assign shifted = fifo[i];
    end

    // the write place comes from the registered count alone, pop selects late
    always_ff @(posedge clk) begin
      if (pop) begin
        fifo[i] <= (push && COUNT_BITS'(i + 1) == stored) ? arriving : shifted;
      end else if (push && COUNT_BITS'(i) == stored) begin
        fifo[i] <= arriving;
      end
    end
  end

  logic [COUNT_BITS-1:0] stored_next;

  assign stored_next = stored + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      room <= 1'b0;
    end else begin
      stored <= stored_next;
      room <= (stored_next != COUNT_BITS'(ENTRIES));
    end
  end

  // current write, held in its own registers to keep the FIFO off the row decision
  logic [1:0]           index;
  logic [DESC_BITS-1:0] desc_next;
  logic [2:0]           offset;
  logic [SEQ_BITS-1:0]  word;
  logic [5:0]           slots;

  assign need_valid = have_current;
  assign need = word;

  // words of the current row in the start buffer
  logic [1:0][SEQ_BITS-1:0] lookup;
  logic [1:0]          present;
  logic [TAG_BITS-1:0] row_tag;
  logic                row_eop;

  assign lookup[0] = word;
  assign lookup[1] = word + SEQ_BITS'(1);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [SEQ_BITS-1:0] relative;
      logic                incoming_word;
      relative = lookup[i] - head_seq;
      incoming_word = incoming_valid & (lookup[i] == tail_seq);
      present[i] = ((INDEX_BITS+1)'(relative) < word_count) | incoming_word;
    end
  end

  assign row_tag = (incoming_valid && word == tail_seq) ? incoming_tag : word_tag[word[INDEX_BITS-1:0]];
  assign row_eop = (incoming_valid && word == tail_seq) ? incoming_eop : word_eop[word[INDEX_BITS-1:0]];

  // A row waits for its words. A word of another frame ends the write early,
  // which happens only in a frame that is dropped.
  logic       active;
  logic       need_next;
  logic       skip;
  logic       ready;
  logic       emit;
  logic       last;
  logic       finish;
  logic       entry_done;
  logic [3:0] valid_slots;

  assign active = have_current & (current.tag == dispatch_tag);
  assign need_next = (offset != 3'd0) & (slots > 6'd8 - {3'd0, offset});
  assign skip = present[0] & (row_tag != current.tag);
  assign ready = present[0] & ~skip & (~need_next | row_eop | present[1]);
  assign emit = active & ready & ~hold;
  assign last = (slots <= 6'd8) | row_eop;
  assign finish = active & ~hold & (skip | (ready & last));
  assign entry_done = finish & (index + 2'd1 == current.count);
  assign pop = entry_done;
  assign valid_slots = (slots >= 6'd8) ? 4'd8 : slots[3:0];

  assign busy = (have_current & (current.tag == dispatch_tag)
                 & ~(entry_done & ~(have_following & (fifo[1].tag == dispatch_tag))))
              | (write_push & (write_tag == dispatch_tag));

  // Count the rows, which gives the write data queue's row position behind
  // the last row of the cycle
  logic [ROW_BITS-1:0] rows;
  logic [ROW_BITS-1:0] rows_up;

  assign rows_up = rows + 1'b1;
  assign end_row = emit ? rows_up : rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows <= '0;
    end else if (emit) begin
      rows <= rows_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 2'd0;
    end else if (finish) begin
      index <= entry_done ? 2'd0 : index + 2'd1;
    end
  end

  // next write: the same word's next one, else the next word's first
  always_comb begin
    if (!entry_done) begin
      desc_next = index[0] ? current.desc[2] : current.desc[1];
    end else if (have_following) begin
      desc_next = fifo[1].desc[0];
    end else begin
      desc_next = arriving.desc[0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish || (!have_current && push)) begin
      word <= have_current ? desc_next[DESC_BITS-1:9] : arriving.desc[0][DESC_BITS-1:9];
      offset <= have_current ? desc_next[8:6] : arriving.desc[0][8:6];
      slots <= have_current ? desc_next[5:0] : arriving.desc[0][5:0];
    end else if (emit) begin
      word <= word + SEQ_BITS'(1);
      slots <= slots - 6'd8;
    end
  end

  // row select, one-hot
  logic             select_valid;
  logic [WORDS-1:0] select_first;
  logic [WORDS-1:0] select_second;
  logic [7:0]       select_offset;
  logic [7:0]       select_mask;
  logic             select_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (!hold) begin
      select_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      select_first <= WORDS'(1) << lookup[0][INDEX_BITS-1:0];
      select_second <= WORDS'(1) << lookup[1][INDEX_BITS-1:0];
      select_offset <= 8'd1 << offset;
      select_mask <= 8'hff >> (4'd8 - valid_slots);
      select_last <= last;
    end
  end

  // rotate to data slot 0, slots past the data zero
  logic [511:0]      first_word;
  logic [511:0]      second_word;
  logic [15:0][63:0] window;
  logic [7:0][63:0]  row;

  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      first_word = first_word | (word_data[i] & {512{select_first[i]}});
      second_word = second_word | (word_data[i] & {512{select_second[i]}});
    end
  end

  assign window = {second_word, first_word};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row[k] = '0;
      for (int o = 0; o < 8; o++) begin
        row[k] = row[k] | (window[o + k] & {64{select_offset[o] & select_mask[k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (!hold) begin
      row_valid <= select_valid;
    end
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (~hold & select_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row;
    row_last <= select_last;
  end

endmodule
