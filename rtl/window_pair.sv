// Source-window bank pair
module window_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic [7:0]       sweep_row,

  // port requests for this pair, source bits [9:1], and the grant to one of them
  input  logic [3:0][8:0]  port_entry,
  input  logic [3:0][7:0]  port_compare_row,
  input  logic [3:0][15:0] port_seq,
  input  logic [3:0][3:0]  port_tag,
  input  logic [3:0][15:0] port_low_select,
  input  logic [3:0][15:0] port_high_select,
  input  logic [3:0]       port_grant,

  // register access for this pair, and its grant
  input  logic             csr_we,
  input  logic [8:0]       csr_entry,
  input  logic [7:0]       csr_compare_row,
  input  logic [31:0]      csr_wdata,
  input  logic [15:0]      csr_low_select,
  input  logic [15:0]      csr_high_select,
  input  logic             csr_grant,

  // decide stage
  output logic             done_valid,
  output logic             done_csr,
  output logic [1:0]       done_port,
  output logic [3:0]       done_tag,
  output logic             done_accept,
  output logic [31:0]      done_entry
);

  localparam int SLOTS = 8;

  // cache and location bits
  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          slot_dirty;
  logic [SLOTS-1:0][7:0]     slot_row;
  logic [SLOTS-1:0][63:0]    slot_data;
  logic [SLOTS-1:0]          slot_clk;
  logic [SLOTS-1:0]          victim_pointer;
  logic [1:0][255:0]         location;
  logic                      location_update;
  logic [7:0]                location_row;
  logic                      location_bank;
  logic [15:0]               location_low;
  logic [15:0]               location_high;
  logic [15:0]               location_value;
  logic [15:0]               sweep_low;
  logic [15:0]               sweep_high;
  logic [15:0]               update_low;

  // grant stage
  logic [1:0]                pick_index;
  logic                      granted;
  logic [4:0][7:0]           candidate_row;
  logic [4:0][7:0]           compare_row;
  logic [4:0][SLOTS-1:0]     candidate_hit;
  logic [4:0][SLOTS-1:0]     candidate_live_hit;
  logic                      filling;
  logic [4:0]                candidate_near;
  logic [4:0][15:0]          low_select;
  logic [4:0][15:0]          high_select;
  logic [4:0]                location_match;
  logic [SLOTS-1:0]          fill;
  logic [SLOTS-1:0]          slot_live;
  logic [4:0]                fill_match;
  logic [4:0]                candidate_any_hit;
  logic [4:0][SLOTS-1:0]     candidate_slot;
  logic [4:0][1:0]           candidate_ce;
  logic [4:0][1:0]           candidate_we;
  logic [4:0][1:0][7:0]      candidate_addr;
  logic [4:0]                select;
  logic [7:0]                row;
  logic                      half;
  logic [15:0]               seq;
  logic [3:0]                tag;
  logic [SLOTS-1:0]          slot;
  logic                      hit;
  logic [SLOTS-1:0]          next_pointer;
  logic [SLOTS-1:0]          next_busy;
  logic [SLOTS-1:0]          next_dirty;
  logic [SLOTS-1:0][63:0]    next_data;
  logic [3:0][SLOTS-1:0]     next_option;
  logic [1:0][SLOTS-1:0]     next_choice;
  logic [1:0][7:0]           next_choice_row;
  logic [1:0][SLOTS-1:0]     choice;
  logic [1:0]                choice_dirty;
  logic [1:0][7:0]           choice_row;
  logic                      choice_taken;
  logic [SLOTS-1:0]          victim;
  logic                      victim_dirty;
  logic                      miss;
  logic                      evict;
  logic [7:0]                victim_row;
  logic [63:0]               victim_data;

  // banks
  logic [1:0]                bank_ce;
  logic [1:0]                bank_we;
  logic [1:0][7:0]           bank_addr;
  logic [63:0]               bank_wdata;
  logic [1:0]                command_ce;
  logic [1:0]                command_we;
  logic [1:0][7:0]           command_addr;
  logic [63:0]               command_wdata;
  logic                      bank_clk;
  logic [1:0][63:0]          bank_rdata;

  // read stage
  logic                      read_valid;
  logic                      read_clk;
  logic                      read_csr;
  logic                      read_we;
  logic [1:0]                read_port;
  logic [3:0]                read_tag;
  logic [15:0]               read_seq;
  logic                      read_half;
  logic [7:0]                read_address;
  logic [SLOTS-1:0]          read_slot;
  logic                      read_bypass;
  logic                      read_hit;
  logic [4:0]                read_select;
  logic [4:0]                read_candidate_near;
  logic                      read_from_bank1;
  logic [31:0]               read_wdata;
  logic [63:0]               read_row;
  logic [63:0]               read_bank_row;

  // decide stage
  logic                      decide_valid;
  logic                      decide_clk;
  logic                      decide_csr;
  logic                      decide_we;
  logic [1:0]                decide_port;
  logic [3:0]                decide_tag;
  logic [15:0]               decide_seq;
  logic                      decide_half;
  logic [1:0][3:0]           decide_take_rule;
  logic [1:0][3:0]           decide_take_wdata;
  logic [SLOTS-1:0]          decide_slot;
  logic [31:0]               decide_wdata;
  logic [7:0]                decide_take_result;
  logic [7:0]                decide_take_bank;
  logic [7:0]                decide_take_cache;
  logic [63:0]               decide_row;
  logic [63:0]               decide_bank_row;
  logic [63:0]               decide_entry_row;
  logic [11:0]               seq_high_up;
  logic [11:0]               seq_high_down;
  logic [31:0]               entry;
  logic [1:0]                rule_accept;
  logic [1:0]                rule_changed;
  logic [1:0][31:0]          rule_entry;
  logic [1:0][31:0]          new_entry;
  logic                      decide_changed;
  logic [63:0]               new_row;

  // write-back stage
  logic [SLOTS-1:0]          result_slot;
  logic                      result_changed;
  logic [63:0]               result_row;
  logic [63:0]               result_entry;

  // granted port
  always_comb begin
    pick_index = '0;
    for (int p = 0; p < 4; p++) begin
      pick_index = pick_index | (port_grant[p] ? 2'(p) : 2'd0);
    end
  end

  assign granted = csr_grant || port_grant != 4'd0;
  assign select = {csr_grant, port_grant};

  // The slot of a miss is filled in the read stage, a cycle after its grant, so that no miss
  // decides a register write in the grant stage. A lookup in that cycle compares with the row
  // of the read stage for the slot being filled. The fill has a register of its own (filling), so
  // that the lookups do not wait for read_valid and read_hit.
  assign fill = filling ? read_slot : '0;
  assign slot_live = slot_valid & ~fill;

  // Cache lookup and location for every requester. The lookups compare a copy of each row that
  // serves them alone.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_row[c] = port_entry[c][8:1];
      compare_row[c] = port_compare_row[c];
      low_select[c] = port_low_select[c];
      high_select[c] = port_high_select[c];
    end
    candidate_row[4] = csr_entry[8:1];
    compare_row[4] = csr_compare_row;
    low_select[4] = csr_low_select;
    high_select[4] = csr_high_select;
    for (int c = 0; c < 5; c++) begin
      fill_match[c] = read_address == compare_row[c];
      for (int k = 0; k < SLOTS; k++) begin
        candidate_live_hit[c][k] = slot_live[k] && slot_row[k] == compare_row[c];
        candidate_hit[c][k] = candidate_live_hit[c][k] || (fill[k] && fill_match[c]);
      end
      candidate_any_hit[c] = candidate_live_hit[c] != '0 || (filling && fill_match[c]);
      location_match[c] = location_update && location_row == compare_row[c];
    end
  end

  // The location bit is read with both halves of the row decoded as it was registered, so that
  // no row bit drives the whole 256-way select.
  always_comb begin
    logic [15:0] column;
    for (int c = 0; c < 5; c++) begin
      for (int i = 0; i < 16; i++) begin
        column[i] = (low_select[c] & location[c / 2 == 0 ? 0 : 1][16*i +: 16]) != 16'd0;
      end
      candidate_near[c] = location_match[c] ? location_bank : (high_select[c] & column) != 16'd0;
    end
  end

  // granted request
  always_comb begin
    row = '0;
    slot = '0;
    hit = 1'b0;
    miss = 1'b0;
    half = csr_grant && csr_entry[0];
    seq = '0;
    tag = '0;
    for (int c = 0; c < 5; c++) begin
      row = row | (select[c] ? candidate_row[c] : 8'd0);
      slot = slot | (select[c] ? candidate_slot[c] : '0);
      hit = hit | (select[c] && candidate_any_hit[c]);
      miss = miss | (select[c] && !candidate_any_hit[c]);
    end
    for (int p = 0; p < 4; p++) begin
      half = half | (select[p] && port_entry[p][0]);
      seq = seq | (select[p] ? port_seq[p] : 16'd0);
      tag = tag | (select[p] ? port_tag[p] : 4'd0);
    end
  end

  // The victim is chosen a cycle ahead, from the pointer and the slots as they will be after this
  // cycle's fill and write-back. It skips the slots that will be in the decide and write-back
  // stages, because their checks still write them: the eviction would otherwise carry a stale
  // row, and the later write would land in a slot that is reused. Two choices are held, because
  // the slot that enters the read stage is known only at the end of the grant, and the second
  // stands in when the first has entered it.
  assign next_pointer = filling ? {read_slot[SLOTS-2:0], read_slot[SLOTS-1]} : victim_pointer;
  assign next_busy = (read_valid ? read_slot : '0) | (decide_valid ? decide_slot : '0);
  assign next_dirty = slot_dirty | (result_changed ? result_slot : '0);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_data[k] = result_slot[k] ? result_row : slot_data[k];
    end
  end

  always_comb begin
    logic found;
    logic second;
    next_choice = '0;
    found = 1'b0;
    second = 1'b0;
    for (int i = 0; i < 4; i++) begin
      next_option[i] = SLOTS'({next_pointer, next_pointer} >> (SLOTS - i));
      if ((next_option[i] & next_busy) == '0) begin
        if (!found) begin
          next_choice[0] = next_option[i];
          found = 1'b1;
        end else if (!second) begin
          next_choice[1] = next_option[i];
          second = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice <= {SLOTS'(2), SLOTS'(1)};
      choice_dirty <= '0;
    end else begin
      choice <= next_choice;
      for (int i = 0; i < 2; i++) begin
        choice_dirty[i] <= (next_choice[i] & slot_valid & next_dirty) != '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_choice_row[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        next_choice_row[i] = next_choice_row[i] | (next_choice[i][k] ? slot_row[k] : 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    choice_row <= next_choice_row;
  end

  // second choice when the first has entered the read stage
  assign choice_taken = read_valid && (choice[0] & read_slot) != '0;

  always_comb begin
    if (choice_taken) begin
      victim = choice[1];
      victim_row = choice_row[1];
      victim_dirty = choice_dirty[1];
    end else begin
      victim = choice[0];
      victim_row = choice_row[0];
      victim_dirty = choice_dirty[0];
    end
  end

  // The victim's data are final in this cycle, because no stage that writes its slot is left, and
  // they go to the command register. Each choice selects its data from registers.
  always_comb begin
    logic [1:0][63:0] choice_data;
    for (int i = 0; i < 2; i++) begin
      choice_data[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        choice_data[i] = choice_data[i] | (choice[i][k] ? slot_data[k] : 64'd0);
      end
    end
    victim_data = choice_taken ? choice_data[1] : choice_data[0];
  end

  // Each requester's bank command is formed as if it were granted, from registers alone, and the
  // one-hot grant picks one set last. A miss reads the holding bank and writes a dirty victim to
  // the other one.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      candidate_slot[c] = candidate_any_hit[c] ? candidate_hit[c] : victim;
      for (int b = 0; b < 2; b++) begin
        if (candidate_near[c] == 1'(b)) begin
          candidate_ce[c][b] = !candidate_any_hit[c];
          candidate_we[c][b] = 1'b0;
          candidate_addr[c][b] = candidate_row[c];
        end else begin
          candidate_ce[c][b] = !candidate_any_hit[c] && victim_dirty;
          candidate_we[c][b] = !candidate_any_hit[c] && victim_dirty;
          candidate_addr[c][b] = victim_row;
        end
      end
    end
  end

  assign evict = miss && victim_dirty;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = !init_done;
      bank_we[b] = !init_done;
      bank_addr[b] = init_done ? 8'd0 : sweep_row;
      for (int c = 0; c < 5; c++) begin
        bank_ce[b] = bank_ce[b] | (select[c] && candidate_ce[c][b]);
        bank_we[b] = bank_we[b] | (select[c] && candidate_we[c][b]);
        bank_addr[b] = bank_addr[b] | (select[c] ? candidate_addr[c][b] : 8'd0);
      end
    end
  end

  assign bank_wdata = init_done ? victim_data : 64'd0;

  // The bank pins are driven from these registers alone. The banks sample them on the falling
  // edge, half way through the read stage, so that the registered command costs no cycle and the
  // read data still reach the decide register at the end of that stage.
  always_ff @(posedge clk) begin
    command_ce <= bank_ce;
    command_we <= bank_we;
    command_addr <= bank_addr;
    command_wdata <= bank_wdata;
  end

  assign bank_clk = !clk;

  sram_1p_256x64 u_bank0 (
    .clk   (bank_clk),
    .ce    (command_ce[0]),
    .we    (command_we[0]),
    .addr  (command_addr[0]),
    .wdata (command_wdata),
    .rdata (bank_rdata[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk   (bank_clk),
    .ce    (command_ce[1]),
    .we    (command_we[1]),
    .addr  (command_addr[1]),
    .wdata (command_wdata),
    .rdata (bank_rdata[1])
  );

  // The location bit of an evicted row is written a cycle later, to keep
  // the 256-way decode off the grant path. Lookups in that cycle take the
  // new bit from the update register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      location_update <= 1'b0;
    end else begin
      location_update <= evict;
    end
  end

  // The update also holds its row decoded in halves and its bit once for every 16 rows, so that
  // each location bit is written through one AND-OR of registers.
  always_ff @(posedge clk) begin
    location_row <= victim_row;
    location_bank <= bank_we[1];
    location_low <= 16'd1 << victim_row[3:0];
    location_high <= 16'd1 << victim_row[7:4];
    location_value <= {16{bank_we[1]}};
  end

  // The pair follows the sweep with a decoded row of its own. It leaves reset in the same cycle as
  // the copy's counter and steps with it, and its low half clears after row 255, when the copy
  // ends the sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_low <= 16'd1;
      sweep_high <= 16'd1;
    end else if (sweep_low[15] && sweep_high[15]) begin
      sweep_low <= 16'd0;
    end else begin
      sweep_low <= {sweep_low[14:0], sweep_low[15]};
      if (sweep_low[15]) begin
        sweep_high <= {sweep_high[14:0], sweep_high[15]};
      end
    end
  end

  assign update_low = location_update ? location_low : 16'd0;

  // Location bits, cleared by the sweep. They are held twice, for ports 0 and 1 and for the rest,
  // which halves the load on each bit of the read.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (sweep_high[i] && sweep_low[j]) begin
            location[copy][16*i+j] <= 1'b0;
          end else if (location_high[i] && update_low[j]) begin
            location[copy][16*i+j] <= location_value[i];
          end
        end
      end
    end
  end

  // cache state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      victim_pointer <= SLOTS'(1);
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (fill[k]) begin
          slot_valid[k] <= 1'b1;
          slot_dirty[k] <= 1'b0;
        end
        if (result_changed && result_slot[k]) begin
          slot_dirty[k] <= 1'b1;
        end
      end
      if (fill != '0) begin
        victim_pointer <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (fill[k]) begin
        slot_row[k] <= read_address;
      end
    end
  end

  // grant to read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      filling <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid <= granted;
      filling <= miss;
      decide_valid <= read_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_csr <= csr_grant;
    read_we <= csr_we;
    read_port <= pick_index;
    read_tag <= tag;
    read_seq <= seq;
    read_half <= half;
    read_address <= row;
    read_slot <= slot;
    read_hit <= hit;
    read_wdata <= csr_wdata;
    read_select <= select;
    read_candidate_near <= candidate_near;
  end

  // A check of the same slot one stage ahead takes its row from the decide stage's result in the
  // next cycle. A check two stages ahead reads the slot as the write-back leaves it.
  assign read_bypass = read_hit && decide_valid && (decide_slot & read_slot) != '0;

  always_comb begin
    read_row = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_row = read_row | (read_slot[k] ? next_data[k] : 64'd0);
    end
  end

  // The bank data arrive late in the stage and pass one select alone. It is formed again from the
  // grant and every requester's location bit, which keeps it off the grant stage's path.
  assign read_from_bank1 = (read_select & read_candidate_near) != 5'd0;
  assign read_bank_row = read_from_bank1 ? bank_rdata[1] : bank_rdata[0];

  // read to decide register
  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    decide_csr <= read_csr;
    decide_we <= read_we;
    decide_port <= read_port;
    decide_tag <= read_tag;
    decide_seq <= read_seq;
    seq_high_up <= read_seq[15:4] + 12'd1;
    seq_high_down <= read_seq[15:4] - 12'd1;
    decide_half <= read_half;
    for (int h = 0; h < 2; h++) begin
      decide_take_rule[h] <= {4{!read_csr && read_half == 1'(h)}};
      decide_take_wdata[h] <= {4{read_csr && read_we && read_half == 1'(h)}};
    end
    decide_slot <= read_slot;
    decide_wdata <= read_wdata;
    decide_take_result <= {8{read_bypass}};
    decide_take_bank <= {8{!read_hit}};
    decide_take_cache <= {8{read_hit && !read_bypass}};
    decide_row <= read_row;
    decide_bank_row <= read_bank_row;
  end

  // The entry comes from the previous check's result, the bank or the cache, each byte picked by
  // registers of its own. The result closes the loop of back-to-back checks of one row through
  // one select.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      decide_entry_row[8*i +: 8] = decide_take_result[i] ? result_entry[8*i +: 8] : 8'd0;
      decide_entry_row[8*i +: 8] = decide_entry_row[8*i +: 8] | (decide_take_bank[i] ? decide_bank_row[8*i +: 8] : 8'd0);
      decide_entry_row[8*i +: 8] = decide_entry_row[8*i +: 8] | (decide_take_cache[i] ? decide_row[8*i +: 8] : 8'd0);
    end
  end

  // Both halves are decided, and each byte of the new row takes its source from a register of its
  // own, so that no select drives a whole half.
  for (genvar h = 0; h < 2; h++) begin : g_half
    window_rule u_rule (
      .entry         (decide_entry_row[32*h+31:32*h]),
      .seq           (decide_seq),
      .seq_high_up   (seq_high_up),
      .seq_high_down (seq_high_down),
      .accept        (rule_accept[h]),
      .changed       (rule_changed[h]),
      .next_entry    (rule_entry[h])
    );

    for (genvar i = 0; i < 4; i++) begin : g_byte
      always_comb begin
        if (decide_take_rule[h][i]) begin
          new_entry[h][8*i +: 8] = rule_entry[h][8*i +: 8];
        end else if (decide_take_wdata[h][i]) begin
          new_entry[h][8*i +: 8] = decide_wdata[8*i +: 8];
        end else begin
          new_entry[h][8*i +: 8] = decide_entry_row[32*h+8*i +: 8];
        end
      end
    end
  end

  assign entry = decide_half ? decide_entry_row[63:32] : decide_entry_row[31:0];
  assign decide_changed = decide_csr ? decide_we : rule_changed[decide_half];
  assign new_row = {new_entry[1], new_entry[0]};

  // The decide stage's result is registered once and written to its slot a cycle later, so that
  // the rule drives one register and not every slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_slot <= '0;
      result_changed <= 1'b0;
    end else begin
      result_slot <= decide_valid ? decide_slot : '0;
      result_changed <= decide_valid && decide_changed;
    end
  end

  // The result is held twice, once for the next check's entry alone and once for the slots.
  always_ff @(posedge clk) begin
    result_row <= new_row;
    result_entry <= new_row;
  end

  // cache row write, one gate per slot
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_slot[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clk[k]) begin
      data <= result_row;
    end

    assign slot_data[k] = data;
  end

  assign done_valid = decide_valid;
  assign done_csr = decide_csr;
  assign done_port = decide_port;
  assign done_tag = decide_tag;
  assign done_accept = rule_accept[decide_half] && !decide_csr;
  assign done_entry = entry;

endmodule
