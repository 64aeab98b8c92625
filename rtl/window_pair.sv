// Source-window bank pair
module window_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic [7:0]       sweep_row,

  // port requests for this pair, source bits [9:1], and the grant to one of them
  input  logic [3:0][8:0]  port_entry,
  input  logic [3:0][15:0] port_seq,
  input  logic [3:0][3:0]  port_tag,
  input  logic [3:0][15:0] port_low_select,
  input  logic [3:0][15:0] port_high_select,
  input  logic [3:0]       port_grant,

  // register access for this pair, and its grant
  input  logic             csr_we,
  input  logic [8:0]       csr_entry,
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
  logic [2:0]                victim_pointer;
  logic [1:0][255:0]         location;
  logic                      location_update;
  logic [7:0]                location_row;
  logic                      location_bank;

  // grant stage
  logic [1:0]                pick_index;
  logic                      granted;
  logic [4:0][7:0]           candidate_row;
  logic [4:0][SLOTS-1:0]     candidate_hit;
  logic [4:0]                candidate_near;
  logic [4:0][15:0]          low_select;
  logic [4:0][15:0]          high_select;
  logic [4:0]                location_match;
  logic [4:0]                select;
  logic [7:0]                row;
  logic                      half;
  logic [15:0]               seq;
  logic [3:0]                tag;
  logic [SLOTS-1:0]          hit_vector;
  logic                      hit;
  logic [2:0]                hit_slot;
  logic                      near;
  logic [1:0]                holds;
  logic [1:0]                reads;
  logic [2:0]                victim;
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
  logic [2:0]                read_slot;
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
  logic [2:0]                decide_slot;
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

  // cache lookup and location for every requester
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_row[c] = port_entry[c][8:1];
      low_select[c] = port_low_select[c];
      high_select[c] = port_high_select[c];
    end
    candidate_row[4] = csr_entry[8:1];
    low_select[4] = csr_low_select;
    high_select[4] = csr_high_select;
    for (int c = 0; c < 5; c++) begin
      for (int k = 0; k < SLOTS; k++) begin
        candidate_hit[c][k] = slot_valid[k] && slot_row[k] == candidate_row[c];
      end
      location_match[c] = location_update && location_row == candidate_row[c];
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
    hit_vector = '0;
    holds = '0;
    half = csr_grant && csr_entry[0];
    seq = '0;
    tag = '0;
    for (int c = 0; c < 5; c++) begin
      row = row | (select[c] ? candidate_row[c] : 8'd0);
      hit_vector = hit_vector | (select[c] ? candidate_hit[c] : '0);
      holds[0] = holds[0] | (select[c] && !candidate_near[c]);
      holds[1] = holds[1] | (select[c] && candidate_near[c]);
    end
    for (int p = 0; p < 4; p++) begin
      half = half | (select[p] && port_entry[p][0]);
      seq = seq | (select[p] ? port_seq[p] : 16'd0);
      tag = tag | (select[p] ? port_tag[p] : 4'd0);
    end
  end

  assign hit = hit_vector != '0;
  assign near = holds[1];

  // Each bank takes its own copy of near == b, which halves the load on the latest signal of the
  // stage. Without a grant both holds bits are low, and bank 0 is set to read as for near low.
  assign reads[0] = holds[0] || !granted;
  assign reads[1] = holds[1];

  always_comb begin
    hit_slot = '0;
    for (int k = 0; k < SLOTS; k++) begin
      hit_slot = hit_slot | (hit_vector[k] ? 3'(k) : 3'd0);
    end
  end

  // The victim skips the slots of the read and decide stages, because
  // their checks still write them. The eviction would otherwise carry a
  // stale row, and the later write would land in a slot that is reused.
  always_comb begin
    logic [2:0] candidate;
    logic found;
    victim = victim_pointer;
    found = 1'b0;
    for (int i = 0; i < 3; i++) begin
      candidate = victim_pointer + 3'(i);
      if (!found && !(read_valid && read_slot == candidate) && !(decide_valid && decide_slot == candidate)) begin
        victim = candidate;
        found = 1'b1;
      end
    end
  end

  assign miss = granted && !hit;
  assign evict = miss && slot_valid[victim] && slot_dirty[victim];
  assign victim_row = slot_row[victim];
  assign victim_data = slot_data[victim];

  // Miss read from the holding bank, eviction write to the other one. Each bank's inputs are
  // formed for both values of near, which selects last because it settles last.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (reads[b]) begin
        bank_ce[b] = !init_done || miss;
        bank_we[b] = !init_done;
        bank_addr[b] = init_done ? row : sweep_row;
      end else begin
        bank_ce[b] = !init_done || evict;
        bank_we[b] = !init_done || evict;
        bank_addr[b] = init_done ? victim_row : sweep_row;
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
      victim_pointer <= '0;
    end else begin
      if (miss) begin
        slot_valid[victim] <= 1'b1;
        slot_dirty[victim] <= 1'b0;
        victim_pointer <= victim + 3'd1;
      end
      if (decide_valid && decide_changed) begin
        slot_dirty[decide_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      slot_row[victim] <= row;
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
    read_slot <= hit ? hit_slot : victim;
    read_hit <= hit;
    read_near <= near;
    read_wdata <= csr_wdata;
  end

  // A check of the same slot one stage ahead takes the row from the decide
  // stage, whose write reaches the cache only at the end of this cycle.
  always_comb begin
    if (!read_hit) begin
      read_row = bank_rdata[read_near];
    end else if (decide_valid && decide_slot == read_slot) begin
      read_row = new_row;
    end else begin
      read_row = slot_data[read_slot];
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
    decide_slot <= read_slot;
    decide_wdata <= read_wdata;
    decide_row <= read_row;
  end

  // decide both halves, so that the half select comes last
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

    assign new_entry[h] = decide_half != 1'(h) ? decide_row[32*h+31:32*h]
                        : !decide_csr ? rule_entry[h]
                        : decide_we ? decide_wdata : decide_row[32*h+31:32*h];
  end

  assign entry = decide_half ? decide_row[63:32] : decide_row[31:0];
  assign decide_changed = decide_csr ? decide_we : rule_changed[decide_half];
  assign new_row = {new_entry[1], new_entry[0]};

  // cache row write, one gate per slot
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (decide_valid && decide_slot == 3'(k)),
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
