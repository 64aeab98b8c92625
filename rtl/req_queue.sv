// Speculative request queue
module req_queue #(
  // A queue position is {row, macro}, or the row alone when every entry is
  // a whole row (FIXED_SLOTS = MACROS), so PTR_BITS is 10, 9 and 7 for the
  // read, header and data queues. FIXED_SLOTS = 0 takes an entry's length
  // from its opcode.
  parameter int MACROS = 6,
  parameter int IN_ENTRIES = 4,
  parameter int ENTRY_SLOTS = 4,
  parameter int PTR_BITS = 10,
  parameter int FIXED_SLOTS = 0,
  parameter int COMMITS = 32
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

  import txd_pkg::*;

  localparam int ROW_BITS = 7;
  localparam int ROWS = 1 << ROW_BITS;
  localparam bit ROW_MODE = FIXED_SLOTS == MACROS;
  localparam int MAC_BITS = $clog2(MACROS);
  localparam int RING = ROWS * MACROS;
  localparam int IN_MAX = IN_ENTRIES * ENTRY_SLOTS;
  // Reads and atomics arrive up to four a word and drain at one or two a
  // cycle, so their staging FIFO holds three cycles of input, not two.
  localparam int STAGE = FIXED_SLOTS == 0 ? 3 * IN_ENTRIES : 2 * IN_ENTRIES;
  localparam int STAGE_BITS = $clog2(STAGE + 1);
  localparam int BUF_ROWS = 4;
  localparam int BUF_ROW_BITS = $clog2(BUF_ROWS);
  localparam int BUFFER = BUF_ROWS * MACROS;
  localparam int LEN_BITS = $clog2(ENTRY_SLOTS + 1);
  localparam int STEP_BITS = $clog2(2 * MACROS + 1);
  localparam int COUNT_BITS = $clog2(RING + 1);
  localparam int SUM_BITS = $clog2(IN_MAX + 1);
  localparam int ENTRY_BITS = ENTRY_SLOTS * 64;
  localparam int COMMIT_BITS = $clog2(COMMITS);
  localparam int TOTAL_LIMIT = RING - 1 - 3 * IN_MAX;

  // Commit events keep arriving after in_ready falls, one for each frame that
  // already has entries here: 16 in the frame FIFO, the open frame, one for
  // the registered ready and the one held at the FIFO input. Stop taking
  // entries that early.
  localparam int COMMIT_LIMIT = COMMITS - 20;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [MAC_BITS-1:0] mac;
  } pos_t;

  // position plus at most MACROS slots
  function automatic pos_t step(pos_t pos, logic [STEP_BITS-1:0] count);
    logic [STEP_BITS-1:0] total;
    pos_t                 result;
    total = STEP_BITS'(pos.mac) + count;
    if (total >= STEP_BITS'(MACROS)) begin
      result.row = pos.row + 1'b1;
      result.mac = MAC_BITS'(total - STEP_BITS'(MACROS));
    end else begin
      result.row = pos.row;
      result.mac = MAC_BITS'(total);
    end
    if (ROW_MODE) begin
      result.mac = '0;
    end
    return result;
  endfunction

  function automatic logic [BUFFER-1:0] rotate(logic [BUFFER-1:0] hot, int count);
    return (hot << count) | (hot >> (BUFFER - count));
  endfunction

  // entry length from the command slot
  function automatic logic [LEN_BITS-1:0] entry_length(logic [3:0] opcode);
    if (FIXED_SLOTS != 0) begin
      return LEN_BITS'(FIXED_SLOTS);
    end
    case (opcode)
      OP_READ: return LEN_BITS'(2);
      OP_FETCH_ADD: return LEN_BITS'(3);
      OP_SWAP: return LEN_BITS'(3);
      OP_CMP_SWAP: return LEN_BITS'(4);
      default: return LEN_BITS'(2);
    endcase
  endfunction

  // write pointer
  logic [IN_ENTRIES-1:0]               accept;
  logic [IN_ENTRIES-1:0][LEN_BITS-1:0] in_length;
  logic [SUM_BITS-1:0]                 accepted_slots;
  logic [SUM_BITS-1:0]                 accepted_slots_q;
  pos_t                                write_pos;
  pos_t                                write_next;
  pos_t [IN_MAX:0]                     write_candidate;

  // staging FIFO
  logic [STAGE-1:0][ENTRY_BITS-1:0]    stage_data;
  logic [STAGE-1:0][LEN_BITS-1:0]      stage_length;
  logic [STAGE-1:0]                    stage_last;
  logic [STAGE-1:0]                    stage_head;
  logic [STAGE-1:0]                    stage_second;
  logic [STAGE-1:0]                    stage_tail;
  logic [STAGE-1:0]                    stage_write;
  logic [STAGE-1:0][ENTRY_BITS-1:0]    stage_input;
  logic [STAGE-1:0][LEN_BITS-1:0]      stage_input_length;
  logic [STAGE-1:0]                    stage_input_last;
  logic [STAGE_BITS-1:0]               stage_count;
  logic [STAGE_BITS-1:0]               accepted_entries;
  logic                                has_first;
  logic                                has_second;
  logic                                take_second;

  // selected slots, one row's worth
  logic [ENTRY_BITS-1:0]               first_data;
  logic [ENTRY_BITS-1:0]               second_data;
  logic [LEN_BITS-1:0]                 first_length;
  logic [LEN_BITS-1:0]                 second_length;
  logic                                first_last;
  logic [MACROS-1:0][63:0]             sequence_data;
  logic [MACROS-1:0][63:0]             row_data;
  logic [STEP_BITS-1:0]                row_count;
  logic [MACROS-1:0]                   row_fill;
  logic                                row_valid;
  logic                                row_last;

  // macros and fetch
  pos_t                                drain_pos;
  pos_t                                drain_next;
  logic [ROW_BITS-1:0]                 drain_row_up;
  logic [MACROS-1:0]                   drain_active;
  logic [MACROS-1:0][ROW_BITS-1:0]     drain_row;
  logic [MACROS-1:0][63:0]             drain_data;
  logic [MACROS-1:0]                   write_enable;
  logic                                bypass;
  pos_t                                fetch_pos;
  logic [ROW_BITS-1:0]                 fetch_row_up;
  logic                                fetch_same_row;
  logic                                fetch_next_row;
  logic                                fetch_full;
  logic                                room;
  logic [MACROS-1:0]                   read_enable;
  logic [MACROS-1:0][ROW_BITS-1:0]     read_row;
  logic [MACROS-1:0][63:0]             read_data;
  logic [MACROS-1:0]                   flight_valid;
  logic [MACROS-1:0][BUF_ROW_BITS-1:0] flight_row;
  logic                                flight_last;
  logic                                fetch_last;

  // slot buffer
  logic [BUFFER-1:0][63:0]             buffer;
  logic [BUFFER-1:0][LEN_BITS-1:0]     buffer_length;
  logic [BUFFER-1:0]                   buffer_valid;
  logic [BUFFER-1:0]                   buffer_fill;
  logic [BUFFER-1:0]                   buffer_free;
  logic [BUF_ROWS-1:0]                 buffer_last;

  // read side
  pos_t                                head_pos;
  logic [BUFFER-1:0]                   head_hot;
  pos_t                                next_pos;
  logic [BUFFER-1:0]                   next_hot;
  logic [ENTRY_SLOTS-1:0][63:0]        entry_slot;
  logic [LEN_BITS-1:0]                 next_length;
  logic                                present;
  logic                                load;
  logic                                transfer;
  logic                                retire;
  logic                                queue_valid;
  logic                                queue_drop;
  logic                                queue_ready;
  logic [ENTRY_BITS-1:0]               queue_data;
  logic                                queue_last;
  logic                                out_loaded;
  logic [LEN_BITS-1:0]                 out_length;
  logic [COUNT_BITS-1:0]               total;
  logic [STEP_BITS-1:0]                consumed_q;

  // commits
  pos_t                                limit;
  pos_t                                last_pos;
  pos_t                                commit_pos;
  logic [COMMITS-1:0]                  commit_kind;
  pos_t [COMMITS-1:0]                  commit_end;
  logic [COMMIT_BITS-1:0]              commit_read;
  logic [COMMIT_BITS-1:0]              commit_write;
  logic [COMMIT_BITS-1:0]              commit_tail;
  logic                                tail_kind;
  logic [COMMIT_BITS:0]                commit_count;
  logic                                event_new;
  logic                                commit_empty;
  logic                                direct;
  logic                                pop_accept;
  logic                                reject_apply;
  logic                                pop;
  logic                                merge;
  logic                                push_event;
  pos_t                                head_end;

  // skips
  logic                                skipping;
  pos_t                                skip_start;
  pos_t                                skip_end;
  logic                                skip_inside;
  logic                                skip_entered;
  logic                                skip_open;
  logic                                direct_q;
  logic                                skip_open_next;
  logic                                skipping_next;
  logic                                reject_wait;
  logic                                skip_done;
  logic                                next_rejected;
  logic                                next_accepted;

  // wr_ptr counts the entries accepted up to two cycles before, which is when
  // frame_commit takes it for a frame that ended
  if (ROW_MODE) begin : g_row_pointer
    assign wr_ptr = PTR_BITS'(write_pos.row);
    assign commit_pos = '{row: ROW_BITS'(commit_ptr), mac: '0};
  end else begin : g_slot_pointer
    assign wr_ptr = PTR_BITS'(write_pos);
    assign commit_pos = pos_t'(commit_ptr);
  end

  // accepted entries
  assign accept = in_valid & {IN_ENTRIES{in_ready}};

  always_comb begin
    accepted_slots = '0;
    accepted_entries = '0;
    for (int j = 0; j < IN_ENTRIES; j++) begin
      in_length[j] = FIXED_SLOTS != 0 ? LEN_BITS'(FIXED_SLOTS) : LEN_BITS'(in_slots[j]);
      if (accept[j]) begin
        accepted_slots = accepted_slots + SUM_BITS'(in_length[j]);
        accepted_entries = accepted_entries + 1'b1;
      end
    end
  end

  // write position after the slots accepted in the cycle before
  for (genvar s = 0; s <= IN_MAX; s++) begin : g_candidate
    logic [MAC_BITS+SUM_BITS:0] total_slots;

    assign total_slots = (MAC_BITS + SUM_BITS + 1)'(write_pos.mac) + (MAC_BITS + SUM_BITS + 1)'(s);
    assign write_candidate[s].row = write_pos.row + ROW_BITS'(total_slots / MACROS);
    assign write_candidate[s].mac = ROW_MODE ? '0 : MAC_BITS'(total_slots % MACROS);
  end

  assign write_next = write_candidate[accepted_slots_q];

  // place accepted entries at the FIFO tail in lane order
  always_comb begin
    logic [STAGE_BITS-1:0] rank;
    stage_write = '0;
    stage_input = '0;
    stage_input_length = '0;
    stage_input_last = '0;
    rank = '0;
    for (int j = 0; j < IN_ENTRIES; j++) begin
      logic [STAGE-1:0] target;
      target = '0;
      for (int r = 0; r < IN_ENTRIES; r++) begin
        if (rank == STAGE_BITS'(r)) begin
          target = (stage_tail << r) | (stage_tail >> (STAGE - r));
        end
      end
      if (accept[j]) begin
        stage_write = stage_write | target;
        for (int e = 0; e < STAGE; e++) begin
          if (target[e]) begin
            stage_input[e] = in_data[j];
            stage_input_length[e] = in_length[j];
            stage_input_last[e] = in_last[j];
          end
        end
        rank = rank + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < STAGE; e++) begin : g_stage
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] data;
    logic [LEN_BITS-1:0]   length;
    logic                  last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= stage_input[e];
      length <= stage_input_length[e];
      last <= stage_input_last[e];
    end

    assign stage_data[e] = data;
    assign stage_length[e] = length;
    assign stage_last[e] = last;
  end

  // oldest one or two entries
  assign stage_second = (stage_head << 1) | (stage_head >> (STAGE - 1));
  assign has_first = stage_count != '0;
  assign has_second = stage_count > STAGE_BITS'(1);

  always_comb begin
    first_data = '0;
    second_data = '0;
    first_length = '0;
    second_length = '0;
    first_last = 1'b0;
    for (int e = 0; e < STAGE; e++) begin
      if (stage_head[e]) begin
        first_data = first_data | stage_data[e];
        first_length = first_length | stage_length[e];
        first_last = first_last | stage_last[e];
      end
      if (stage_second[e]) begin
        second_data = second_data | stage_data[e];
        second_length = second_length | stage_length[e];
      end
    end
  end

  assign take_second = has_second && STEP_BITS'(first_length) + STEP_BITS'(second_length) <= STEP_BITS'(MACROS);

  // pack them into one row's worth of slots
  always_comb begin
    for (int p = 0; p < MACROS; p++) begin
      sequence_data[p] = '0;
      for (int q = 0; q < ENTRY_SLOTS; q++) begin
        if (p == q && LEN_BITS'(q) < first_length) begin
          sequence_data[p] = first_data[64*q +: 64];
        end
        if (p >= q && STEP_BITS'(p - q) == STEP_BITS'(first_length)) begin
          sequence_data[p] = second_data[64*q +: 64];
        end
      end
    end
  end

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (has_first),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= sequence_data;
    row_last <= first_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= STAGE'(1);
      stage_tail <= STAGE'(1);
      stage_count <= '0;
      row_valid <= 1'b0;
      row_count <= '0;
      row_fill <= '0;
    end else begin
      stage_tail <= (stage_tail << accepted_entries) | (stage_tail >> (STAGE_BITS'(STAGE) - accepted_entries));
      if (take_second) begin
        stage_head <= (stage_head << 2) | (stage_head >> (STAGE - 2));
      end else if (has_first) begin
        stage_head <= stage_second;
      end
      stage_count <= accepted_entries + (stage_count - STAGE_BITS'(has_first) - STAGE_BITS'(take_second));
      row_valid <= has_first;
      row_count <= '0;
      row_fill <= '0;
      if (has_first) begin
        row_count <= STEP_BITS'(first_length) + (take_second ? STEP_BITS'(second_length) : '0);
        for (int p = 0; p < MACROS; p++) begin
          row_fill[p] <= STEP_BITS'(p) < STEP_BITS'(first_length) + (take_second ? STEP_BITS'(second_length) : '0);
        end
      end
    end
  end

  // spread the row over the macros from the drain position
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      drain_data[m] = '0;
      drain_active[m] = 1'b0;
      for (int k = 0; k < MACROS; k++) begin
        if ((int'(drain_pos.mac) + k) % MACROS == m) begin
          drain_data[m] = row_data[k];
          drain_active[m] = row_fill[k];
        end
      end
      drain_row[m] = MAC_BITS'(m) < drain_pos.mac ? drain_row_up : drain_pos.row;
    end
  end

  assign drain_next = step(drain_pos, row_count);
  assign bypass = row_valid && fetch_pos == drain_pos && room;

  // Write the macros also when the row bypasses them. Nothing reads those
  // places before the drain writes them again, and no read is enabled while
  // the fetch stands at the drain position, so the write only keeps the
  // bypass decision off the long wires to the macros.
  assign write_enable = drain_active;

  // fetch of up to MACROS stored slots
  assign fetch_same_row = fetch_pos.row == drain_pos.row;
  assign fetch_next_row = fetch_row_up == drain_pos.row;
  assign fetch_full = !fetch_same_row && !(fetch_next_row && drain_pos.mac < fetch_pos.mac);

  always_comb begin
    room = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      logic mac_ahead;
      logic below_drain;
      mac_ahead = MAC_BITS'(m) >= fetch_pos.mac;
      below_drain = MAC_BITS'(m) < drain_pos.mac;
      read_row[m] = mac_ahead ? fetch_pos.row : fetch_row_up;
      if (mac_ahead) begin
        read_enable[m] = !fetch_same_row || below_drain;
      end else begin
        read_enable[m] = (!fetch_same_row && !fetch_next_row) || (fetch_next_row && below_drain);
      end
      for (int r = 0; r < BUF_ROWS; r++) begin
        if (read_row[m][BUF_ROW_BITS-1:0] == BUF_ROW_BITS'(r) && buffer_valid[r*MACROS+m]) begin
          room = 1'b0;
        end
      end
    end
    read_enable = read_enable & {MACROS{room}};
  end

  // queue macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1r1w_128x64 u_sram (
      .clk   (clk),
      .ren   (read_enable[m]),
      .raddr (read_row[m]),
      .rdata (read_data[m]),
      .wen   (write_enable[m]),
      .waddr (drain_row[m]),
      .wdata (drain_data[m])
    );
  end

  // last flags of whole rows
  if (ROW_MODE) begin : g_row_last
    logic [ROWS-1:0] last_of_row;

    always_ff @(posedge clk) begin
      if (row_valid && !bypass) begin
        last_of_row[drain_pos.row] <= row_last;
      end
    end

    assign fetch_last = last_of_row[fetch_pos.row];
  end else begin : g_no_last
    assign fetch_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      flight_row[m] <= read_row[m][BUF_ROW_BITS-1:0];
    end
    flight_last <= fetch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pos <= '0;
      drain_row_up <= ROW_BITS'(1);
      fetch_pos <= '0;
      fetch_row_up <= ROW_BITS'(1);
    end else begin
      drain_pos <= drain_next;
      drain_row_up <= drain_next.row + 1'b1;
      if (bypass) begin
        fetch_pos <= drain_next;
        fetch_row_up <= drain_next.row + 1'b1;
      end else if (room && fetch_full) begin
        fetch_pos.row <= fetch_row_up;
        fetch_row_up <= fetch_row_up + 1'b1;
      end else if (room) begin
        fetch_pos <= drain_pos;
        fetch_row_up <= drain_row_up;
      end
    end
  end

  // slot buffer, filled by reads or straight from the row register
  for (genvar r = 0; r < BUF_ROWS; r++) begin : g_buffer_row
    for (genvar m = 0; m < MACROS; m++) begin : g_buffer_slot
      logic                from_read;
      logic                from_stage;
      logic                gated_clk;
      logic [63:0]         data;
      logic [63:0]         slot;
      logic [LEN_BITS-1:0] length;

      assign from_read = flight_valid[m] && flight_row[m] == BUF_ROW_BITS'(r);
      assign from_stage = bypass && drain_active[m] && drain_row[m][BUF_ROW_BITS-1:0] == BUF_ROW_BITS'(r);
      assign buffer_fill[r*MACROS+m] = from_read || from_stage;
      assign data = from_read ? read_data[m] : drain_data[m];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (from_read || from_stage),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slot <= data;
      end

      if (FIXED_SLOTS == 0) begin : g_length
        always_ff @(posedge gated_clk) begin
          length <= entry_length(data[3:0]);
        end
      end else begin : g_fixed_length
        assign length = LEN_BITS'(FIXED_SLOTS);
      end

      assign buffer[r*MACROS+m] = slot;
      assign buffer_length[r*MACROS+m] = length;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < BUF_ROWS; r++) begin
      if (flight_valid[0] && flight_row[0] == BUF_ROW_BITS'(r)) begin
        buffer_last[r] <= flight_last;
      end
      if (bypass && drain_active[0] && drain_row[0][BUF_ROW_BITS-1:0] == BUF_ROW_BITS'(r)) begin
        buffer_last[r] <= row_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_free) | buffer_fill;
    end
  end

  // next entry behind the output register
  if (ROW_MODE) begin : g_row_entry
    logic [BUF_ROW_BITS-1:0] row;

    assign row = next_pos.row[BUF_ROW_BITS-1:0];
    assign next_length = buffer_length[row*MACROS];
    assign present = buffer_valid[row*MACROS];

    always_comb begin
      for (int k = 0; k < ENTRY_SLOTS; k++) begin
        entry_slot[k] = buffer[row*MACROS+k];
      end
    end
  end else begin : g_slot_entry
    logic [ENTRY_SLOTS-1:0] entry_present;

    always_comb begin
      next_length = FIXED_SLOTS != 0 ? LEN_BITS'(FIXED_SLOTS) : '0;
      for (int i = 0; i < BUFFER; i++) begin
        if (FIXED_SLOTS == 0 && next_hot[i]) begin
          next_length = next_length | buffer_length[i];
        end
      end
      present = |(next_hot & buffer_valid);
      for (int k = 0; k < ENTRY_SLOTS; k++) begin
        logic [BUFFER-1:0] hot;
        hot = rotate(next_hot, k);
        entry_slot[k] = '0;
        entry_present[k] = |(hot & buffer_valid);
        for (int i = 0; i < BUFFER; i++) begin
          if (hot[i]) begin
            entry_slot[k] = entry_slot[k] | buffer[i];
          end
        end
        if (LEN_BITS'(k) < next_length && !entry_present[k]) begin
          present = 1'b0;
        end
      end
    end
  end

  assign transfer = queue_valid && queue_ready;

  // Commits that the read side cannot apply at once pass a register on the
  // way into the FIFO, where they merge while a rejected frame waits.
  logic event_held;
  logic held_kind;
  pos_t held_end;

  assign event_new = commit_valid && commit_pos != last_pos;
  assign commit_empty = commit_count == '0 && !event_held;
  assign direct = event_new && commit_accept && commit_empty;
  assign head_end = commit_end[commit_read];
  assign pop_accept = commit_count != '0 && commit_kind[commit_read];

  // Take the oldest reject as the skip region as soon as the previous skip is
  // done, so that the accepts behind it retire at once. The region starts at
  // limit, because every commit before it has moved limit. A reject that
  // follows the region with no accept between extends it instead.
  assign reject_apply = commit_count != '0 && !commit_kind[commit_read] && !reject_wait;
  assign pop = pop_accept || reject_apply;
  assign merge = event_held && commit_count > (COMMIT_BITS + 1)'(1) && tail_kind == held_kind;
  assign push_event = event_held && !merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= 1'b0;
    end else begin
      event_held <= event_new && !direct;
    end
  end

  always_ff @(posedge clk) begin
    held_kind <= commit_accept;
    held_end <= commit_pos;
  end

  assign load = (!out_loaded || retire) && present;

  always_ff @(posedge clk) begin
    if (push_event) begin
      commit_kind[commit_write] <= held_kind;
      commit_end[commit_write] <= held_end;
    end
    if (merge) begin
      commit_end[commit_tail] <= held_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_read <= '0;
      commit_write <= '0;
      commit_tail <= '0;
      tail_kind <= 1'b0;
      commit_count <= '0;
      last_pos <= '0;
      limit <= '0;
    end else begin
      if (commit_valid) begin
        last_pos <= commit_pos;
      end
      if (push_event) begin
        commit_write <= commit_write + 1'b1;
        commit_tail <= commit_write;
        tail_kind <= held_kind;
      end
      if (pop) begin
        commit_read <= commit_read + 1'b1;
      end
      commit_count <= commit_count + (COMMIT_BITS + 1)'(push_event) - (COMMIT_BITS + 1)'(pop);
      if (direct) begin
        limit <= commit_pos;
      end else if (pop) begin
        limit <= head_end;
      end
    end
  end

  // Skip region
  // An entry is rejected when it starts the region, or when next_pos lies
  // past the region's start and short of its end. skip_inside tells the
  // second case from an entry ahead of the region: it holds once the first
  // entry of the region has been in the output register. The compares only
  // load the entry's flags, so no pointer waits for them.
  // A region that later rejects extend can grow past a whole ring while the
  // read side drops it, so skip_start is compared only until the region is
  // entered. After that, skip_end is the only position that the read side
  // meets, and it is never a ring or more ahead.
  assign skip_entered = skip_inside || (out_loaded && head_pos == skip_start);
  assign next_rejected = (skipping && ((!skip_inside && next_pos == skip_start)
                                       || (skip_entered && next_pos != skip_end)))
                         || (reject_apply && next_pos == limit);
  assign next_accepted = !next_rejected && (next_pos != limit || direct || pop_accept);
  assign skip_done = skipping && next_pos == skip_end;

  // region state, with the wait for the next reject registered
  always_comb begin
    skipping_next = skipping;
    skip_open_next = skip_open;
    if (reject_apply) begin
      skipping_next = 1'b1;
      skip_open_next = 1'b1;
    end else begin
      if (skip_done) begin
        skipping_next = 1'b0;
      end
      if (pop_accept || direct_q) begin
        skip_open_next = 1'b0;
      end
    end
  end

  // A direct accept clears skip_open a cycle late. No reject can reach the
  // FIFO head before then, because the FIFO was empty for the direct one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_q <= 1'b0;
      skipping <= 1'b0;
      skip_open <= 1'b0;
      reject_wait <= 1'b0;
      skip_inside <= 1'b0;
    end else begin
      direct_q <= direct;
      skipping <= skipping_next;
      skip_open <= skip_open_next;
      reject_wait <= skipping_next && !skip_open_next;
      skip_inside <= skipping && !skip_done && skip_entered;
    end
  end

  // A reject that extends a region which ends at next_pos starts a new one
  // there instead, so that skip_inside can clear.
  always_ff @(posedge clk) begin
    if (reject_apply && (!skipping || skip_done)) begin
      skip_start <= limit;
    end
    if (reject_apply) begin
      skip_end <= head_end;
    end
  end

  // slots leaving the buffer, sent or dropped
  assign retire = transfer || queue_drop;

  always_comb begin
    buffer_free = '0;
    if (retire) begin
      for (int k = 0; k < ENTRY_SLOTS; k++) begin
        if (LEN_BITS'(k) < out_length) begin
          buffer_free = buffer_free | rotate(head_hot, k);
        end
      end
    end
  end

  // read side state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pos <= '0;
      head_hot <= BUFFER'(1);
      next_pos <= '0;
      next_hot <= BUFFER'(1);
      out_loaded <= 1'b0;
      out_length <= '0;
      consumed_q <= '0;
    end else begin
      consumed_q <= '0;
      if (retire) begin
        consumed_q <= STEP_BITS'(out_length);
        head_pos <= next_pos;
        head_hot <= next_hot;
      end

      if (load) begin
        next_pos <= step(next_pos, STEP_BITS'(next_length));
        for (int n = 2; n <= ENTRY_SLOTS; n++) begin
          if (next_length == LEN_BITS'(n)) begin
            next_hot <= rotate(next_hot, n);
          end
        end
      end

      if (load) begin
        out_loaded <= 1'b1;
        out_length <= next_length;
      end else if (retire) begin
        out_loaded <= 1'b0;
        out_length <= '0;
      end
    end
  end

  // Output flags, with a copy of valid that drives only the pin
  // A rejected entry is dropped in the cycle after its flag is set, whatever
  // the merge does.
  logic queue_valid_next;
  logic queue_drop_next;
  logic queue_shown;

  always_comb begin
    queue_valid_next = queue_valid;
    queue_drop_next = 1'b0;
    if (load) begin
      queue_valid_next = next_accepted;
      queue_drop_next = next_rejected;
    end else if (retire) begin
      queue_valid_next = 1'b0;
    end else if (out_loaded) begin
      queue_valid_next = queue_valid || head_pos != limit || direct || pop_accept;
      queue_drop_next = reject_apply && head_pos == limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      queue_drop <= 1'b0;
      queue_shown <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_drop <= queue_drop_next;
      queue_shown <= queue_valid_next;
    end
  end

  // output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int k = 0; k < ENTRY_SLOTS; k++) begin
      queue_data[64*k +: 64] <= LEN_BITS'(k) < next_length ? entry_slot[k] : '0;
    end
    queue_last <= ROW_MODE && buffer_last[next_pos.row[BUF_ROW_BITS-1:0]];
  end

  // Output skid buffer
  // The merge's ready arrives late in the cycle, so it only loads skid_valid.
  // The queue advances on the registered room of the skid register, which
  // takes an entry that the merge refused and presents it until the transfer.
  // Each slot of the output mux has its own copy of skid_valid, to keep the
  // select off a wide fan-out.
  logic                  skid_valid;
  logic                  skid_shown;
  logic [ENTRY_SLOTS-1:0] skid_select;
  logic [ENTRY_BITS-1:0] skid_data;
  logic                  skid_last;
  logic                  skid_clk;

  assign queue_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_shown <= 1'b0;
      skid_select <= '0;
    end else begin
      skid_valid <= (skid_valid || queue_valid) && !out_ready;
      skid_shown <= (skid_valid || queue_valid) && !out_ready;
      skid_select <= {ENTRY_SLOTS{(skid_valid || queue_valid) && !out_ready}};
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (queue_valid && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= queue_data;
    skid_last <= queue_last;
  end

  assign out_valid = skid_shown || queue_shown;
  // Hold out_last low while nothing is offered, since its registers load only with data.
  assign out_last = out_valid && (skid_valid ? skid_last : queue_last);

  always_comb begin
    for (int k = 0; k < ENTRY_SLOTS; k++) begin
      out_data[64*k +: 64] = skid_select[k] ? skid_data[64*k +: 64] : queue_data[64*k +: 64];
    end
  end

  // Occupancy, added in two parts
  // The low four bits take the slots in and out, and their carry or borrow
  // selects the upper bits, plus or minus one, which are ready from the
  // register. A full-width adder of three operands misses the cycle.
  localparam int LOW_BITS = 4;

  logic signed [LOW_BITS+1:0]       low_sum;
  logic [COUNT_BITS-LOW_BITS-1:0]   high;
  logic [COUNT_BITS-1:0]            total_next;

  assign high = total[COUNT_BITS-1:LOW_BITS];
  assign low_sum = (LOW_BITS + 2)'(total[LOW_BITS-1:0]) + (LOW_BITS + 2)'(accepted_slots_q) - (LOW_BITS + 2)'(consumed_q);

  always_comb begin
    total_next[LOW_BITS-1:0] = low_sum[LOW_BITS-1:0];
    if (low_sum < 0) begin
      total_next[COUNT_BITS-1:LOW_BITS] = high - 1'b1;
    end else if (low_sum >= (1 << LOW_BITS)) begin
      total_next[COUNT_BITS-1:LOW_BITS] = high + 1'b1;
    end else begin
      total_next[COUNT_BITS-1:LOW_BITS] = high;
    end
  end

  // Staging room for each number of entries taken this cycle, from the
  // registers, so that the late accepts only select the result
  logic [IN_ENTRIES:0] stage_room;

  always_comb begin
    for (int a = 0; a <= IN_ENTRIES; a++) begin
      stage_room[a] = stage_count + STAGE_BITS'(a) - STAGE_BITS'(has_first) <= STAGE_BITS'(STAGE - IN_ENTRIES);
    end
  end

  // input ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pos <= '0;
      total <= '0;
      accepted_slots_q <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pos <= write_next;
      accepted_slots_q <= accepted_slots;
      total <= total_next;
      in_ready <= stage_room[accepted_entries]
                  && total <= COUNT_BITS'(TOTAL_LIMIT)
                  && commit_count <= (COMMIT_BITS + 1)'(COMMIT_LIMIT);
    end
  end

endmodule
