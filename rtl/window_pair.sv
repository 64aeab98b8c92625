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

  // grant stage
  logic [1:0]                pick_index;
  logic                      granted;
  logic [4:0][7:0]           candidate_row;
  logic [4:0][7:0]           compare_row;
  logic [4:0][SLOTS-1:0]     candidate_hit;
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
  logic                      near;
  logic [SLOTS-1:0]          busy;
  logic [2:0][SLOTS-1:0]     victim_option;
  logic [2:0]                victim_free;
  logic [2:0][7:0]           victim_option_row;
  logic [2:0][63:0]          victim_option_data;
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
  logic [1:0][63:0]          bank_wdata;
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
  logic                      read_near;
  logic [31:0]               read_wdata;
  logic [63:0]               read_row;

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
  logic [63:0]               decide_row;
  logic [11:0]               seq_high_up;
  logic [11:0]               seq_high_down;
  logic [31:0]               entry;
  logic [1:0]                rule_accept;
  logic [1:0]                rule_changed;
  logic [1:0][31:0]          rule_entry;
  logic [1:0][31:0]          new_entry;
  logic                      decide_changed;
  logic [63:0]               new_row;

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
  // of the read stage for the slot being filled.
  assign fill = read_valid && !read_hit ? read_slot : '0;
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
        candidate_hit[c][k] = (slot_live[k] && slot_row[k] == compare_row[c]) || (fill[k] && fill_match[c]);
      end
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
    near = 1'b0;
    half = csr_grant && csr_entry[0];
    seq = '0;
    tag = '0;
    for (int c = 0; c < 5; c++) begin
      row = row | (select[c] ? candidate_row[c] : 8'd0);
      slot = slot | (select[c] ? candidate_slot[c] : '0);
      hit = hit | (select[c] && candidate_any_hit[c]);
      miss = miss | (select[c] && !candidate_any_hit[c]);
      near = near | (select[c] && candidate_near[c]);
    end
    for (int p = 0; p < 4; p++) begin
      half = half | (select[p] && port_entry[p][0]);
      seq = seq | (select[p] ? port_seq[p] : 16'd0);
      tag = tag | (select[p] ? port_tag[p] : 4'd0);
    end
  end

  // The victim skips the slots of the read and decide stages, because
  // their checks still write them. The eviction would otherwise carry a
  // stale row, and the later write would land in a slot that is reused.
  // Slots and the pointer are one-hot, and each of the three options
  // reads its row and data while the busy test settles.
  assign busy = (read_valid ? read_slot : '0) | (decide_valid ? decide_slot : '0);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      victim_option[i] = SLOTS'({victim_pointer, victim_pointer} >> (SLOTS - i));
      victim_free[i] = (victim_option[i] & busy) == '0;
      victim_option_row[i] = '0;
      victim_option_data[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        victim_option_row[i] = victim_option_row[i] | (victim_option[i][k] ? slot_row[k] : 8'd0);
        victim_option_data[i] = victim_option_data[i] | (victim_option[i][k] ? slot_data[k] : 64'd0);
      end
    end
  end

  always_comb begin
    if (victim_free[0]) begin
      victim = victim_option[0];
      victim_row = victim_option_row[0];
      victim_data = victim_option_data[0];
    end else if (victim_free[1]) begin
      victim = victim_option[1];
      victim_row = victim_option_row[1];
      victim_data = victim_option_data[1];
    end else begin
      victim = victim_option[2];
      victim_row = victim_option_row[2];
      victim_data = victim_option_data[2];
    end
  end

  assign victim_dirty = (victim & slot_valid & slot_dirty) != '0;

  // Each requester's bank pins are formed as if it were granted, from registers alone, and the
  // one-hot grant picks one set last. A miss reads the holding bank and writes a dirty victim to
  // the other one.
  always_comb begin
    for (int c = 0; c < 5; c++) begin
      candidate_any_hit[c] = candidate_hit[c] != '0;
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
      bank_wdata[b] = init_done ? victim_data : 64'd0;
    end
  end

  sram_1p_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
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

  always_ff @(posedge clk) begin
    location_row <= victim_row;
    location_bank <= !near;
  end

  // Location bits, cleared by the sweep. They are held twice, for ports 0 and 1 and for the rest,
  // which halves the load on each bit of the read.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (!init_done) begin
        location[copy][sweep_row] <= 1'b0;
      end else if (location_update) begin
        location[copy][location_row] <= location_bank;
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
        if (decide_valid && decide_changed && decide_slot[k]) begin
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
      decide_valid <= 1'b0;
    end else begin
      read_valid <= granted;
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
    read_near <= near;
    read_wdata <= csr_wdata;
  end

  // A check of the same slot one stage ahead takes the row from the decide
  // stage, whose write reaches the cache only at the end of this cycle.
  // That row is selected last, because it settles last.
  assign read_bypass = read_hit && decide_valid && (decide_slot & read_slot) != '0;

  always_comb begin
    read_row = '0;
    for (int k = 0; k < SLOTS; k++) begin
      read_row = read_row | (read_slot[k] ? slot_data[k] : 64'd0);
    end
    if (!read_hit) begin
      read_row = bank_rdata[read_near];
    end
    if (read_bypass) begin
      read_row = new_row;
    end
  end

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
    decide_row <= read_row;
  end

  // Both halves are decided, and each byte of the new row takes its source from a register of its
  // own, so that no select drives a whole half.
  for (genvar h = 0; h < 2; h++) begin : g_half
    window_rule u_rule (
      .entry         (decide_row[32*h+31:32*h]),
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
          new_entry[h][8*i +: 8] = decide_row[32*h+8*i +: 8];
        end
      end
    end
  end

  assign entry = decide_half ? decide_row[63:32] : decide_row[31:0];
  assign decide_changed = decide_csr ? decide_we : rule_changed[decide_half];
  assign new_row = {new_entry[1], new_entry[0]};

  // cache row write, one gate per slot
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (decide_valid && decide_slot[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clk[k]) begin
      data <= new_row;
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
