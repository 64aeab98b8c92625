// Zofingen-TXD top-level testbench
module txd_tb;

  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  localparam int REGISTER_TIMEOUT = 400;
  localparam int LATENCY_BOUND = 18;
  localparam int FEED_DEPTH = 48;

  // clocks and resets
  real core_period_ns = 0.68;
  real mgmt_period_ns = 4.0;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.68;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.13;
    forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // design pins
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;
  logic [15:0] serdes_rx_p = 16'hA5C3;
  logic [15:0] serdes_rx_n = 16'h5A3C;

  logic fab_wh_valid;
  logic fab_wh_ready = 1'b0;
  logic [127:0] fab_wh_data;
  logic [1:0] fab_wh_port;
  logic fab_wd_valid;
  logic fab_wd_ready = 1'b0;
  logic [511:0] fab_wd_data;
  logic fab_wd_last;
  logic [1:0] fab_wd_port;
  logic fab_ra_valid;
  logic fab_ra_ready = 1'b0;
  logic [255:0] fab_ra_data;
  logic [1:0] fab_ra_port;
  logic fab_flush;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  zofingen_txd dut (
    .core_clk     (core_clk),
    .mgmt_clk     (mgmt_clk),
    .core_rst_n   (core_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .serdes_rx_p  (serdes_rx_p),
    .serdes_rx_n  (serdes_rx_n),
    .fab_wh_valid (fab_wh_valid),
    .fab_wh_ready (fab_wh_ready),
    .fab_wh_data  (fab_wh_data),
    .fab_wh_port  (fab_wh_port),
    .fab_wd_valid (fab_wd_valid),
    .fab_wd_ready (fab_wd_ready),
    .fab_wd_data  (fab_wd_data),
    .fab_wd_last  (fab_wd_last),
    .fab_wd_port  (fab_wd_port),
    .fab_ra_valid (fab_ra_valid),
    .fab_ra_ready (fab_ra_ready),
    .fab_ra_data  (fab_ra_data),
    .fab_ra_port  (fab_ra_port),
    .fab_flush    (fab_flush),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err)
  );

  // reference state
  scoreboard board = new;
  window_table window = new;
  port_tracker trackers [4];
  logic [9:0] node_id = '0;
  logic [9:0] configured_node_id = '0;
  int next_sequence [SOURCES];
  tracked_frame last_record [4];
  int words_seen [4];
  int sop_cycle [4];
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 200000;

  // groups of frames whose window outcome depends on a free grant order
  int one_of_group [int];
  bit one_of_checked [int];
  int prefix_group = -1;
  int prefix_source = -1;
  bit prefix_per_port = 0;
  int next_group = 0;
  int history_source = -1;
  logic [31:0] history [$];
  // frames of a raced source closed at the MAC pins, by port, with striped sequence numbers
  int race_source = -1;
  int race_closed [4] = '{0, 0, 0, 0};
  // frames on their way while NODE_ID changes, one switch group a port
  bit node_race = 0;
  logic [9:0] node_race_old = '0;
  logic [9:0] node_race_new = '0;
  int node_race_group = -1;
  tracked_frame node_race_records [$];

  // fabric ready, free or waiting for a transfer on the other write stream
  typedef enum int {
    LINK_FREE,
    LINK_DATA_AFTER_HEADER,
    LINK_HEADER_AFTER_BURST
  } link_t;

  localparam int LINK_STALL_BOUND = 64;
  link_t ready_link = LINK_FREE;
  int headers_taken = 0;
  int bursts_taken = 0;
  int link_stall = 0;
  int link_stall_longest = 0;

  // write data waiting for its headers when a core reset reaches the fabric
  int flush_beats = 0;
  int flush_whole_bursts = 0;

  // cycles of a register access in which every port has words waiting at the MAC
  bit saturation_watch = 0;
  int saturation_cycles = 0;
  int saturated_cycles = 0;

  // last rise of reg_ack
  realtime ack_rise_time = 0;
  int ack_rise_cycle = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      trackers[p] = new(p);
      words_seen[p] = 0;
    end
    foreach (next_sequence[s])
      next_sequence[s] = 0;
  end

  // progress and failure
  function automatic void note(string message);
    $display("[%t] %s: %s", $realtime, test_name, message);
  endfunction

  // core reset as the design sees it, two flops behind the pin
  int cycle = 0;
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic mgmt_sync1 = 1'b1;
  logic mgmt_sync2 = 1'b1;
  bit monitors_on = 0;
  bit mgmt_reset_seen = 0;
  bit reset_flushed = 0;
  int cycles_since_reset = 0;
  int core_resets = 0;
  int core_reset_end_cycle = 0;
  realtime core_reset_start_time = 0;

  always @(posedge core_clk) begin
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge mgmt_clk) begin
    mgmt_sync1 <= mgmt_rst_n;
    mgmt_sync2 <= mgmt_sync1;
    if (!mgmt_sync2)
      mgmt_reset_seen <= 1;
  end

  // fabric monitor
  logic previous_ra_valid = 0;
  logic previous_ra_ready = 0;
  logic [257:0] previous_ra = '0;
  logic previous_wh_valid = 0;
  logic previous_wh_ready = 0;
  logic [129:0] previous_wh = '0;
  logic previous_wd_valid = 0;
  logic previous_wd_ready = 0;
  logic [514:0] previous_wd = '0;
  bit previous_in_reset = 1;
  int stream_busy [3] = '{0, 0, 0};
  bit trace_frames = 0;
  bit trace_fabric = 0;
  bit burst_started = 0;
  tracked_frame prefix_records [$];

  // Round robin on fab_ra and fab_wh, checked after a stall of 32 cycles or more with few requests
  // waiting. A port that then holds six or more requests has two words in its merge registers. Once the three words granted
  // before the stall ended have left, no grant may pass such a port until both words are gone.
  localparam int STALL_CYCLES = 32;
  localparam int STALL_BACKLOG = 6;
  localparam int STALL_GRANTED = 3;
  localparam int REQUEST_AGE = 32;
  int stall_length [2] = '{0, 0};
  int rotation_skip [2] = '{0, 0};
  int known_words [2][4];
  int previous_grant [2] = '{-1, -1};
  int rotation_checks [2] = '{0, 0};

  function automatic bit any_known(int stream);
    for (int p = 0; p < 4; p++)
      if (known_words[stream][p] > 0)
        return 1;
    return 0;
  endfunction

  function automatic void forget_words(int stream);
    for (int p = 0; p < 4; p++)
      known_words[stream][p] = 0;
  endfunction

  function automatic int old_requests(int stream, int port);
    int count;
    count = 0;
    if (stream == 0) begin
      foreach (board.ra_expect[port][k])
        if (board.ra_expect[port][k].owner.state != FRAME_MAYBE &&
            board.ra_expect[port][k].owner.last_word_cycle + REQUEST_AGE <= cycle)
          count++;
    end
    else begin
      foreach (board.wh_expect[port][k])
        if (board.wh_expect[port][k].owner.state != FRAME_MAYBE &&
            board.wh_expect[port][k].owner.last_word_cycle + REQUEST_AGE <= cycle)
          count++;
    end
    return count;
  endfunction

  // no word waits at the MAC and every queue is far from its limits, so that no partition is stalled
  function automatic bit quiet_ports();
    for (int p = 0; p < 4; p++)
      if (mac_queue[p].size() != 0 || board.ra_expect[p].size() + board.wh_expect[p].size() > 24)
        return 0;
    return 1;
  endfunction

  function automatic void track_stall(int stream, bit ready);
    int backlogged;
    if (!ready) begin
      stall_length[stream]++;
      return;
    end
    if (stall_length[stream] >= STALL_CYCLES && quiet_ports()) begin
      backlogged = 0;
      for (int p = 0; p < 4; p++) begin
        known_words[stream][p] = (old_requests(stream, p) >= STALL_BACKLOG) ? 2 : 0;
        backlogged += (known_words[stream][p] > 0);
      end
      rotation_skip[stream] = (backlogged >= 2) ? STALL_GRANTED : 0;
      if (backlogged < 2)
        forget_words(stream);
    end
    stall_length[stream] = 0;
  endfunction

  function automatic void check_rotation(int stream, int port);
    int candidate;
    if (rotation_skip[stream] > 0) begin
      rotation_skip[stream]--;
      previous_grant[stream] = port;
      return;
    end
    if (any_known(stream)) begin
      for (int step = 1; step < 4; step++) begin
        candidate = (previous_grant[stream] + step) % 4;
        if (candidate == port)
          break;
        if (known_words[stream][candidate] > 0) begin
          bench_error($sformatf("%s: grant to port %0d after port %0d, passing port %0d, which waits",
                                stream == 0 ? "fab_ra" : "fab_wh", port, previous_grant[stream], candidate));
          forget_words(stream);
          break;
        end
      end
      rotation_checks[stream]++;
      if (known_words[stream][port] > 0)
        known_words[stream][port]--;
    end
    previous_grant[stream] = port;
  endfunction

  function automatic void flush_reference();
    stall_length = '{0, 0};
    rotation_skip = '{0, 0};
    forget_words(0);
    forget_words(1);
    board.clear();
    for (int p = 0; p < 4; p++) begin
      trackers[p].clear();
      last_record[p] = null;
    end
    window.clear();
    node_id = '0;
    one_of_group.delete();
    one_of_checked.delete();
    prefix_group = -1;
    prefix_source = -1;
    history.delete();
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = !core_sync2;

    if (in_reset) begin
      if (!monitors_on)
        note("first core reset cycle, monitors on");
      monitors_on = 1;
      if (!reset_flushed) begin
        flush_beats = board.beats.size();
        flush_whole_bursts = board.whole_bursts_ahead();
        flush_reference();
        reset_flushed = 1;
        core_resets++;
        core_reset_start_time = $realtime;
      end
      if (fab_ra_valid || fab_wh_valid || fab_wd_valid)
        bench_error($sformatf("valid high in a core reset cycle (ra %0d wh %0d wd %0d)",
                              fab_ra_valid, fab_wh_valid, fab_wd_valid));
      if (!fab_flush)
        bench_error("fab_flush low in a core reset cycle");
      cycles_since_reset = 0;
    end
    else if (monitors_on) begin
      if (reset_flushed) begin
        core_reset_end_cycle = cycle;
      end
      reset_flushed = 0;
      cycles_since_reset++;
      // fab_flush stays high for exactly the first cycle after the reset
      if (!fab_flush && cycles_since_reset == 1)
        bench_error("fab_flush low in the first cycle after the core reset ended");
      if (fab_flush && cycles_since_reset > 1)
        bench_error($sformatf("fab_flush high %0d cycles after the core reset ended", cycles_since_reset));

      // valid holds with its payload until the transfer
      if (!previous_in_reset) begin
        if (previous_ra_valid && !previous_ra_ready &&
            (!fab_ra_valid || {fab_ra_port, fab_ra_data} != previous_ra))
          bench_error("fab_ra valid or payload changed before the transfer");
        if (previous_wh_valid && !previous_wh_ready &&
            (!fab_wh_valid || {fab_wh_port, fab_wh_data} != previous_wh))
          bench_error("fab_wh valid or payload changed before the transfer");
        if (previous_wd_valid && !previous_wd_ready &&
            (!fab_wd_valid || {fab_wd_port, fab_wd_last, fab_wd_data} != previous_wd))
          bench_error("fab_wd valid or payload changed before the transfer");
      end

      // transfers
      track_stall(0, fab_ra_ready);
      track_stall(1, fab_wh_ready);
      if (trace_fabric) begin
        if (fab_ra_valid && fab_ra_ready)
          note($sformatf("fab_ra port %0d tag %0d request %0d", fab_ra_port, fab_ra_data[55:40], fab_ra_data[39:32]));
        if (fab_wh_valid && fab_wh_ready)
          note($sformatf("fab_wh port %0d tag %0d request %0d", fab_wh_port, fab_wh_data[55:40], fab_wh_data[39:32]));
        if (fab_wd_valid && fab_wd_ready)
          note($sformatf("fab_wd port %0d last %0d", fab_wd_port, fab_wd_last));
      end
      if (fab_ra_valid && fab_ra_ready) begin
        stream_busy[0]++;
        check_rotation(0, int'(fab_ra_port));
        board.on_ra(int'(fab_ra_port), fab_ra_data, cycle);
      end
      if (fab_wh_valid && fab_wh_ready) begin
        stream_busy[1]++;
        check_rotation(1, int'(fab_wh_port));
        board.on_wh(int'(fab_wh_port), fab_wh_data, cycle);
      end
      if (fab_wd_valid && fab_wd_ready) begin
        if (board.wd_open_port < 0 && !fab_wd_last && board.opening_burst_beats(int'(fab_wd_port)) >= 4)
          burst_started = 1;
        stream_busy[2]++;
        board.on_wd(int'(fab_wd_port), fab_wd_data, fab_wd_last, cycle);
      end

      // writes outstanding and none moving, while ready waits for the other stream
      if (ready_link == LINK_FREE || (fab_wh_valid && fab_wh_ready) || (fab_wd_valid && fab_wd_ready) ||
          board.writes_outstanding() == 0)
        link_stall = 0;
      else begin
        link_stall++;
        if (link_stall > link_stall_longest)
          link_stall_longest = link_stall;
        if (link_stall == LINK_STALL_BOUND + 1)
          bench_error($sformatf("%s: no write transfer for %0d cycles with %0d writes outstanding (headers %0d, bursts %0d)",
                                ready_link.name(), LINK_STALL_BOUND, board.writes_outstanding(), headers_taken,
                                bursts_taken));
      end
    end

    previous_ra_valid = fab_ra_valid;
    previous_ra_ready = fab_ra_ready;
    previous_ra = {fab_ra_port, fab_ra_data};
    previous_wh_valid = fab_wh_valid;
    previous_wh_ready = fab_wh_ready;
    previous_wh = {fab_wh_port, fab_wh_data};
    previous_wd_valid = fab_wd_valid;
    previous_wd_ready = fab_wd_ready;
    previous_wd = {fab_wd_port, fab_wd_last, fab_wd_data};
    previous_in_reset = in_reset || !monitors_on;

    if (cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: %0d cycles", cycle));
      $finish;
    end
    cycle++;
  end

  // local rules, then the window verdict of a frame that passed them
  function automatic void close_frame(int port, frame item);
    int key;
    bit accepted;
    int old_cause;
    tracked_frame record;

    if (node_race) begin
      item.judge(node_race_old);
      old_cause = item.cause;
      item.judge(node_race_new);
      if ((old_cause == CAUSE_NONE) != (item.cause == CAUSE_NONE)) begin
        if (old_cause == CAUSE_NONE)
          item.judge(node_race_old);
        record = board.add(item, 1, node_race_group + port, GROUP_SWITCH, cycle);
        record.pass_before = old_cause == CAUSE_NONE;
        record.local_drop = 1;
        record.word_span = cycle - sop_cycle[port] + 1;
        node_race_records.push_back(record);
        last_record[port] = record;
        return;
      end
    end
    else
      item.judge(node_id);
    if (trace_frames)
      note($sformatf("port %0d closes frame %0d (tag %0d): %0d words, cause %0d, source %0d, sequence %0d",
                     port, item.serial, item.slot(1)[55:40], item.words.size(), item.cause, item.source,
                     item.sequence_number));
    if (item.cause != CAUSE_NONE) begin
      board.counters[port].local_drop(item.cause);
      return;
    end

    key = {6'h0, item.source, item.sequence_number};
    if (prefix_group >= 0 && int'(item.source) == prefix_source) begin
      record = board.add(item, 0, prefix_group + (prefix_per_port ? port : 0), GROUP_PREFIX, cycle);
      prefix_records.push_back(record);
    end
    else if (one_of_group.exists(key)) begin
      if (!one_of_checked.exists(key)) begin
        accepted = window.check(item.source, item.sequence_number);
        one_of_checked[key] = 1;
        if (!accepted)
          one_of_group.delete(key);
        record = board.add(item, accepted, accepted ? one_of_group[key] : -1, GROUP_ONE_OF, cycle);
      end
      else
        record = board.add(item, 0, one_of_group[key], GROUP_ONE_OF, cycle);
    end
    else begin
      accepted = window.check(item.source, item.sequence_number);
      record = board.add(item, accepted, -1, GROUP_ONE_OF, cycle);
    end
    if (trace_frames)
      note($sformatf("port %0d frame %0d: %s", port, item.serial, record.state.name()));
    if (int'(item.source) == history_source)
      history.push_back(window.read(item.source));
    if (int'(item.source) == race_source)
      race_closed[port]++;
    record.word_span = cycle - sop_cycle[port] + 1;
    last_record[port] = record;
  endfunction

  // words at the MAC pins, taken half a cycle after the edge that drove them
  always @(negedge core_clk) begin
    word_t word;
    frame closed[$];
    bit stray;
    for (int p = 0; p < 4; p++) begin
      while (mac_presented[p].size() > 0) begin
        word = mac_presented[p].pop_front();
        if (!core_sync2 || !monitors_on)
          continue;
        words_seen[p]++;
        if (word.sop)
          sop_cycle[p] = cycle;
        board.counters[p].value[COUNT_WORDS]++;
        closed.delete();
        trackers[p].push(word, closed, stray);
        if (stray)
          board.counters[p].value[COUNT_STRAYS]++;
        foreach (closed[f])
          close_frame(p, closed[f]);
      end
    end
    if (mac_errors > 0 && bench_errors == 0)
      bench_error("the MAC model reported a protocol error");
  end

  // fabric ready
  int ready_percent [3] = '{100, 100, 100};

  always @(posedge core_clk) begin
    if (!core_sync2) begin
      headers_taken = 0;
      bursts_taken = 0;
    end
    else begin
      headers_taken += int'(fab_wh_valid && fab_wh_ready);
      bursts_taken += int'(fab_wd_valid && fab_wd_ready && fab_wd_last);
    end
    fab_ra_ready <= random_chance(ready_percent[0]);
    fab_wh_ready <= random_chance(ready_percent[1]) && (ready_link != LINK_HEADER_AFTER_BURST || bursts_taken >= headers_taken);
    fab_wd_ready <= random_chance(ready_percent[2]) && (ready_link != LINK_DATA_AFTER_HEADER || headers_taken > bursts_taken);
  end

  always @(posedge core_clk) begin
    if (saturation_watch) begin
      saturation_cycles++;
      if (mac_queue[0].size() > 0 && mac_queue[1].size() > 0 && mac_queue[2].size() > 0 && mac_queue[3].size() > 0)
        saturated_cycles++;
    end
  end

  function automatic void set_ready(int ra, int wh, int wd);
    ready_percent[0] = ra;
    ready_percent[1] = wh;
    ready_percent[2] = wd;
  endfunction

  // register port master
  bit register_abort = 0;
  int register_accesses = 0;
  int register_errors_seen = 0;

  // the master drives and samples at the falling edge, half a cycle from the port's own edge
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result, output bit error_flag, output bit completed,
                                 input bit align = 1);
    int waited;
    if (align)
      @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    completed = 0;
    result = '0;
    error_flag = 0;
    while (1) begin
      @(negedge mgmt_clk);
      waited++;
      if (register_abort)
        break;
      if (reg_ack) begin
        completed = 1;
        result = reg_rdata;
        error_flag = reg_err;
        break;
      end
      if (waited > REGISTER_TIMEOUT) begin
        bench_error($sformatf("register %s of %h: no reg_ack after %0d mgmt cycles",
                              write ? "write" : "read", address, waited));
        break;
      end
    end
    reg_req = 1'b0;
    if (completed) begin
      register_accesses++;
      if (error_flag)
        register_errors_seen++;
      waited = 0;
      while (reg_ack && !register_abort) begin
        @(negedge mgmt_clk);
        if (++waited > REGISTER_TIMEOUT) begin
          bench_error($sformatf("register access to %h: reg_ack stays high", address));
          break;
        end
      end
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error_flag;
    bit completed;
    register_access(1, address, data, result, error_flag, completed);
    if (completed && error_flag)
      bench_error($sformatf("register write %h = %h ended with reg_err", address, data));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] result);
    bit error_flag;
    bit completed;
    register_access(0, address, 0, result, error_flag, completed);
    if (completed && error_flag)
      bench_error($sformatf("register read %h ended with reg_err", address));
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] result;
    register_read(address, result);
    if (result !== expected)
      bench_error($sformatf("register %s (%h) reads %h, expected %h", name, address, result, expected));
  endtask

  task automatic register_expect_error(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit error_flag;
    bit completed;
    register_access(write, address, data, result, error_flag, completed);
    if (completed && !error_flag)
      bench_error($sformatf("register %s of %h completed without reg_err", write ? "write" : "read", address));
  endtask

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_cycle = cycle;
  end

  realtime request_rise_time = 0;

  always @(posedge reg_req)
    request_rise_time = $realtime;

  // register handshake monitor
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  int mgmt_reset_cycles = 0;

  bit trace_registers = 0;

  always @(posedge mgmt_clk) begin
    if (trace_registers)
      $display("[%t] reg_req %0d reg_we %0d reg_addr %h reg_ack %0d reg_err %0d reg_rdata %h", $realtime,
               reg_req, reg_we, reg_addr, reg_ack, reg_err, reg_rdata);
    if (!mgmt_sync2) begin
      mgmt_reset_cycles++;
      if (mgmt_reset_cycles >= 2 && reg_ack && monitors_on && mgmt_reset_seen)
        bench_error("reg_ack high during a management reset");
    end
    else begin
      if (monitors_on && mgmt_reset_seen && mgmt_reset_cycles == 0 && mgmt_rst_n && mgmt_sync1 && !register_abort) begin
        if (reg_ack && !previous_ack && !previous_req)
          bench_error("reg_ack rose with no reg_req");
        if (!reg_ack && previous_ack && previous_req)
          bench_error("reg_ack fell while reg_req was high");
      end
      mgmt_reset_cycles = 0;
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  // window entries and node ID through the register port
  task automatic write_node_id(logic [9:0] value);
    register_write(ADDR_NODE_ID, {22'h0, value});
    node_id = value;
  endtask

  // a window write returns the entry as it was before the write
  task automatic write_window(int source, logic [31:0] value);
    logic [31:0] result;
    bit error_flag;
    bit completed;
    register_access(1, ADDR_WINDOW + 16'(source), value, result, error_flag, completed);
    if (completed && error_flag)
      bench_error($sformatf("WINDOW[%0d] write of %h ended with reg_err", source, value));
    else if (completed && result !== window.read(source))
      bench_error($sformatf("WINDOW[%0d] write returns %h, the entry before it was %h", source, result,
                            window.read(source)));
    window.write(source, value);
  endtask

  task automatic enable_source(int source, int base);
    write_window(source, window_value(1, 16'(base), 15'h0));
    next_sequence[source] = base;
  endtask

  task automatic check_window(int source);
    register_check(ADDR_WINDOW + 16'(source), window.read(source), $sformatf("WINDOW[%0d]", source));
  endtask

  // The reset flag clears in the first idle mgmt cycle after the core reset has ended and at least four
  // mgmt cycles after it began, when the flag has crossed. An access that starts less than two mgmt
  // cycles after that may still meet it and end with reg_err. The port counts as idle from the fifth
  // cycle after a management reset, when it has left its settling cycles.
  localparam int FLAG_CYCLES = 2;
  localparam int FLAG_CROSSING = 4;
  localparam int SETTLE_EDGES = 5;
  realtime register_idle_time = 0;
  int register_idle_reset = -1;
  int mgmt_run_edges = 0;
  real flag_error_latest = -1.0;

  always @(posedge mgmt_clk) begin
    mgmt_run_edges = (mgmt_sync2 && mgmt_reset_seen) ? mgmt_run_edges + 1 : 0;
    if (monitors_on && core_sync2 && mgmt_run_edges >= SETTLE_EDGES && register_idle_reset != core_resets &&
        $realtime >= core_reset_start_time + FLAG_CROSSING * mgmt_period_ns && !reg_req && !reg_ack) begin
      register_idle_time = $realtime;
      register_idle_reset = core_resets;
    end
  end

  // check a reg_err on an access that started at a given time and that no reset overlapped
  function automatic void check_flag_error(realtime started, string name);
    real after;
    if (register_idle_reset != core_resets || started < register_idle_time) begin
      note($sformatf("%s before the reset flag could clear returns reg_err", name));
      return;
    end
    after = (started - register_idle_time) / mgmt_period_ns;
    if (after > flag_error_latest)
      flag_error_latest = after;
    if (after >= FLAG_CYCLES)
      bench_error($sformatf("%s %0.2f mgmt cycles after the port was idle after the core reset returns reg_err",
                            name, after));
    else
      note($sformatf("%s %0.2f mgmt cycles after the port was idle after the core reset returns reg_err", name, after));
  endfunction

  task automatic wait_table_ready();
    logic [31:0] status;
    bit error_flag;
    bit completed;
    realtime started;
    int polls;
    polls = 0;
    do begin
      @(negedge mgmt_clk);
      started = $realtime;
      register_access(0, ADDR_STATUS, 0, status, error_flag, completed, 0);
      if (completed && error_flag) begin
        check_flag_error(started, "STATUS read");
        status = '0;
      end
      if (status[31:1] != 0)
        bench_error($sformatf("STATUS reads %h, bits 31:1 must be zero", status));
      if (!status[0] && cycle - core_reset_end_cycle > 600)
        bench_error($sformatf("window table not initialised %0d cycles after the core reset",
                              cycle - core_reset_end_cycle));
      polls++;
    end while (!status[0] && polls < 40);
  endtask

  // resets, each pin changed half a cycle away from its clock edge
  int core_reset_ends = 0;
  int mgmt_reset_ends = 0;
  logic core_sync2_seen = 1'b1;
  logic mgmt_sync2_seen = 1'b1;

  always @(negedge core_clk) begin
    if (core_sync2 && !core_sync2_seen)
      core_reset_ends++;
    core_sync2_seen = core_sync2;
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_sync2 && !mgmt_sync2_seen)
      mgmt_reset_ends++;
    mgmt_sync2_seen = mgmt_sync2;
  end

  realtime core_rise_time = 0;

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // returns half a cycle into the first cycle after the reset
  task automatic wait_core_reset_end(int ends_before);
    while (core_reset_ends == ends_before)
      @(negedge core_clk);
  endtask

  task automatic mgmt_reset_pulse(int cycles);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (cycles) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic wait_mgmt_reset_end(int ends_before);
    while (mgmt_reset_ends == ends_before)
      @(negedge mgmt_clk);
  endtask

  // first bring-up of a run
  task automatic start_run();
    int ends;
    ends = core_reset_ends;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_reset_end(ends);
    note("resets released");
    wait_table_ready();
    configured_node_id = 10'(random_range(1, 1023));
    write_node_id(configured_node_id);
    note($sformatf("table initialised, NODE_ID %0d", node_id));
  endtask

  // frame feeders
  typedef enum int {
    FEED_NONE,
    FEED_MIX,
    FEED_SMALL,
    FEED_SINGLE,
    FEED_MIXED_SHORT,
    FEED_LONG_WRITES,
    FEED_DENSE,
    FEED_PACKED,
    FEED_READS,
    FEED_HOSTILE
  } feed_mode_t;

  typedef enum int {
    PICK_CYCLE,
    PICK_RANDOM,
    PICK_STRIPE
  } pick_t;

  feed_mode_t feed_mode [4] = '{FEED_NONE, FEED_NONE, FEED_NONE, FEED_NONE};
  pick_t feed_pick [4] = '{PICK_CYCLE, PICK_CYCLE, PICK_CYCLE, PICK_CYCLE};
  int feed_sources [4][$];
  int feed_count [4] = '{0, 0, 0, 0};
  int feed_position [4] = '{0, 0, 0, 0};
  int stripe_base = 0;


  function automatic bit race_sent(logic [15:0] sequence_number);
    int offset;
    offset = int'(sequence_number - 16'(stripe_base));
    return offset / 4 < race_closed[offset % 4];
  endfunction

  // an enabled entry whose base and map name only sent numbers
  function automatic bit race_state_possible(logic [31:0] value);
    int below;
    if (!value[31])
      return 0;
    below = int'(value[15:0] - 16'(stripe_base));
    if (below > race_closed[0] + race_closed[1] + race_closed[2] + race_closed[3])
      return 0;
    for (int n = 0; n < below; n++)
      if (!race_sent(16'(stripe_base + n)))
        return 0;
    for (int i = 0; i < 15; i++)
      if (value[16 + i] && !race_sent(value[15:0] + 16'(1 + i)))
        return 0;
    return 1;
  endfunction

  function automatic frame_builder next_frame(int port, feed_mode_t mode);
    int source;
    int sequence_number;
    frame_builder frame;

    case (feed_pick[port])
      PICK_RANDOM: source = feed_sources[port][random_range(0, feed_sources[port].size() - 1)];
      default: begin
        source = feed_sources[port][feed_position[port]];
        feed_position[port] = (feed_position[port] + 1) % feed_sources[port].size();
      end
    endcase
    if (feed_pick[port] == PICK_STRIPE)
      sequence_number = stripe_base + 4 * feed_count[port] + port;
    else
      sequence_number = next_sequence[source]++;
    feed_count[port]++;

    frame = new(source, node_id, sequence_number);
    case (mode)
      FEED_MIX: frame.add_mix(random_range(4, 30));
      FEED_SMALL: begin
        // 64-byte frames of one write of five data slots, or of a read and a write of two
        if (random_chance(50))
          frame.add_write(5);
        else begin
          frame.add_read();
          frame.add_write(2);
        end
      end
      FEED_SINGLE: begin
        // one-word frames of one request, a read or a write, so that neither fabric stream limits them
        if (random_chance(50))
          frame.add_write(5);
        else
          frame.add_read();
      end
      FEED_LONG_WRITES: begin
        frame.add_write(32);
        frame.add_write(random_range(1, 32));
      end
      FEED_DENSE: begin
        // short writes and atomics, past the queues' slots per cycle
        for (int r = random_range(10, 30); r > 0; r--)
          if (random_chance(70))
            frame.add_write(1);
          else
            frame.add_random_atomic();
      end
      FEED_READS: begin
        for (int r = random_range(4, 30); r > 0; r--)
          if (random_chance(60))
            frame.add_read();
          else
            frame.add_random_atomic();
      end
      FEED_PACKED: begin
        // Short writes, mostly of even lengths and two in most words, keep the packer's descriptor
        // FIFO several entries deep. Odd lengths alone would hide a wrong low bit of a stored slot count.
        for (int r = random_range(8, 30); r > 0; r--)
          case (random_range(0, 9))
            0, 1: frame.add_write(random_range(1, 2) * 2 - 1);
            2, 3: frame.add_write(random_range(3, 4) * 2);
            default: frame.add_write(random_range(1, 2) * 2);
          endcase
      end
      default: begin
        for (int r = random_range(1, 6); r > 0; r--)
          case (random_range(0, 3))
            0: frame.add_read();
            1: frame.add_random_atomic();
            default: frame.add_write(random_range(1, 32));
          endcase
      end
    endcase
    return frame;
  endfunction

  // good frames among duplicates, late and early numbers, malformed frames and stray words
  function automatic void push_hostile(int port);
    mac_word_t words[$];
    int intended;
    int source;
    string label;
    source = 300 + port;
    case (random_range(0, 19))
      0, 1: label = malformed_case(random_range(0, MALFORMED_KINDS - 1), port, words, intended);
      2: push_frame(port, read_frame(source, next_sequence[source] - random_range(1, 3)));
      3: push_frame(port, small_frame(source, next_sequence[source] + random_range(16, 40), 2));
      4: begin
        push_frame(port, small_frame(source, next_sequence[source] + 1, 2));
        push_frame(port, small_frame(source, next_sequence[source] + 1, 1));
        push_frame(port, small_frame(source, next_sequence[source], 1));
        next_sequence[source] += 2;
      end
      default: push_frame(port, next_frame(port, FEED_MIXED_SHORT));
    endcase
    push_words(port, words);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : feeders
    always @(posedge core_clk) begin
      if (feed_mode[p] == FEED_HOSTILE && mac_queue[p].size() < FEED_DEPTH)
        push_hostile(p);
      else if (feed_mode[p] != FEED_NONE && mac_queue[p].size() < FEED_DEPTH)
        push_frame(p, next_frame(p, feed_mode[p]));
    end
  end

  function automatic void stop_feeds();
    for (int p = 0; p < 4; p++)
      feed_mode[p] = FEED_NONE;
  endfunction

  function automatic void feed(int port, feed_mode_t mode, pick_t pick, int sources[$]);
    feed_sources[port] = sources;
    feed_pick[port] = pick;
    feed_position[port] = 0;
    feed_count[port] = 0;
    feed_mode[port] = mode;
  endfunction

  // wait until every queued word has left the MAC and every expected transfer has come
  task automatic drain(string label, int limit = 20000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge core_clk);
      waited++;
      if (mac_queue[0].size() + mac_queue[1].size() + mac_queue[2].size() + mac_queue[3].size() == 0 &&
          board.must_outstanding() == 0)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        bench_error($sformatf("%s: not drained after %0d cycles (MAC words %0d %0d %0d %0d, transfers %0d)",
                              label, limit, mac_queue[0].size(), mac_queue[1].size(), mac_queue[2].size(),
                              mac_queue[3].size(), board.must_outstanding()));
        break;
      end
    end
    board.settle();
    board.report_outstanding();
    note($sformatf("%s drained in %0d cycles", label, waited));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < COUNTERS; n++) begin
        register_read(ADDR_COUNTERS + 16'(16 * p + n), value);
        if (value !== board.counters[p].value[n])
          bench_error($sformatf("PORT%0d_CNT%0d reads %0d, expected %0d", p, n, value, board.counters[p].value[n]));
      end
    note($sformatf("counters match: accepted %0d %0d %0d %0d, local drops %0d %0d %0d %0d, window rejects %0d %0d %0d %0d",
                   board.counters[0].value[0], board.counters[1].value[0], board.counters[2].value[0],
                   board.counters[3].value[0], board.counters[0].value[1], board.counters[1].value[1],
                   board.counters[2].value[1], board.counters[3].value[1], board.counters[0].value[2],
                   board.counters[1].value[2], board.counters[2].value[2], board.counters[3].value[2]));
  endtask

  function automatic int total_words();
    return words_seen[0] + words_seen[1] + words_seen[2] + words_seen[3];
  endfunction

  // workload, throughput per port, then four ports at line rate for power
  task automatic run_workload();
    int words [4];
    int lowest;
    int start_words;
    int busy_start [3];
    realtime power_from;
    realtime power_to;

    watchdog_cycles = 60000;
    start_run();
    for (int p = 0; p < 4; p++)
      enable_source(100 + p, random_range(0, 65535));
    set_ready(100, 100, 100);

    lowest = 1 << 30;
    for (int p = 0; p < 4; p++) begin
      feed(p, FEED_MIX, PICK_CYCLE, '{100 + p});
      repeat (300) @(posedge core_clk);
      start_words = words_seen[p];
      repeat (2000) @(posedge core_clk);
      words[p] = (words_seen[p] - start_words) / 2;
      feed_mode[p] = FEED_NONE;
      note($sformatf("port %0d alone: %0d words per 1000 cycles", p, words[p]));
      if (words[p] < lowest)
        lowest = words[p];
      drain($sformatf("port %0d throughput", p));
    end
    $display("FIGURE port_words_per_kcycle %0d", lowest);
    if (lowest < 990)
      bench_error($sformatf("lowest port takes %0d words per 1000 cycles, below one word per cycle", lowest));

    // all ports at 400 Gb/s with random fabric ready
    set_ready(80, 80, 80);
    for (int p = 0; p < 4; p++) begin
      mac_rate_milli[p] = 531;
      feed(p, FEED_MIX, PICK_CYCLE, '{100 + p});
    end
    repeat (300) @(posedge core_clk);
    busy_start = stream_busy;
    start_words = total_words();
    power_from = $realtime;
    repeat (2000) @(posedge core_clk);
    power_to = $realtime;
    $display("FIGURE power_from_ns %0d", $rtoi(power_from));
    $display("FIGURE power_to_ns %0d", $rtoi(power_to));
    note($sformatf("four ports: %0d words in 2000 cycles; transfers per 1000 cycles ra %0d wh %0d wd %0d",
                   total_words() - start_words, (stream_busy[0] - busy_start[0]) / 2,
                   (stream_busy[1] - busy_start[1]) / 2, (stream_busy[2] - busy_start[2]) / 2));
    stop_feeds();
    for (int p = 0; p < 4; p++)
      mac_rate_milli[p] = 1000;
    set_ready(100, 100, 100);
    drain("four ports");
    check_counters();
    for (int p = 0; p < 4; p++)
      if (board.counters[p].value[COUNT_LOCAL_DROPS] != 0 || board.counters[p].value[COUNT_WINDOW_REJECTS] != 0)
        bench_error($sformatf("port %0d dropped frames in the workload", p));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Frames that the latency bound covers, for the partition's LANES of 2: every word holds at most
  // LANES request starts, at most two reads and atomics of at most 6 slots together and at most two
  // writes, the write data needs no more rows than the frame has words, and no other request of the
  // frame shares the last request's stream.
  localparam int LANES = 2;

  function automatic int most_starts(frame_builder frame);
    int starts [int];
    int most;
    most = 0;
    foreach (frame.commands[c]) begin
      if (!starts.exists(frame.commands[c] / 8))
        starts[frame.commands[c] / 8] = 0;
      starts[frame.commands[c] / 8]++;
      if (starts[frame.commands[c] / 8] > most)
        most = starts[frame.commands[c] / 8];
    end
    return most;
  endfunction

  // A word whose reads and atomics need more than 6 slots, or more than two of them or of the write
  // headers, fills the staging FIFO, because the read queue takes two requests a cycle only within its
  // 6 macros and the header queue two headers.
  function automatic bit queue_dense_word(frame_builder frame);
    int reads [int];
    int read_slots [int];
    int writes [int];
    int word;
    logic [3:0] opcode;
    foreach (frame.commands[c]) begin
      word = frame.commands[c] / 8;
      if (!reads.exists(word)) begin
        reads[word] = 0;
        read_slots[word] = 0;
        writes[word] = 0;
      end
      opcode = frame.slots[frame.commands[c]][3:0];
      case (opcode)
        OP_WRITE: writes[word]++;
        OP_READ: begin reads[word]++; read_slots[word] += 2; end
        OP_COMPARE_SWAP: begin reads[word]++; read_slots[word] += 4; end
        default: begin reads[word]++; read_slots[word] += 3; end
      endcase
      if (reads[word] > 2 || read_slots[word] > 6 || writes[word] > 2)
        return 1;
    end
    return 0;
  endfunction

  function automatic int data_rows(frame_builder frame);
    int rows;
    logic [63:0] command;
    rows = 0;
    foreach (frame.commands[c]) begin
      command = frame.slots[frame.commands[c]];
      if (command[3:0] == OP_WRITE)
        rows += (int'(command[8:4]) + 1 + 7) / 8;
    end
    return rows;
  endfunction

  function automatic bit last_alone_in_stream(frame_builder frame);
    bit last_write;
    last_write = frame.slots[frame.commands[frame.commands.size() - 1]][3:0] == OP_WRITE;
    for (int c = 0; c < frame.commands.size() - 1; c++)
      if ((frame.slots[frame.commands[c]][3:0] == OP_WRITE) == last_write)
        return 0;
    return 1;
  endfunction

  // Cycle of the last transfer in the stage table: a read or atomic and a write's first beat in cycle 15,
  // each further row of a write one cycle later
  function automatic int table_latency(frame_builder frame);
    logic [63:0] command;
    command = frame.slots[frame.commands[frame.commands.size() - 1]];
    if (command[3:0] != OP_WRITE)
      return 15;
    return 14 + (int'(command[8:4]) + 1 + 7) / 8;
  endfunction

  function automatic bit dense_frame(frame_builder frame);
    return most_starts(frame) > LANES || queue_dense_word(frame) || data_rows(frame) > frame.word_count();
  endfunction

  function automatic void add_request(frame_builder frame, int kind, int data_slots);
    case (kind)
      0: frame.add_read();
      1: frame.add_atomic(OP_FETCH_ADD);
      2: frame.add_atomic(OP_SWAP);
      3: frame.add_atomic(OP_COMPARE_SWAP);
      default: frame.add_write(data_slots);
    endcase
  endfunction

  // Fixed shapes first, the worst that the bound covers among them, then random frames whose last
  // request is alone in its stream.
  localparam int LATENCY_SHAPES = 22;
  localparam int LATENCY_FRAMES = 200;

  function automatic string latency_frame(int index, frame_builder frame);
    int kind;
    int earlier;
    case (index)
      0: begin frame.add_read(); return "one read"; end
      1: begin frame.add_atomic(OP_FETCH_ADD); return "fetch-and-add"; end
      2: begin frame.add_atomic(OP_SWAP); return "swap"; end
      3: begin frame.add_atomic(OP_COMPARE_SWAP); return "compare-swap"; end
      4: begin frame.add_write(1); return "write of 8 bytes"; end
      5: begin frame.add_write(8); return "write of 64 bytes"; end
      6: begin frame.add_write(9); return "write of 72 bytes"; end
      7: begin frame.add_write(32); return "write of 256 bytes"; end
      8: begin frame.add_write(29); return "write of 232 bytes filling four words"; end
      9: begin frame.add_read(); frame.add_write(32); return "read, then a 256-byte write"; end
      10: begin
        for (int r = 0; r < 6; r++)
          frame.add_atomic(OP_COMPARE_SWAP);
        frame.add_write(32);
        return "six compare-swaps, then a 256-byte write";
      end
      11: begin frame.add_write(1); frame.add_atomic(OP_COMPARE_SWAP); return "write, then a compare-swap filling one word"; end
      12: begin frame.add_write(25); frame.add_atomic(OP_COMPARE_SWAP); return "write, then a compare-swap filling four words"; end
      13: begin frame.add_write(26); frame.add_atomic(OP_SWAP); return "write, then a swap filling four words"; end
      14: begin frame.add_write(27); frame.add_read(); return "write, then a read filling four words"; end
      15: begin
        for (int r = 0; r < 4; r++)
          frame.add_write(16);
        frame.add_read();
        return "four 128-byte writes, then a read";
      end
      16: begin frame.add_write(8); frame.add_write(32); frame.add_read(); return "two writes, then a read"; end
      17: begin frame.add_atomic(OP_SWAP); frame.add_atomic(OP_SWAP); frame.add_write(31); return "two swaps, then a write filling five words"; end
      18: begin
        for (int r = 0; r < 3; r++)
          frame.add_read();
        frame.add_write(32);
        return "three reads, then a 256-byte write";
      end
      19: begin
        for (int r = 0; r < 29; r++)
          frame.add_write(1);
        frame.add_atomic(OP_COMPARE_SWAP);
        return "29 writes of 8 bytes, then a compare-swap";
      end
      20: begin
        for (int r = 0; r < 24; r++)
          frame.add_random_atomic();
        frame.add_write(32);
        return "24 atomics, then a 256-byte write";
      end
      21: begin
        for (int r = 0; r < 3; r++)
          frame.add_write(9);
        frame.add_read();
        return "three 72-byte writes, then a read";
      end
      default: begin
        // earlier requests of one stream, then one request of the other
        earlier = random_range(0, 10);
        if (random_chance(50)) begin
          for (int r = 0; r < earlier; r++)
            add_request(frame, random_range(0, 3), 0);
          frame.add_write(random_range(1, 32));
        end
        else begin
          for (int r = 0; r < earlier; r++)
            frame.add_write(random_range(1, 32));
          add_request(frame, random_range(0, 3), 0);
        end
        if (frame.slots.size() > 256)
          return "";
        return $sformatf("random frame of %0d requests", earlier + 1);
      end
    endcase
  endfunction

  // latency of single frames on an idle block, every ready high
  task automatic run_latency();
    int worst;
    int dense_worst;
    int latency;
    int port;
    int covered;
    int dense;
    frame_builder frame;
    string shape;
    string worst_shape;

    watchdog_cycles = 60000;
    start_run();
    for (int p = 0; p < 4; p++)
      enable_source(200 + p, random_range(0, 65535));
    set_ready(100, 100, 100);

    worst = 0;
    dense_worst = 0;
    covered = 0;
    dense = 0;
    worst_shape = "none";
    for (int s = 0; s < LATENCY_FRAMES; s++) begin
      port = s % 4;
      frame = new(200 + port, node_id, next_sequence[200 + port]);
      shape = latency_frame((s < 4 * LATENCY_SHAPES) ? s / 4 : LATENCY_SHAPES, frame);
      if (shape == "" || !last_alone_in_stream(frame))
        continue;
      next_sequence[200 + port]++;
      push_frame(port, frame);
      drain($sformatf("latency frame %0d", s));
      if (last_record[port] == null || !last_record[port].last_request_done) begin
        bench_error($sformatf("latency frame %0d (%s) on port %0d did not complete", s, shape, port));
        continue;
      end

      // from the last word at the MAC pins to the last transfer, both cycles counted
      latency = last_record[port].done_cycle - last_record[port].last_word_cycle + 1;
      if (dense_frame(frame)) begin
        dense++;
        if (latency > dense_worst)
          dense_worst = latency;
        if (s < 4 * LATENCY_SHAPES)
          note($sformatf("port %0d, %s: %0d cycles, dense (%0d starts in a word, %0d rows in %0d words)", port,
                         shape, latency, most_starts(frame), data_rows(frame), frame.word_count()));
        continue;
      end

      covered++;
      if (last_record[port].word_span != frame.word_count())
        bench_error($sformatf("port %0d, %s: its %0d words took %0d cycles at the MAC pins, not one word per cycle",
                              port, shape, frame.word_count(), last_record[port].word_span));
      if (s < 4 * LATENCY_SHAPES)
        note($sformatf("port %0d, %s: %0d cycles", port, shape, latency));
      if (latency != table_latency(frame))
        bench_error($sformatf("port %0d, %s: last transfer in cycle %0d, the stage table gives cycle %0d",
                              port, shape, latency, table_latency(frame)));
      if (latency > worst) begin
        worst = latency;
        worst_shape = shape;
      end
      repeat (random_range(0, 8)) @(posedge core_clk);
    end
    note($sformatf("%0d frames under the bound, largest latency %0d cycles (%s); %0d dense frames, largest %0d cycles",
                   covered, worst, worst_shape, dense, dense_worst));
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_dense_cycles %0d", dense_worst);
    if (worst > LATENCY_BOUND)
      bench_error($sformatf("latency %0d cycles (%s), above the bound of %0d", worst, worst_shape, LATENCY_BOUND));
    check_counters();
  endtask

  // one malformed case, with the cause that the local rules must give
  function automatic frame_builder small_frame(int source, int sequence_number, int requests);
    frame_builder frame;
    frame = new(source, node_id, sequence_number);
    for (int r = 0; r < requests; r++)
      case (random_range(0, 2))
        0: frame.add_read();
        1: frame.add_random_atomic();
        default: frame.add_write(random_range(1, 12));
      endcase
    return frame;
  endfunction

  // a well-formed frame of 33 words (oversize) or 32 words (the largest legal frame)
  function automatic frame_builder large_frame(int source, int sequence_number, bit oversize);
    frame_builder frame;
    frame = new(source, node_id, sequence_number);
    for (int r = 0; r < 7; r++)
      frame.add_write(32);
    frame.add_write(oversize ? 18 : 15);
    return frame;
  endfunction

  localparam int MALFORMED_KINDS = 28;

  function automatic string malformed_case(int kind, int port, ref mac_word_t words[$], output int intended);
    int source;
    int sequence_number;
    int last;
    int position;
    frame_builder frame;
    frame_builder next;
    string label;

    source = 300 + port;
    sequence_number = next_sequence[source];
    intended = CAUSE_NONE;
    words.delete();
    case (kind)
      0: begin
        label = "status on the eop word";
        frame = small_frame(source, sequence_number, random_range(2, 6));
        frame.words(words);
        words[words.size()-1].word.status = 3'(random_range(1, 7));
        intended = CAUSE_MAC;
      end
      1: begin
        label = "status on a one-word frame";
        frame = new(source, node_id, sequence_number);
        frame.add_read();
        frame.words(words);
        words[0].word.status = 3'(random_range(1, 7));
        intended = CAUSE_MAC;
      end
      2: begin
        label = "status on a word before eop only";
        frame = new(source, node_id, sequence_number);
        frame.add_write(20);
        frame.words(words);
        words[0].word.status = 3'(random_range(1, 7));
      end
      3: begin
        label = "parity in the first word";
        frame = small_frame(source, sequence_number, random_range(1, 6));
        frame.words(words);
        words[0].parity_flip = 8'(1 << random_range(0, 7));
        intended = CAUSE_PARITY;
      end
      4: begin
        label = "parity in a middle word";
        frame = new(source, node_id, sequence_number);
        frame.add_write(24);
        frame.add_read();
        frame.words(words);
        words[1].parity_flip = 8'(1 << random_range(0, 7));
        intended = CAUSE_PARITY;
      end
      5: begin
        label = "parity in an unused slot of the last word";
        frame = new(source, node_id, sequence_number);
        frame.add_read();
        frame.words(words);
        words[0].parity_flip = 8'h80;
        intended = CAUSE_PARITY;
      end
      6: begin
        label = "status and parity";
        frame = small_frame(source, sequence_number, 3);
        frame.words(words);
        words[0].parity_flip = 8'h01;
        words[words.size()-1].word.status = 3'd1;
        intended = CAUSE_MAC;
      end
      7: begin
        label = "mty not a multiple of 8";
        frame = small_frame(source, sequence_number, random_range(1, 4));
        frame.words(words);
        last = words.size() - 1;
        words[last].word.mty = words[last].word.mty | 6'(random_range(1, 7));
        intended = CAUSE_FRAMING;
      end
      8: begin
        label = "sop inside a frame";
        frame = new(source, node_id, sequence_number);
        frame.add_write(20);
        frame.add_read();
        frame.words(words);
        void'(words.pop_back());
        next = small_frame(source, sequence_number, 2);
        next.words(words);
        intended = CAUSE_FRAMING;
      end
      9: begin
        label = "parity and mty";
        frame = small_frame(source, sequence_number, 2);
        frame.words(words);
        last = words.size() - 1;
        words[last].word.mty = words[last].word.mty | 6'd4;
        words[last].parity_flip = 8'h02;
        intended = CAUSE_PARITY;
      end
      10: begin
        label = "33 words";
        frame = large_frame(source, sequence_number, 1);
        frame.words(words);
        intended = CAUSE_OVERSIZE;
      end
      11: begin
        label = "32 words, the largest legal frame";
        frame = large_frame(source, sequence_number, 0);
        frame.words(words);
      end
      12: begin
        label = "33 words cut by a sop";
        frame = large_frame(source, sequence_number, 1);
        frame.words(words);
        last = words.size() - 1;
        words[last].word.eop = 1'b0;
        words[last].word.mty = '0;
        next = small_frame(source, sequence_number, 1);
        next.words(words);
        intended = CAUSE_FRAMING;
      end
      13: begin
        label = "wrong destination";
        frame = new(source, 10'(node_id ^ 10'(random_range(1, 1023))), sequence_number);
        frame.add_read();
        frame.add_write(3);
        frame.words(words);
        intended = CAUSE_HEADER;
      end
      14: begin
        label = "header reserved bit";
        frame = small_frame(source, sequence_number, 2);
        frame.slots[0][random_range(40, 63)] = 1'b1;
        frame.words(words);
        intended = CAUSE_HEADER;
      end
      15: begin
        label = "unknown opcode";
        frame = small_frame(source, sequence_number, random_range(1, 5));
        position = frame.commands[random_range(0, frame.commands.size() - 1)];
        case (random_range(0, 5))
          0: frame.slots[position][3:0] = 4'h0;
          1: frame.slots[position][3:0] = 4'h5;
          2: frame.slots[position][3:0] = 4'h7;
          3: frame.slots[position][3:0] = 4'h9;
          4: frame.slots[position][3:0] = 4'hC;
          default: frame.slots[position][3:0] = 4'hF;
        endcase
        frame.words(words);
        intended = CAUSE_REQUEST;
      end
      16: begin
        label = "command reserved bit";
        frame = small_frame(source, sequence_number, random_range(1, 5));
        position = frame.commands[random_range(0, frame.commands.size() - 1)];
        frame.slots[position][random_range(9, 15)] = 1'b1;
        frame.words(words);
        intended = CAUSE_REQUEST;
      end
      17: begin
        label = "dlen on a read";
        frame = new(source, node_id, sequence_number);
        frame.add_write(2);
        frame.add_read();
        frame.slots[frame.commands[1]][8:4] = 5'(random_range(1, 31));
        frame.words(words);
        intended = CAUSE_REQUEST;
      end
      18: begin
        label = "dlen on an atomic";
        frame = new(source, node_id, sequence_number);
        frame.add_random_atomic();
        frame.slots[frame.commands[0]][8:4] = 5'(random_range(1, 31));
        frame.words(words);
        intended = CAUSE_REQUEST;
      end
      19: begin
        label = "wrong destination and unknown opcode";
        frame = new(source, 10'(node_id ^ 10'h200), sequence_number);
        frame.add_read();
        frame.slots[frame.commands[0]][3:0] = 4'h6;
        frame.words(words);
        intended = CAUSE_HEADER;
      end
      20: begin
        label = "last request runs past the end";
        frame = new(source, node_id, sequence_number);
        frame.add_read();
        frame.add_write(random_range(3, 20));
        for (int k = random_range(1, 3); k > 0; k--)
          void'(frame.slots.pop_back());
        frame.words(words);
        intended = CAUSE_LENGTH;
      end
      21: begin
        label = "header with no request";
        frame = new(source, node_id, sequence_number);
        frame.words(words);
        intended = CAUSE_LENGTH;
      end
      22: begin
        label = "frame ends after a command slot";
        frame = new(source, node_id, sequence_number);
        frame.add_read();
        frame.add_read();
        void'(frame.slots.pop_back());
        frame.words(words);
        intended = CAUSE_LENGTH;
      end
      23: begin
        label = "bad command that also runs past the end";
        frame = new(source, node_id, sequence_number);
        frame.add_read();
        frame.add_atomic(OP_COMPARE_SWAP);
        frame.slots[frame.commands[1]][12] = 1'b1;
        void'(frame.slots.pop_back());
        frame.words(words);
        intended = CAUSE_REQUEST;
      end
      24: begin
        label = "33 words with a wrong destination";
        frame = large_frame(source, sequence_number, 1);
        frame.slots[0][19:10] = ~node_id;
        frame.words(words);
        intended = CAUSE_OVERSIZE;
      end
      25: begin
        label = "stray words";
        for (int k = random_range(1, 3); k > 0; k--) begin
          words.push_back(stray_word());
          words[words.size()-1].word.eop = 1'b0;
        end
      end
      26: begin
        label = "stray word with eop";
        words.push_back(stray_word());
        words[0].word.eop = 1'b1;
      end
      default: begin
        label = "status on a 33-word frame";
        frame = large_frame(source, sequence_number, 1);
        frame.words(words);
        words[words.size()-1].word.status = 3'd5;
        intended = CAUSE_MAC;
      end
    endcase

    // a frame that must pass takes its sequence number, a dropped one never does
    if (intended == CAUSE_NONE && kind != 25 && kind != 26)
      next_sequence[source]++;
    if (kind == 8 || kind == 12)
      next_sequence[source]++;
    return label;
  endfunction

  task automatic push_good(int port);
    int source;
    source = 300 + port;
    push_frame(port, small_frame(source, next_sequence[source]++, random_range(1, 5)));
  endtask

  task automatic run_malformed();
    mac_word_t words[$];
    int intended;
    int port;
    int drops;
    int strays;
    logic [31:0] value;
    string label;

    watchdog_cycles = 80000;
    start_run();
    for (int p = 0; p < 4; p++)
      enable_source(300 + p, random_range(0, 65535));
    set_ready(100, 100, 100);

    // each case alone between good frames, with the cause read back
    for (int kind = 0; kind < MALFORMED_KINDS; kind++) begin
      port = kind % 4;
      drops = board.counters[port].value[COUNT_LOCAL_DROPS];
      strays = board.counters[port].value[COUNT_STRAYS];
      push_good(port);
      label = malformed_case(kind, port, words, intended);
      push_words(port, words);
      push_good(port);
      drain(label);

      if (intended != CAUSE_NONE) begin
        if (board.counters[port].value[COUNT_LOCAL_DROPS] != drops + 1 ||
            board.counters[port].value[COUNT_LAST_CAUSE] != intended)
          bench_error($sformatf("bench: reference model disagrees on case '%s' (cause %0d, intended %0d)",
                                label, board.counters[port].value[COUNT_LAST_CAUSE], intended));
      end
      else if (board.counters[port].value[COUNT_LOCAL_DROPS] != drops)
        bench_error($sformatf("bench: reference model drops case '%s'", label));
      if ((kind == 25 || kind == 26) && board.counters[port].value[COUNT_STRAYS] == strays)
        bench_error($sformatf("bench: reference model counts no stray word in case '%s'", label));

      register_read(ADDR_COUNTERS + 16'(16 * port + COUNT_LAST_CAUSE), value);
      if (value !== board.counters[port].value[COUNT_LAST_CAUSE])
        bench_error($sformatf("case '%s' on port %0d: PORT%0d_CNT5 reads %0d, expected %0d",
                              label, port, port, value, board.counters[port].value[COUNT_LAST_CAUSE]));
      register_read(ADDR_COUNTERS + 16'(16 * port + COUNT_LOCAL_DROPS), value);
      if (value !== board.counters[port].value[COUNT_LOCAL_DROPS])
        bench_error($sformatf("case '%s' on port %0d: PORT%0d_CNT1 reads %0d, expected %0d",
                              label, port, port, value, board.counters[port].value[COUNT_LOCAL_DROPS]));
      note($sformatf("case '%s' on port %0d: cause %0d", label, port, board.counters[port].value[COUNT_LAST_CAUSE]));
    end

    // every case back to back on all ports at once
    for (int round = 0; round < 3; round++)
      for (int kind = 0; kind < MALFORMED_KINDS; kind++) begin
        port = random_range(0, 3);
        label = malformed_case(kind, port, words, intended);
        push_words(port, words);
        if (random_chance(50))
          push_good(port);
      end
    for (int p = 0; p < 4; p++)
      push_good(p);
    drain("malformed mix", 40000);
    slow_oversize_reads();
    check_counters();
  endtask

  // Reads from slot 1 end every word with a read at slot 7, which crosses into the next word. Past
  // word 32 the frame is oversize, and at a quarter of line rate the next word is not yet buffered.
  task automatic slow_oversize_reads();
    frame_builder frame;
    int drops [4];
    note("oversize frames of crossing reads, MAC at a quarter of line rate");
    for (int p = 0; p < 4; p++) begin
      drops[p] = board.counters[p].value[COUNT_LOCAL_DROPS];
      mac_rate_milli[p] = 250;
      push_good(p);
      frame = new(300 + p, node_id, next_sequence[300 + p]);
      while (frame.slots.size() < 8 * 35 - 2)
        frame.add_read();
      push_frame(p, frame);
      push_good(p);
    end
    drain("slow oversize reads", 40000);

    for (int p = 0; p < 4; p++) begin
      mac_rate_milli[p] = 1000;
      if (board.counters[p].value[COUNT_LOCAL_DROPS] != drops[p] + 1 ||
          board.counters[p].value[COUNT_LAST_CAUSE] != CAUSE_OVERSIZE)
        bench_error($sformatf("bench: reference model disagrees on the slow oversize frame of port %0d (cause %0d)",
                              p, board.counters[p].value[COUNT_LAST_CAUSE]));
    end
  endtask

  // one frame with a single read from a given source and sequence number
  function automatic frame_builder read_frame(int source, int sequence_number);
    frame_builder frame;
    frame = new(source, node_id, sequence_number);
    frame.add_read();
    return frame;
  endfunction

  // source window with duplicates, window edges, disabled entries, striping and wrap-around
  task automatic run_window();
    int source;
    int base;
    int distance;
    int sequence_number;
    int accepted [$];
    int sources [$];
    int group;
    frame_builder frame;
    window_table predictor = new;
    int wrap_order [16] = '{65533, 65531, 65530, 65532, 1, 65535, 65534, 0, 2, 3, 5, 4, 65535, 6, 21, 20};

    watchdog_cycles = 80000;
    start_run();
    set_ready(100, 100, 100);

    // every distance class on one source of each pair and half, with duplicates and the map run
    sources = '{404, 405, 406, 407};
    foreach (sources[k]) begin
      enable_source(sources[k], 10 + 1000 * k);
      predictor.write(sources[k], window.read(sources[k]));
    end
    for (int batch = 0; batch < 4; batch++) begin
      for (int f = 0; f < 30; f++)
        foreach (sources[k]) begin
          source = sources[k];
          base = predictor.read(source)[15:0];
          case (random_range(0, 9))
            0, 1: distance = 0;
            2, 3: distance = random_range(1, 6);
            4, 5: distance = random_range(7, 15);
            6: distance = 15;
            7: distance = 16 + random_range(0, 2);
            8: distance = (random_chance(50)) ? 65535 : 32768;
            default: distance = (accepted.size() > 0) ? accepted[random_range(0, accepted.size() - 1)] - base : 0;
          endcase
          sequence_number = (base + distance) & 16'hFFFF;
          void'(predictor.check(source, 16'(sequence_number)));
          accepted.push_back(sequence_number);
          push_frame(k, read_frame(source, sequence_number));
        end
      drain($sformatf("every distance, batch %0d", batch));
      foreach (sources[k])
        check_window(sources[k]);
    end
    source = 404;

    // a frame dropped by a local rule never uses up its sequence number
    base = window.read(source)[15:0];
    frame = read_frame(source, base);
    frame.slots[0][45] = 1'b1;
    push_frame(0, frame);
    push_frame(0, read_frame(source, base));
    drain("dropped frame keeps its number");
    check_window(source);

    // a disabled entry records the first rejected number
    source = 401;
    push_frame(1, read_frame(source, 500));
    push_frame(1, read_frame(source, 501));
    push_frame(1, read_frame(source, 7));
    drain("never-enabled source");
    check_window(source);
    enable_source(source, 502);
    for (int s = 502; s < 506; s++)
      push_frame(1, read_frame(source, s));
    drain("source enabled");
    check_window(source);
    write_window(source, window_value(0, 16'h1234, 15'h0));
    push_frame(1, read_frame(source, 600));
    push_frame(1, read_frame(source, 601));
    drain("source disabled");
    check_window(source);
    write_window(source, {15'h0, 1'b1, 16'h0777});
    push_frame(1, read_frame(source, 602));
    drain("disabled with seen already set");
    check_window(source);

    // sequence wrap-around at 2^16, in and out of order
    source = 402;
    enable_source(source, 65530);
    foreach (wrap_order[k])
      push_frame(2, read_frame(source, wrap_order[k]));
    drain("wrap-around");
    check_window(source);

    // one source striped over four ports, with duplicates across ports
    source = 403;
    base = random_range(0, 65535);
    enable_source(source, base);
    for (int k = 0; k < 24; k++)
      for (int p = 0; p < 4; p++) begin
        push_frame(p, read_frame(source, base + 4 * k + p));
        if (k % 6 == 3 && p == 0) begin
          group = next_group++;
          one_of_group[{6'h0, 10'(source), 16'(base + 4 * k)}] = group;
          push_frame(2, read_frame(source, base + 4 * k));
        end
      end
    drain("striped source");
    check_window(source);

    // both sources of a row from all four ports at once, so that checks of one row follow each other
    // through the pair and each takes the row from the stage ahead of it
    enable_source(409, random_range(0, 65535));
    enable_source(411, random_range(0, 65535));
    for (int k = 0; k < 24; k++)
      for (int p = 0; p < 4; p++) begin
        source = (p % 2 == 0) ? 409 : 411;
        push_frame(p, read_frame(source, next_sequence[source]++));
      end
    drain("both sources of a row");
    check_window(409);
    check_window(411);

    // a hit followed at once by a miss and by the same hit again, over ten rows of one pair
    sources.delete();
    for (int r = 0; r < 10; r++) begin
      sources.push_back(4 * (200 + r));
      enable_source(sources[r], random_range(0, 65535));
    end
    for (int k = 0; k < 60; k++) begin
      source = sources[k % 10];
      push_frame(3, read_frame(source, next_sequence[source]++));
      push_frame(3, read_frame(sources[(k + 5) % 10], next_sequence[sources[(k + 5) % 10]]++));
      push_frame(3, read_frame(source, next_sequence[source]++));
    end
    drain("hits around misses");
    foreach (sources[r])
      check_window(sources[r]);

    // Nine rows of one pair in turn from one port: each miss evicts the row that comes next, whose
    // check then follows the eviction by one cycle, while its location bit is still being written.
    sources.delete();
    for (int r = 0; r < 9; r++) begin
      sources.push_back(4 * (220 + r) + 1);
      enable_source(sources[r], random_range(0, 65535));
    end
    for (int k = 0; k < 180; k++) begin
      source = sources[k % 9];
      push_frame(1, read_frame(source, next_sequence[source]++));
    end
    drain("nine rows in turn");
    foreach (sources[r])
      check_window(sources[r]);

    // many sources, more rows than a pair caches, each source on one port
    sources.delete();
    for (int r = 0; r < 12; r++)
      for (int h = 0; h < 4; h++)
        sources.push_back(4 * (r * 7 + 30) + h);
    foreach (sources[s])
      enable_source(sources[s], random_range(0, 65535));
    for (int f = 0; f < 400; f++) begin
      source = sources[random_range(0, sources.size() - 1)];
      base = next_sequence[source];
      sequence_number = random_chance(80) ? base : base + random_range(-2, 17);
      if (sequence_number == base)
        next_sequence[source]++;
      push_frame(source % 4, read_frame(source, sequence_number & 16'hFFFF));
    end
    drain("many sources", 40000);
    foreach (sources[s])
      check_window(sources[s]);
    check_counters();

    // rejected runs of whole queue rings
    rejected_ring_runs();
  endtask

  // window rate of 64-byte frames against the one check per cycle of each pair
  task automatic measure_words(int cycles, output int counts [4]);
    int start [4];
    for (int p = 0; p < 4; p++)
      start[p] = words_seen[p];
    repeat (cycles) @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      counts[p] = words_seen[p] - start[p];
  endtask

  // Each pair decides one check per cycle. The single-port and striped cases allow 5 per 1,000 cycles for the
  // edges of the window. Random sources on four ports average 1.75, because a port's checks wait in order
  // behind one for a busy pair, and 1.70 over 2,000 cycles is seven standard deviations below that.
  localparam int RATE_CYCLES = 1000;
  localparam int RATE_EDGE = 5;
  localparam int SHARED_CYCLES = 2000;
  localparam int SHARED_MILLI = 1700;

  task automatic run_window_rate();
    int counts [4];
    int sources [$];
    int total;
    int per_port [4][$];

    watchdog_cycles = 60000;
    start_run();
    set_ready(100, 100, 100);

    // one source striped over four ports, one frame per cycle through its pair
    enable_source(404, 0);
    stripe_base = 0;
    for (int p = 0; p < 4; p++)
      feed(p, FEED_SMALL, PICK_STRIPE, '{404});
    repeat (60) @(posedge core_clk);
    measure_words(RATE_CYCLES, counts);
    stop_feeds();
    total = counts[0] + counts[1] + counts[2] + counts[3];
    note($sformatf("one source on four ports: %0d frames in %0d cycles (%0d %0d %0d %0d)",
                   total, RATE_CYCLES, counts[0], counts[1], counts[2], counts[3]));
    $display("FIGURE window_striped_per_kcycle %0d", total * 1000 / RATE_CYCLES);
    if (total < RATE_CYCLES - RATE_EDGE)
      bench_error($sformatf("one source on four ports: %0d checks in %0d cycles, below one per cycle",
                            total, RATE_CYCLES));
    drain("striped source");

    // random sources on one port at one word per cycle
    sources.delete();
    for (int k = 0; k < 64; k++) begin
      sources.push_back(random_range(0, 1023));
      if (window.read(sources[k])[31] == 0)
        enable_source(sources[k], random_range(0, 65535));
    end
    feed(1, FEED_SMALL, PICK_RANDOM, sources);
    repeat (60) @(posedge core_clk);
    measure_words(RATE_CYCLES, counts);
    stop_feeds();
    note($sformatf("random sources on port 1: %0d words in %0d cycles", counts[1], RATE_CYCLES));
    if (counts[1] < RATE_CYCLES - RATE_EDGE)
      bench_error($sformatf("random sources on port 1: %0d words in %0d cycles, below one per cycle",
                            counts[1], RATE_CYCLES));
    drain("random sources, one port");

    // sources 0, 4, 8 to 60 cycled from one port, so every check misses a pair cache of 8 rows
    sources.delete();
    for (int k = 0; k < 16; k++) begin
      sources.push_back(4 * k);
      enable_source(4 * k, random_range(0, 65535));
    end
    feed(2, FEED_SMALL, PICK_CYCLE, sources);
    repeat (60) @(posedge core_clk);
    measure_words(RATE_CYCLES, counts);
    stop_feeds();
    note($sformatf("sources 0 to 60 cycled on port 2: %0d words in %0d cycles", counts[2], RATE_CYCLES));
    if (counts[2] < RATE_CYCLES - RATE_EDGE)
      bench_error($sformatf("cycled sources on port 2: %0d words in %0d cycles, below one per cycle",
                            counts[2], RATE_CYCLES));
    drain("cycled sources");

    // random sources owned by each of the four ports, half of each port's in each pair, against two
    // checks per cycle
    for (int p = 0; p < 4; p++) begin
      per_port[p].delete();
      for (int k = 0; k < 16; k++) begin
        per_port[p].push_back(16 * random_range(0, 63) + 4 * p + 2 * random_range(0, 1) + k % 2);
        if (window.read(per_port[p][k])[31] == 0)
          enable_source(per_port[p][k], random_range(0, 65535));
      end
    end
    for (int p = 0; p < 4; p++)
      feed(p, FEED_SINGLE, PICK_RANDOM, per_port[p]);
    repeat (60) @(posedge core_clk);
    measure_words(SHARED_CYCLES, counts);
    stop_feeds();
    total = counts[0] + counts[1] + counts[2] + counts[3];
    note($sformatf("random sources on four ports: %0d frames in %0d cycles (%0d %0d %0d %0d)",
                   total, SHARED_CYCLES, counts[0], counts[1], counts[2], counts[3]));
    $display("FIGURE window_shared_per_kcycle %0d", total * 1000 / SHARED_CYCLES);
    if (total * 1000 < SHARED_MILLI * SHARED_CYCLES)
      bench_error($sformatf("random sources on four ports: %0d checks in %0d cycles, below %0d per 1,000",
                            total, SHARED_CYCLES, SHARED_MILLI));
    drain("random sources, four ports", 40000);
    check_counters();
  endtask

  // core reset alone, in traffic and in a burst, with the entries disabled afterwards
  task automatic reinitialise(int sources [$]);
    wait_table_ready();
    write_node_id(configured_node_id);
    foreach (sources[s])
      enable_source(sources[s], next_sequence[sources[s]]);
  endtask

  task automatic reset_in_traffic(int cycles);
    int ends;
    ends = core_reset_ends;
    @(negedge core_clk);
    stop_feeds();
    for (int p = 0; p < 4; p++)
      mac_queue[p].delete();
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_reset_end(ends);
  endtask

  task automatic run_core_reset();
    realtime started;
    int replay;
    int fresh;
    logic [31:0] value;
    bit error_flag;
    bit completed;
    int resets;
    int ends;
    int own [$];
    int crowd [$];

    watchdog_cycles = 120000;
    start_run();
    own = '{500, 501, 502, 503};
    foreach (own[p])
      enable_source(own[p], random_range(0, 65535));
    set_ready(100, 100, 100);
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 4; f++)
        push_frame(p, small_frame(own[p], next_sequence[own[p]]++, random_range(1, 4)));
    drain("before the reset");
    check_counters();

    // alone, with an access in the first cycle after it ends, and a new frame and the replay of an
    // accepted one waiting at the MAC from that cycle on
    replay = next_sequence[500] - 1;
    resets = core_resets;
    ends = core_reset_ends;
    fork
      core_reset_pulse(2);
      begin
        wait_core_reset_end(ends);
        push_frame(0, read_frame(500, next_sequence[500]));
        push_frame(0, read_frame(500, replay));
        @(negedge mgmt_clk);
        started = $realtime;
        register_access(0, ADDR_ID, 0, value, error_flag, completed, 0);
        if (completed && !error_flag && value !== BLOCK_ID)
          bench_error($sformatf("ID read in the first cycle after a core reset returns %h", value));
        if (completed && error_flag)
          check_flag_error(started, "ID read in the first cycle after the core reset");
        else
          note("ID read in the first cycle after the core reset completes");
      end
    join
    if (core_resets != resets + 1)
      bench_error("a two-cycle core reset pulse was not seen");

    // every entry comes up disabled and rejects until software writes it
    wait_table_ready();
    drain("frames held through the sweep");
    if (last_record[0] == null || last_record[0].last_word_cycle - core_reset_end_cycle < 256)
      bench_error("a frame waiting at the MAC reached the block before the window table was initialised");
    register_check(ADDR_NODE_ID, 32'h0, "NODE_ID after a core reset");
    foreach (own[p])
      check_window(own[p]);
    write_node_id(configured_node_id);

    // a frame and its replay on two ports before the source is enabled, then a fresh base
    fresh = next_sequence[501] + 3;
    push_frame(1, read_frame(501, fresh));
    push_frame(2, read_frame(501, fresh));
    drain("a frame and its replay on two ports before the entry is written");
    check_window(501);
    enable_source(501, fresh + 1);
    push_frame(2, read_frame(501, fresh));
    push_frame(1, read_frame(501, fresh + 1));
    drain("the replay after the entry is written");
    check_window(501);
    next_sequence[501] = fresh + 2;
    push_frame(0, read_frame(500, 77));
    push_frame(0, read_frame(500, 78));
    drain("frames before the entry is written");
    check_window(500);
    enable_source(500, 79);
    push_frame(0, read_frame(500, 79));
    push_frame(0, read_frame(500, 3));
    push_frame(0, read_frame(500, 80));
    drain("frames after the entry is written");
    check_window(500);
    next_sequence[500] = 81;
    for (int p = 1; p < 4; p++)
      enable_source(own[p], next_sequence[own[p]]);
    check_counters();

    // in the middle of traffic, then with every output stalled, then with checks queued at one pair
    crowd = '{520, 522, 524, 526};
    foreach (crowd[p])
      enable_source(crowd[p], random_range(0, 65535));
    for (int round = 0; round < 3; round++) begin
      set_ready(60, 60, 60);
      for (int p = 0; p < 4; p++)
        if (round == 2)
          feed(p, FEED_SMALL, PICK_CYCLE, '{crowd[p]});
        else
          feed(p, FEED_MIX, PICK_CYCLE, '{own[p]});
      repeat (random_range(200, 600)) @(posedge core_clk);
      if (round == 1) begin
        set_ready(0, 0, 0);
        repeat (100) @(posedge core_clk);
      end
      note("core reset in traffic");
      reset_in_traffic(random_range(2, 8));
      set_ready(100, 100, 100);

      // no check from before the reset may reach the new table
      wait_table_ready();
      foreach (crowd[p])
        check_window(crowd[p]);
      reinitialise(own);
      foreach (crowd[p])
        enable_source(crowd[p], next_sequence[crowd[p]]);
      for (int p = 0; p < 4; p++)
        feed(p, FEED_MIXED_SHORT, PICK_CYCLE, '{own[p]});
      repeat (400) @(posedge core_clk);
      stop_feeds();
      drain("traffic after the reset");
      check_counters();
    end

    // in the middle of a burst on fab_wd
    for (int round = 0; round < 2; round++) begin
      set_ready(100, 100, 100);
      feed(1, FEED_LONG_WRITES, PICK_CYCLE, '{own[1]});
      feed(3, FEED_LONG_WRITES, PICK_CYCLE, '{own[3]});
      burst_started = 0;
      while (!burst_started)
        @(posedge core_clk);
      ready_percent[2] = 0;
      note("core reset in a burst");
      reset_in_traffic(3);
      set_ready(100, 100, 100);
      reinitialise(own);
      feed(1, FEED_LONG_WRITES, PICK_CYCLE, '{own[1]});
      feed(3, FEED_LONG_WRITES, PICK_CYCLE, '{own[3]});
      set_ready(100, 100, 50);
      repeat (500) @(posedge core_clk);
      stop_feeds();
      set_ready(100, 100, 100);
      drain("writes after the reset");
      check_counters();
    end

    // an access that overlaps a core reset ends with reg_err and changes nothing
    ends = core_reset_ends;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (40) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge core_clk);
        register_access(1, ADDR_NODE_ID, {22'h0, ~node_id}, value, error_flag, completed);
        if (completed && !error_flag)
          bench_error("NODE_ID write during a core reset completed without reg_err");
      end
    join
    wait_core_reset_end(ends);
    wait_table_ready();
    register_check(ADDR_NODE_ID, 32'h0, "NODE_ID after a write that overlapped a core reset");

    // a request already waiting when a two-cycle reset pulse arrives
    fork
      register_access(0, ADDR_WINDOW + 16'(own[2]), 0, value, error_flag, completed);
      begin
        @(posedge reg_req);
        core_reset_pulse(2);
      end
    join
    if (completed && !error_flag)
      bench_error("WINDOW read that overlapped a two-cycle core reset completed without reg_err");
    wait_table_ready();
    register_check(ADDR_ID, BLOCK_ID, "ID after the overlapped access");
    note($sformatf("%0d core resets, %0d words of cut frames dropped by the MAC, %0d credits in its first reset cycle",
                   core_resets, mac_reset_drops, mac_reset_credits));
    reinitialise(own);
    for (int p = 0; p < 4; p++)
      push_frame(p, small_frame(own[p], next_sequence[own[p]]++, 3));
    drain("after the overlapped access");
    check_counters();
  endtask

  // management reset alone, in an access and with the request held, while the core runs traffic
  task automatic cut_access(bit write, logic [15:0] address, logic [31:0] data, int offset, int cycles);
    logic [31:0] value;
    bit error_flag;
    bit completed;
    int ends;
    ends = mgmt_reset_ends;
    fork
      register_access(write, address, data, value, error_flag, completed);
      begin
        repeat (offset) @(posedge mgmt_clk);
        @(negedge mgmt_clk);
        register_abort = 1;
        mgmt_rst_n = 1'b0;
        repeat (cycles) @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join
    register_abort = 0;
    wait_mgmt_reset_end(ends);
  endtask

  task automatic run_mgmt_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int waited;
    int ends;

    watchdog_cycles = 120000;
    start_run();
    for (int p = 0; p < 4; p++)
      enable_source(600 + p, random_range(0, 65535));
    set_ready(90, 90, 90);
    for (int p = 0; p < 4; p++)
      feed(p, FEED_MIXED_SHORT, PICK_CYCLE, '{600 + p});

    // alone, then an access in its first cycle after
    ends = mgmt_reset_ends;
    mgmt_reset_pulse(3);
    wait_mgmt_reset_end(ends);
    register_check(ADDR_NODE_ID, {22'h0, node_id}, "NODE_ID right after a management reset");

    // a read cut at each point of the handshake, whose result the next read must not take
    for (int offset = 1; offset <= 8; offset++) begin
      write_window(610, window_value(1, 16'(random_range(0, 65535)), 15'(random_range(0, 32767))));
      cut_access(0, ADDR_WINDOW + 16'd610, 0, offset, random_range(2, 4));
      register_check(ADDR_NODE_ID, {22'h0, node_id}, $sformatf("NODE_ID after a read cut at mgmt cycle %0d", offset));
      check_window(610);
    end

    // a write cut at each point lands whole or not at all
    for (int offset = 1; offset <= 6; offset++) begin
      old_value = window.read(611);
      new_value = window_value(1, 16'(random_range(0, 65535)), 15'(random_range(0, 32767)));
      cut_access(1, ADDR_WINDOW + 16'd611, new_value, offset, 2);
      register_read(ADDR_WINDOW + 16'd611, value);
      if (value !== old_value && value !== new_value)
        bench_error($sformatf("WINDOW[611] reads %h after a cut write, neither old %h nor new %h",
                              value, old_value, new_value));
      window.write(611, value);

      old_value = mac_cfg_expected(8'h05);
      new_value = 32'(random64());
      cut_access(1, ADDR_MAC_CFG + 16'h05, new_value, offset, 2);
      register_read(ADDR_MAC_CFG + 16'h05, value);
      if (value !== old_value && value !== new_value)
        bench_error($sformatf("MAC_CFG[5] reads %h after a cut write, neither old %h nor new %h",
                              value, old_value, new_value));
    end

    // a request held high through a management reset is served after it
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    ends = mgmt_reset_ends;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    repeat (3) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    wait_mgmt_reset_end(ends);
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (!reg_ack && waited < REGISTER_TIMEOUT);
    if (!reg_ack)
      bench_error("request held through a management reset was never acknowledged");
    else if (reg_err || reg_rdata !== BLOCK_ID)
      bench_error($sformatf("request held through a management reset returns %h, reg_err %0d", reg_rdata, reg_err));
    reg_req = 1'b0;
    do
      @(negedge mgmt_clk);
    while (reg_ack);

    // a WINDOW write whose reg_ack rises as a management reset starts, with reg_req held, is answered
    // again after the reset and made once
    old_value = window.read(612);
    new_value = window_value(1, 16'(random_range(0, 65535)), 15'(random_range(0, 32767)));
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_WINDOW + 16'd612;
    reg_wdata = new_value;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (!reg_ack && waited < REGISTER_TIMEOUT);
    ends = mgmt_reset_ends;
    mgmt_rst_n = 1'b0;
    repeat (3) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    wait_mgmt_reset_end(ends);
    if (reg_ack)
      bench_error("reg_ack of a held WINDOW write still high after a management reset");
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (!reg_ack && waited < REGISTER_TIMEOUT);
    if (!reg_ack)
      bench_error("WINDOW write answered as a management reset started is not answered again after it");
    else if (reg_err || reg_rdata !== old_value)
      bench_error($sformatf("WINDOW write answered as a management reset started returns %h, reg_err %0d, the entry before it was %h",
                            reg_rdata, reg_err, old_value));
    else
      note("WINDOW write answered as a management reset started is answered again after it");
    reg_req = 1'b0;
    do
      @(negedge mgmt_clk);
    while (reg_ack);
    window.write(612, new_value);
    check_window(612);

    stop_feeds();
    set_ready(100, 100, 100);
    drain("traffic through management resets", 40000);
    check_counters();
  endtask

  // every register, reg_err, accesses during the sweep and accesses racing checks
  function automatic logic [31:0] expected_read(logic [15:0] address);
    if (address == ADDR_ID)
      return BLOCK_ID;
    if (address == ADDR_NODE_ID)
      return {22'h0, node_id};
    if (address == ADDR_STATUS)
      return 32'h1;
    if (address[15:8] == ADDR_COUNTERS[15:8])
      return board.counters[address[5:4]].value[address[3:0]];
    if (address[15:8] == ADDR_MAC_CFG[15:8])
      return mac_cfg_expected(address[7:0]);
    return window.read(int'(address[9:0]));
  endfunction

  function automatic logic [31:0] random_entry();
    if (random_chance(60))
      return window_value(1, 16'(random64()), 15'(random64()));
    return {15'h0, 1'(random64()), 16'(random64())};
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] entry;
    logic [15:0] address;
    bit found;
    int ends;
    int sources [$];
    int order [$];
    int source;
    int first_rejected;
    int accepted_count;
    logic [15:0] sweep [$];
    bit writable;
    mac_word_t words[$];
    int intended;
    string label;

    watchdog_cycles = 120000;

    // accesses while the table is still being swept
    ends = core_reset_ends;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_reset_end(ends);
    repeat (60) @(posedge core_clk);
    register_read(ADDR_STATUS, value);
    if (value[0] && cycle - core_reset_end_cycle < 256)
      bench_error($sformatf("STATUS shows the table initialised %0d cycles after the reset",
                            cycle - core_reset_end_cycle));
    note($sformatf("STATUS %h at %0d cycles after the reset", value, cycle - core_reset_end_cycle));
    configured_node_id = 10'(random_range(1, 1023));
    write_node_id(configured_node_id);
    entry = window_value(1, 16'h1111, 15'h0005);
    write_window(700, entry);
    if (cycle - core_reset_end_cycle < 256)
      bench_error($sformatf("WINDOW write acknowledged %0d cycles after the reset, inside the sweep",
                            cycle - core_reset_end_cycle));
    check_window(700);
    check_window(701);
    wait_table_ready();
    set_ready(100, 100, 100);

    // read-only registers
    register_check(ADDR_ID, BLOCK_ID, "ID");
    register_expect_error(1, ADDR_ID, 32'hFFFF_FFFF);
    register_check(ADDR_ID, BLOCK_ID, "ID after a write");
    register_check(ADDR_STATUS, 32'h1, "STATUS");
    register_expect_error(1, ADDR_STATUS, 32'h0);
    register_check(ADDR_STATUS, 32'h1, "STATUS after a write");

    // NODE_ID holds ten bits
    for (int k = 0; k < 4; k++) begin
      value = 32'(random64());
      register_write(ADDR_NODE_ID, value);
      register_check(ADDR_NODE_ID, {22'h0, value[9:0]}, "NODE_ID");
    end
    write_node_id(configured_node_id);

    // counters after good, dropped, rejected and stray traffic
    for (int p = 0; p < 4; p++)
      enable_source(300 + p, random_range(0, 65535));
    for (int k = 0; k < 40; k++) begin
      label = malformed_case(random_range(0, MALFORMED_KINDS - 1), k % 4, words, intended);
      push_words(k % 4, words);
      push_good(k % 4);
    end
    for (int p = 0; p < 4; p++)
      push_frame(p, read_frame(300 + p, next_sequence[300 + p] + 40));
    drain("counter traffic");
    check_counters();
    for (int p = 0; p < 4; p++)
      register_expect_error(1, ADDR_COUNTERS + 16'(16 * p + random_range(0, COUNTERS - 1)), 32'h0);
    check_counters();

    // boundaries of every region and random addresses, decided by the register map
    sweep = '{16'h0000, 16'h0002, 16'h0003, 16'h00FF, 16'h0100, 16'h0105, 16'h0106, 16'h010F, 16'h0110,
              16'h0135, 16'h0136, 16'h013F, 16'h0140, 16'h01FF, 16'h0200, 16'h02FF, 16'h0300, 16'h0FFF,
              16'h1000, 16'h13FF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
    for (int k = 0; k < 24; k++)
      sweep.push_back(16'(random64()));
    foreach (sweep[k]) begin
      address = sweep[k];
      if (register_exists(address, writable)) begin
        register_check(address, expected_read(address), "sweep");
        if (!writable) begin
          register_expect_error(1, address, 32'(random64()));
          register_check(address, expected_read(address), "sweep after a write to a read-only register");
        end
      end
      else begin
        register_expect_error(0, address, 32'h0);
        register_expect_error(1, address, 32'(random64()));
      end
    end
    register_check(ADDR_NODE_ID, {22'h0, node_id}, "NODE_ID after writes to unknown addresses");

    // MAC configuration through to the MAC
    for (int a = 0; a < MAC_CFG_REGISTERS; a++) begin
      value = 32'(random64());
      register_write(ADDR_MAC_CFG + 16'(a), value);
    end
    for (int a = 0; a < MAC_CFG_REGISTERS; a++)
      register_check(ADDR_MAC_CFG + 16'(a), mac_cfg_expected(8'(a)), $sformatf("MAC_CFG[%0d]", a));
    register_check(ADDR_MAC_CFG + 16'hFF, MAC_CFG_ID, "MAC_CFG[255]");
    register_write(ADDR_MAC_CFG + 16'hFF, 32'h0);
    register_check(ADDR_MAC_CFG + 16'hFF, MAC_CFG_ID, "MAC_CFG[255] after a write");
    register_check(ADDR_MAC_CFG + 16'h80, 32'h0, "MAC_CFG[128]");

    // window entries over every bank, with more rows than a pair caches
    sources.delete();
    for (int r = 0; r < 12; r++)
      for (int h = 0; h < 4; h++)
        sources.push_back(4 * (r * 19 + 40) + h);
    for (int k = 0; k < 16; k++)
      sources.push_back(random_range(0, 1023));
    sources.push_back(0);
    sources.push_back(1023);
    for (int round = 0; round < 2; round++) begin
      foreach (sources[s])
        write_window(sources[s], random_entry());
      order = sources;
      order.shuffle();
      foreach (order[s])
        check_window(order[s]);
    end

    // a read racing checks of the same entry returns a state some check left
    source = 720;
    enable_source(source, random_range(0, 65535));
    history_source = source;
    history.delete();
    history.push_back(window.read(source));
    feed(0, FEED_SMALL, PICK_CYCLE, '{source});
    repeat (30) @(posedge core_clk);
    for (int k = 0; k < 24; k++) begin
      register_read(ADDR_WINDOW + 16'(source), value);
      found = 0;
      foreach (history[h])
        if (history[h] === value)
          found = 1;
      if (!found)
        bench_error($sformatf("WINDOW[%0d] read during checks returns %h, which no check left", source, value));
    end
    stop_feeds();
    drain("read race");
    history_source = -1;
    check_window(source);

    // reads racing checks of one entry from every port, whose striped numbers are accepted in any grant
    // order, so that a read must show the entry of some set of the frames sent so far
    source = 722;
    enable_source(source, random_range(0, 65535));
    stripe_base = next_sequence[source];
    race_source = source;
    race_closed = '{0, 0, 0, 0};
    for (int p = 0; p < 4; p++)
      feed(p, FEED_SMALL, PICK_STRIPE, '{source});
    repeat (30) @(posedge core_clk);
    for (int k = 0; k < 24; k++) begin
      register_read(ADDR_WINDOW + 16'(source), value);
      if (!race_state_possible(value))
        bench_error($sformatf("WINDOW[%0d] read during checks from four ports returns %h, which no set of sent frames leaves",
                              source, value));
    end
    stop_feeds();
    drain("read race on four ports");
    race_source = -1;
    check_window(source);

    // a write racing checks, whose later checks see the new entry
    source = 721;
    enable_source(source, random_range(0, 65535));
    prefix_group = next_group++;
    prefix_source = source;
    prefix_records.delete();
    feed(1, FEED_SMALL, PICK_CYCLE, '{source});
    repeat (150) @(posedge core_clk);
    register_write(ADDR_WINDOW + 16'(source), {15'h0, 1'b0, 16'h4321});
    repeat (100) @(posedge core_clk);
    stop_feeds();
    drain("write race");
    first_rejected = -1;
    accepted_count = 0;
    foreach (prefix_records[k]) begin
      if (prefix_records[k].state == FRAME_REJECTED && first_rejected < 0)
        first_rejected = int'(prefix_records[k].item.sequence_number);
      if (prefix_records[k].state == FRAME_ACCEPTED)
        accepted_count++;
    end
    note($sformatf("write race: %0d of %0d frames accepted before the write", accepted_count, prefix_records.size()));
    if (first_rejected >= 0)
      window.write(source, {15'h0, 1'b1, 16'(first_rejected)});
    else
      window.write(source, {15'h0, 1'b0, 16'h4321});
    prefix_group = -1;
    prefix_source = -1;
    check_window(source);
    check_counters();
  endtask

  // random ready, long stalls, and writes of every length from every port
  task automatic run_backpressure();
    int busy_start [3];
    int early_start;
    int paired_start;
    frame_builder frame;
    watchdog_cycles = 120000;
    start_run();
    for (int p = 0; p < 4; p++)
      enable_source(800 + p, random_range(0, 65535));
    feed(0, FEED_MIXED_SHORT, PICK_CYCLE, '{800});
    feed(1, FEED_LONG_WRITES, PICK_CYCLE, '{801});
    feed(2, FEED_MIXED_SHORT, PICK_CYCLE, '{802});
    feed(3, FEED_MIX, PICK_CYCLE, '{803});
    busy_start = stream_busy;
    early_start = board.early_beats;
    paired_start = board.paired_beats;

    set_ready(50, 50, 50);
    repeat (1500) @(posedge core_clk);
    note("ready: reads always, headers 30%, data 20%");
    set_ready(100, 30, 20);
    repeat (1000) @(posedge core_clk);
    note("ready low on every stream");
    set_ready(0, 0, 0);
    repeat (300) @(posedge core_clk);
    note("ready 10%");
    set_ready(10, 10, 10);
    repeat (800) @(posedge core_clk);
    set_ready(90, 60, 40);
    repeat (800) @(posedge core_clk);
    note("headers held or slow, data always ready");
    set_ready(100, 0, 100);
    repeat (300) @(posedge core_clk);
    set_ready(100, 10, 100);
    repeat (500) @(posedge core_clk);
    note("stalls with a few frames waiting on some ports, for the round robin after each");
    stop_feeds();
    set_ready(100, 100, 100);
    drain("before the stalls", 60000);
    for (int round = 0; round < 8; round++) begin
      set_ready(0, 0, 0);
      for (int p = 0; p < 4; p++)
        if (random_chance(75))
          for (int f = 0; f < 4; f++) begin
            frame = new(800 + p, node_id, next_sequence[800 + p]++);
            frame.add_read();
            frame.add_read();
            frame.add_write(random_range(1, 8));
            frame.add_write(1);
            push_frame(p, frame);
          end
      repeat (80) @(posedge core_clk);
      set_ready(100, 100, 100);
      drain("after a stall");
    end
    note("dense short writes and atomics on every port");
    for (int p = 0; p < 4; p++)
      feed(p, FEED_DENSE, PICK_CYCLE, '{800 + p});
    set_ready(100, 100, 100);
    repeat (400) @(posedge core_clk);
    set_ready(70, 50, 50);
    repeat (600) @(posedge core_clk);
    stop_feeds();
    set_ready(100, 100, 100);
    drain("dense writes", 60000);

    note("packed short writes, data held, then slow, then free");
    for (int p = 0; p < 4; p++)
      feed(p, FEED_PACKED, PICK_CYCLE, '{800 + p});
    for (int round = 0; round < 4; round++) begin
      set_ready(100, 100, 0);
      repeat (150) @(posedge core_clk);
      set_ready(100, 100, 25);
      repeat (250) @(posedge core_clk);
      set_ready(100, 100, 100);
      repeat (200) @(posedge core_clk);
    end
    stop_feeds();
    set_ready(100, 100, 100);
    drain("packed writes", 60000);

    // Alternate accepted frames and duplicates, each with write data, while the data stream is slow.
    // Every verdict then passes the commit FIFO of the write-data queue and none merges with the one
    // before, so its write position wraps through all 32 places.
    note("accepted and duplicate frames in turn, data slow");
    set_ready(100, 100, 30);
    for (int round = 0; round < 80; round++)
      for (int p = 0; p < 4; p++) begin
        frame = new(800 + p, node_id, next_sequence[800 + p]++);
        frame.add_write(random_range(1, 24));
        push_frame(p, frame);
        frame = new(800 + p, node_id, next_sequence[800 + p] - 1);
        frame.add_write(random_range(1, 24));
        frame.add_read();
        push_frame(p, frame);
      end
    repeat (1500) @(posedge core_clk);
    set_ready(100, 100, 100);
    drain("backpressure", 60000);
    note($sformatf("transfers: ra %0d, wh %0d, wd %0d", stream_busy[0] - busy_start[0],
                   stream_busy[1] - busy_start[1], stream_busy[2] - busy_start[2]));
    note($sformatf("%0d of %0d paired beats came before their header", board.early_beats - early_start,
                   board.paired_beats - paired_start));
    check_counters();
  endtask

  // rejected and dropped frames among good ones under backpressure, with register reads
  task automatic run_mixed();
    int own [$];
    logic [31:0] value;
    watchdog_cycles = 120000;
    start_run();
    own = '{300, 301, 302, 303};
    foreach (own[p]) begin
      enable_source(own[p], random_range(0, 65535));
      feed(p, FEED_HOSTILE, PICK_CYCLE, '{own[p]});
    end

    fork
      begin
        set_ready(60, 60, 60);
        repeat (1200) @(posedge core_clk);
        set_ready(20, 40, 10);
        repeat (800) @(posedge core_clk);
        set_ready(0, 0, 0);
        repeat (250) @(posedge core_clk);
        set_ready(100, 100, 100);
        repeat (800) @(posedge core_clk);
        stop_feeds();
      end
      begin
        // register reads that meet checks in the window pipeline
        for (int k = 0; k < 30; k++) begin
          register_check(ADDR_ID, BLOCK_ID, "ID during traffic");
          register_check(ADDR_WINDOW + 16'(random_range(900, 1023)), 32'h0, "unused WINDOW entry during traffic");
          register_read(ADDR_WINDOW + 16'(own[random_range(0, 3)]), value);
          if (!value[31])
            bench_error($sformatf("WINDOW entry of a source in use reads %h, disabled", value));
        end
      end
    join
    set_ready(100, 100, 100);
    drain("mixed traffic", 60000);
    foreach (own[p])
      check_window(own[p]);
    check_counters();
  endtask

  // a frame held at the window while the next frame of its port is decided
  function automatic frame_builder order_frame(int source, int sequence_number);
    return random_chance(50) ? read_frame(source, sequence_number) : small_frame(source, sequence_number, random_range(1, 3));
  endfunction

  task automatic run_frame_order();
    int contenders [4][$];
    frame_builder frame;
    mac_word_t words[$];

    watchdog_cycles = 100000;
    start_run();
    set_ready(100, 100, 100);

    // every port keeps pair 0 busy with sources of its own while another port is tested
    for (int p = 0; p < 4; p++) begin
      contenders[p] = '{896 + 8 * p, 898 + 8 * p};
      foreach (contenders[p][k])
        enable_source(contenders[p][k], random_range(0, 65535));
    end
    enable_source(940, random_range(0, 65535));
    enable_source(942, random_range(0, 65535));
    enable_source(944, random_range(0, 65535));
    enable_source(945, random_range(0, 65535));

    for (int victim = 0; victim < 4; victim++) begin
      for (int p = 0; p < 4; p++)
        if (p != victim)
          feed(p, FEED_SMALL, PICK_CYCLE, contenders[p]);
      repeat (50) @(posedge core_clk);

      for (int round = 0; round < 16; round++) begin
        // first frame, checked at the window in order, behind the base, as a duplicate in the map,
        // beyond the window, from a disabled source, or a long frame dropped by a local rule
        case (random_range(0, 5))
          0: frame = order_frame(940, next_sequence[940]++);
          1: frame = order_frame(940, next_sequence[940] - 1);
          2: begin
            push_frame(victim, order_frame(940, next_sequence[940] + 2));
            frame = order_frame(940, next_sequence[940] + 2);
          end
          3: frame = order_frame(940, next_sequence[940] + 20);
          4: frame = order_frame(950, random_range(0, 65535));
          default: begin
            frame = new(940, node_id, next_sequence[940]);
            for (int r = 0; r < 24; r++)
              frame.add_write(1);
            frame.slots[0][19:10] = ~node_id;
          end
        endcase
        push_frame(victim, frame);

        // second frame, decided at once or checked behind the first
        frame = order_frame(942, next_sequence[942]);
        words.delete();
        case (random_range(0, 4))
          0: begin
            frame.words(words);
            words[words.size()-1].word.status = 3'(random_range(1, 7));
          end
          1: begin
            frame.words(words);
            words[0].parity_flip = 8'h04;
          end
          2: begin
            frame.slots[0][19:10] = ~node_id;
            frame.words(words);
          end
          3: begin
            next_sequence[942]++;
            frame.words(words);
          end
          default: begin
            frame = order_frame(940, next_sequence[940]++);
            frame.words(words);
          end
        endcase
        push_words(victim, words);

        // third frame, to the busy pair or to the other one
        if (random_chance(50))
          push_frame(victim, order_frame(944, next_sequence[944]++));
        else
          push_frame(victim, order_frame(945, next_sequence[945]++));
        repeat (random_range(0, 12)) @(posedge core_clk);
      end
      repeat (100) @(posedge core_clk);
      stop_feeds();
      drain($sformatf("frame order on port %0d", victim), 40000);
    end
    check_counters();
  endtask

  // wait until no port has taken a word for a number of cycles while words wait at the MAC
  task automatic wait_input_stall(int cycles, int limit, string label);
    int previous [4];
    int still [4];
    int waited;
    bit stalled;
    for (int p = 0; p < 4; p++) begin
      previous[p] = words_seen[p];
      still[p] = 0;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      stalled = 1;
      for (int p = 0; p < 4; p++) begin
        if (words_seen[p] != previous[p] || mac_queue[p].size() == 0)
          still[p] = 0;
        else
          still[p]++;
        previous[p] = words_seen[p];
        if (still[p] < cycles)
          stalled = 0;
      end
    end while (!stalled && waited < limit);
    if (stalled)
      note($sformatf("%s: every port has taken no word for %0d cycles, %0d cycles in", label, cycles, waited));
    else
      bench_error($sformatf("%s: after %0d cycles a port still takes words (idle %0d %0d %0d %0d cycles), so its queue never filled",
                            label, limit, still[0], still[1], still[2], still[3]));
  endtask

  // reads and atomics alone, with fab_ra held until every port stops taking words
  task automatic full_read_queue(int own [$]);
    note("fab_ra held until the read and atomic queues are full");
    set_ready(0, 100, 100);
    for (int p = 0; p < 4; p++)
      feed(p, FEED_READS, PICK_CYCLE, '{own[p]});
    wait_input_stall(100, 4000, "read queues full");
    repeat (200) @(posedge core_clk);
    set_ready(30, 100, 100);
    repeat (300) @(posedge core_clk);
    set_ready(0, 100, 100);
    wait_input_stall(50, 4000, "read queues full again");
    stop_feeds();
    set_ready(100, 100, 100);
    drain("full read queues", 40000);
    check_counters();
  endtask

  // a fabric whose ready on one write stream waits for a transfer on the other
  task automatic linked_ready(int own [$], link_t link);
    int headers_start;
    int bursts_start;
    int shift;
    feed_mode_t kinds [4];
    kinds = '{FEED_LONG_WRITES, FEED_PACKED, FEED_MIX, FEED_SMALL};
    note($sformatf("fabric ready %s", link.name()));
    ready_link = link;
    link_stall_longest = 0;
    headers_start = headers_taken;
    bursts_start = bursts_taken;
    // rotate the feeds by one port in the second mode, so that port 0 has the packed writes
    shift = (link == LINK_HEADER_AFTER_BURST) ? 1 : 0;
    for (int p = 0; p < 4; p++)
      feed(p, kinds[(p + shift) % 4], PICK_CYCLE, '{own[p]});
    set_ready(100, 100, 100);
    repeat (500) @(posedge core_clk);
    set_ready(80, 40, 90);
    repeat (500) @(posedge core_clk);
    set_ready(80, 90, 40);
    repeat (500) @(posedge core_clk);
    stop_feeds();
    set_ready(100, 60, 60);
    drain($sformatf("fabric ready %s", link.name()), 40000);
    note($sformatf("%s: %0d headers, %0d bursts, longest wait for a write transfer %0d cycles (bound %0d)",
                   link.name(), headers_taken - headers_start, bursts_taken - bursts_start, link_stall_longest,
                   LINK_STALL_BOUND));
    ready_link = LINK_FREE;
    set_ready(100, 100, 100);
    check_counters();
  endtask

  // A window write while four ports check the same entry through one pair. Every port has frames
  // waiting at the MAC, and the ports offer four checks a cycle to a pair that decides one, so a
  // check of the entry waits at the pair in every cycle of the access.
  task automatic write_meets_checks(int source);
    int base;
    logic [31:0] written;
    logic [31:0] returned;
    bit error_flag;
    bit completed;
    int offsets [$];
    int accepted_count;
    int rejected_count;
    window_table predictor;

    base = random_range(0, 65535);
    enable_source(source, base);
    stripe_base = base;
    prefix_group = next_group;
    next_group += 4;
    prefix_source = source;
    prefix_per_port = 1;
    prefix_records.delete();
    for (int p = 0; p < 4; p++)
      feed(p, FEED_SMALL, PICK_STRIPE, '{source});
    repeat (random_range(120, 160)) @(posedge core_clk);

    // written base far from every number in flight, so that a later check rejects
    written = window_value(1, 16'(base + 32768), 15'h0);
    saturation_cycles = 0;
    saturated_cycles = 0;
    saturation_watch = 1;
    register_access(1, ADDR_WINDOW + 16'(source), written, returned, error_flag, completed);
    saturation_watch = 0;
    repeat (60) @(posedge core_clk);
    stop_feeds();
    drain($sformatf("write meeting checks of WINDOW[%0d]", source));
    if (!completed || error_flag)
      bench_error($sformatf("WINDOW[%0d] write meeting checks: completed %0d, reg_err %0d", source, completed, error_flag));
    if (saturated_cycles != saturation_cycles || saturation_cycles == 0)
      bench_error($sformatf("WINDOW[%0d] write meeting checks: words waited on every port in only %0d of %0d cycles",
                            source, saturated_cycles, saturation_cycles));

    // the write returns the entry as the checks granted before it left it
    accepted_count = 0;
    rejected_count = 0;
    foreach (prefix_records[k])
      if (prefix_records[k].state == FRAME_ACCEPTED) begin
        offsets.push_back(int'(prefix_records[k].item.sequence_number - 16'(base)));
        accepted_count++;
      end
      else
        rejected_count++;
    offsets.sort();
    predictor = new;
    predictor.write(source, window_value(1, 16'(base), 15'h0));
    foreach (offsets[k])
      if (!predictor.check(source, 16'(base + offsets[k])))
        bench_error($sformatf("WINDOW[%0d]: accepted number %0d is not accepted in number order", source,
                              16'(base + offsets[k])));
    if (completed && returned !== predictor.read(source))
      bench_error($sformatf("WINDOW[%0d] write meeting checks returns %h, the %0d checks granted before it leave %h",
                            source, returned, accepted_count, predictor.read(source)));
    if (accepted_count == 0 || rejected_count == 0)
      bench_error($sformatf("WINDOW[%0d] write meeting checks: %0d frames accepted and %0d rejected, the write met no check",
                            source, accepted_count, rejected_count));
    note($sformatf("WINDOW[%0d] write met checks in %0d cycles: %0d frames accepted before it, %0d rejected after it",
                   source, saturation_cycles, accepted_count, rejected_count));
    prefix_group = -1;
    prefix_source = -1;
    prefix_per_port = 0;
    window.write(source, written);
    check_window(source);
  endtask

  // A core reset while every port has checks of one entry waiting at its pair. No check from
  // before the reset may reach the table, so the disabled entry records no number.
  task automatic reset_with_checks_waiting(int source, int own [$]);
    enable_source(source, random_range(0, 65535));
    stripe_base = next_sequence[source];
    for (int p = 0; p < 4; p++)
      feed(p, FEED_SMALL, PICK_STRIPE, '{source});
    repeat (random_range(100, 140)) @(posedge core_clk);
    if (mac_queue[0].size() == 0 || mac_queue[1].size() == 0 || mac_queue[2].size() == 0 || mac_queue[3].size() == 0)
      bench_error($sformatf("WINDOW[%0d]: a port has no frame waiting at the MAC before the reset", source));
    note($sformatf("core reset with checks of WINDOW[%0d] waiting on every port", source));
    reset_in_traffic(random_range(2, 4));
    set_ready(100, 100, 100);
    wait_table_ready();
    check_window(source);
    reinitialise(own);
  endtask

  // Writes of 16 bytes back to back, two starts a word, give the packer two rows a word while it
  // writes one, so its descriptor FIFO fills while the start buffer keeps up. Writes of 8 bytes
  // follow, with the odd slot count.
  task automatic short_writes(int own [$]);
    frame_builder frame;
    for (int data_slots = 2; data_slots > 0; data_slots--) begin
      note($sformatf("writes of %0d bytes back to back", 8 * data_slots));
      set_ready(100, 100, 100);
      for (int k = 0; k < 8; k++)
        for (int p = 0; p < 4; p++) begin
          frame = new(own[p], node_id, next_sequence[own[p]]++);
          for (int r = 0; r < 240 / (data_slots + 2); r++)
            frame.add_write(data_slots);
          push_frame(p, frame);
        end
      drain($sformatf("writes of %0d bytes", 8 * data_slots), 40000);
    end

    // Add reads and atomics for about three starts a word, which fills the start buffer. Half of
    // the frames then come at 40% of line rate, so that a request crossing into the next word
    // often waits for that word.
    note("writes of 16 bytes among reads and atomics");
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < 4; p++) begin
        frame = new(own[p], node_id, next_sequence[own[p]]++);
        while (frame.slots.size() < 236)
          case (random_range(0, 4))
            0, 1: frame.add_read();
            2, 3: frame.add_write(2);
            default: frame.add_atomic(OP_FETCH_ADD);
          endcase
        push_frame(p, frame);
      end
    repeat (400) @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      mac_rate_milli[p] = 400;
    drain("writes among reads and atomics", 40000);
    for (int p = 0; p < 4; p++)
      mac_rate_milli[p] = 1000;
    check_counters();
  endtask

  // one-word frames of a read and a write, or a write alone
  function automatic frame_builder word_frame(int source, logic [9:0] destination, int sequence_number);
    frame_builder frame;
    frame = new(source, destination, sequence_number);
    if (random_chance(50))
      frame.add_write(5);
    else begin
      frame.add_read();
      frame.add_write(2);
    end
    return frame;
  endfunction

  // NODE_ID written while every port receives frames addressed to the old value, to the new value and
  // to a mix of both. Frames to the old value come from one source a port, and those to the new value
  // from another, at most 15 a port, so that the window accepts whatever the local rule passes.
  task automatic node_id_meets_frames();
    logic [9:0] old_id;
    logic [9:0] new_id;
    logic [9:0] mixed_id;
    int old_source [4];
    int new_source [4];
    int mixed_source [4];
    int new_count;
    int start_words;
    int write_start;
    int write_end;
    int sop;
    int zone [4];
    int switched [4];
    bit early;
    tracked_frame record;

    old_id = node_id;
    new_id = ~old_id;
    mixed_id = {new_id[9:5], old_id[4:0]};
    for (int p = 0; p < 4; p++) begin
      old_source[p] = 972 + p;
      new_source[p] = 976 + p;
      mixed_source[p] = 980 + p;
      enable_source(old_source[p], random_range(0, 65535));
      enable_source(new_source[p], random_range(0, 65535));
      enable_source(mixed_source[p], random_range(0, 65535));
    end

    // sixteen frames to the old value, then a mix
    for (int p = 0; p < 4; p++) begin
      mac_rate_milli[p] = 500;
      for (int f = 0; f < 16; f++)
        push_frame(p, word_frame(old_source[p], old_id, next_sequence[old_source[p]]++));
      new_count = 0;
      for (int f = 0; f < 40; f++)
        case (random_range(0, 5))
          0, 1: if (new_count < 15) begin
            push_frame(p, word_frame(new_source[p], new_id, next_sequence[new_source[p]]++));
            new_count++;
          end
          2: push_frame(p, word_frame(mixed_source[p], mixed_id, next_sequence[mixed_source[p]]));
          default: push_frame(p, word_frame(old_source[p], old_id, next_sequence[old_source[p]]++));
        endcase
    end
    node_race_old = old_id;
    node_race_new = new_id;
    node_race_group = next_group;
    next_group += 4;
    node_race_records.delete();
    node_race = 1;

    start_words = words_seen[0];
    while (words_seen[0] < start_words + 20)
      @(posedge core_clk);
    write_start = cycle;
    register_write(ADDR_NODE_ID, {22'h0, new_id});
    write_end = ack_rise_cycle;
    node_id = new_id;
    configured_node_id = new_id;
    drain("NODE_ID meeting frames");
    node_race = 0;
    for (int p = 0; p < 4; p++)
      mac_rate_milli[p] = 1000;

    // a frame whose header came before the write sees the old value, after its acknowledge the new one
    zone = '{0, 0, 0, 0};
    switched = '{0, 0, 0, 0};
    foreach (node_race_records[k]) begin
      record = node_race_records[k];
      early = (record.state == FRAME_ACCEPTED) == record.pass_before;
      sop = record.last_word_cycle - record.word_span + 1;
      if (sop < write_start && !early)
        bench_error($sformatf("port %0d frame %0d: header in cycle %0d, before the NODE_ID write (cycle %0d), checked against the new value",
                              record.item.port, record.item.serial, sop, write_start));
      if (sop > write_end && early)
        bench_error($sformatf("port %0d frame %0d: header in cycle %0d, after reg_ack rose (cycle %0d), checked against the old value",
                              record.item.port, record.item.serial, sop, write_end));
      if (sop >= write_start && sop <= write_end)
        zone[record.item.port]++;
      if (!early)
        switched[record.item.port]++;
      if (record.state == FRAME_ACCEPTED && !window.check(record.item.source, record.item.sequence_number))
        bench_error($sformatf("port %0d frame %0d: accepted, but source %0d number %0d is outside its window",
                              record.item.port, record.item.serial, record.item.source, record.item.sequence_number));
    end
    note($sformatf("NODE_ID %0d to %0d in cycles %0d to %0d: frames in that span %0d %0d %0d %0d, checked against the new value %0d %0d %0d %0d",
                   old_id, new_id, write_start, write_end, zone[0], zone[1], zone[2], zone[3],
                   switched[0], switched[1], switched[2], switched[3]));
    for (int p = 0; p < 4; p++)
      if (zone[p] == 0)
        bench_error($sformatf("port %0d: no frame header arrived while NODE_ID was written", p));
    for (int p = 0; p < 4; p++) begin
      check_window(old_source[p]);
      check_window(new_source[p]);
      check_window(mixed_source[p]);
    end
    check_counters();
  endtask

  // core reset while write data stands ahead of its headers, fab_wh held
  task automatic reset_with_data_ahead(int own [$]);
    int waited;
    for (int round = 0; round < 2; round++) begin
      set_ready(100, 0, 100);
      for (int p = 0; p < 4; p++)
        feed(p, FEED_LONG_WRITES, PICK_CYCLE, '{own[p]});
      waited = 0;
      while (board.beats.size() < 4 * (round + 1) && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      note($sformatf("core reset with %0d beats ahead of their headers", board.beats.size()));
      reset_in_traffic(3);
      if (flush_beats == 0)
        bench_error("no write data stood ahead of its header when the core reset reached the fabric");
      note($sformatf("fab_flush with %0d beats ahead of their headers, %0d of them last beats", flush_beats,
                     flush_whole_bursts));
      set_ready(100, 100, 100);
      reinitialise(own);
      for (int p = 0; p < 4; p++)
        feed(p, FEED_LONG_WRITES, PICK_CYCLE, '{own[p]});
      set_ready(100, 30, 100);
      repeat (300) @(posedge core_clk);
      set_ready(100, 100, 50);
      repeat (300) @(posedge core_clk);
      stop_feeds();
      set_ready(100, 100, 100);
      drain("writes after a reset with data ahead");
      check_counters();
    end
  endtask

  // WINDOW accesses that start in the first cycle after a core reset
  task automatic window_access_after_reset(int own [$]);
    logic [31:0] value;
    bit error_flag;
    bit completed;
    int ends;
    string kind;
    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        kind = "write";
      else
        kind = "read";
      ends = core_reset_ends;
      fork
        core_reset_pulse(random_range(2, 6));
        begin
          wait_core_reset_end(ends);
          @(negedge mgmt_clk);
          register_access(round == 0, ADDR_WINDOW + 16'(own[0]), window_value(1, 16'(random64()), 15'h0),
                          value, error_flag, completed, 0);
        end
      join
      if (!completed || !error_flag)
        bench_error($sformatf("WINDOW %s in the first cycle after a core reset: completed %0d, reg_err %0d",
                              kind, completed, error_flag));
      else if (value !== 32'h0)
        bench_error($sformatf("WINDOW %s in the first cycle after a core reset returns %h with reg_err",
                              kind, value));
      wait_table_ready();
      check_window(own[0]);
      reinitialise(own);
    end
  endtask

  // A core reset that reaches the core side after it has finished a write and before the management
  // side has raised reg_ack. The core side holds the finished access for two to three mgmt_clk
  // cycles, so resets from 1 to 16 core cycles ahead of the measured reg_ack cover that span.
  task automatic reset_after_access(int own [$]);
    logic [15:0] address [3];
    string name [3];
    logic [31:0] data;
    logic [31:0] value;
    bit error_flag;
    bit completed;
    real latency [3];
    realtime request_time;
    realtime reset_fall;
    int ends;
    int ahead;
    int overlaps;
    int refused;

    address = '{ADDR_NODE_ID, ADDR_WINDOW + 16'(own[1]), ADDR_MAC_CFG + 16'h03};
    name = '{"NODE_ID", "WINDOW", "MAC_CFG[3]"};

    // access time of each kind, from reg_req to reg_ack, in core cycles
    foreach (address[a]) begin
      latency[a] = 1.0e9;
      for (int k = 0; k < 3; k++) begin
        @(negedge mgmt_clk);
        request_time = $realtime;
        register_access(1, address[a], a == 1 ? window.read(own[1]) : 32'h0, value, error_flag, completed, 0);
        if ((ack_rise_time - request_time) / core_period_ns < latency[a])
          latency[a] = (ack_rise_time - request_time) / core_period_ns;
      end
    end
    if (node_id != 0)
      write_node_id(node_id);
    note($sformatf("write latency in core cycles: NODE_ID %0.1f, WINDOW %0.1f, MAC_CFG %0.1f", latency[0], latency[1],
                   latency[2]));

    overlaps = 0;
    refused = 0;
    for (int trial = 0; trial < 18; trial++) begin
      int kind;
      kind = trial % 3;
      ahead = 1 + 3 * (trial / 3);
      data = (kind == 1) ? window_value(1, 16'(random64()), 15'h0) : 32'(random64()) | 32'h1;
      ends = core_reset_ends;
      fork
        register_access(1, address[kind], data, value, error_flag, completed);
        begin
          @(posedge reg_req);
          repeat ($rtoi(latency[kind]) - ahead) @(negedge core_clk);
          core_rst_n = 1'b0;
          reset_fall = $realtime;
          repeat (3) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      if (completed && reset_fall < ack_rise_time) begin
        overlaps++;
        refused += int'(error_flag);
      end
      wait_core_reset_end(ends);
      wait_table_ready();

      // nothing of the write survives the reset, and nothing repeats it
      register_check(ADDR_NODE_ID, 32'h0, $sformatf("NODE_ID after a reset %0d cycles ahead of a %s write's reg_ack",
                                                    ahead, name[kind]));
      check_window(own[1]);
      register_check(ADDR_MAC_CFG + 16'h03, 32'h0, $sformatf("MAC_CFG[3] after a reset %0d cycles ahead of a %s write's reg_ack",
                                                             ahead, name[kind]));
    end
    note($sformatf("18 writes with a core reset 1 to 16 core cycles ahead of reg_ack: %0d overlapped it, %0d of those with reg_err",
                   overlaps, refused));
    reinitialise(own);
  endtask

  task automatic run_meetings();
    int own [$];
    watchdog_cycles = 150000;
    start_run();
    own = '{960, 961, 962, 963};
    foreach (own[p])
      enable_source(own[p], random_range(0, 65535));
    set_ready(100, 100, 100);

    full_read_queue(own);
    linked_ready(own, LINK_DATA_AFTER_HEADER);
    linked_ready(own, LINK_HEADER_AFTER_BURST);
    for (int round = 0; round < 3; round++)
      write_meets_checks(964 + 2 * round);
    short_writes(own);
    node_id_meets_frames();
    reset_with_data_ahead(own);
    window_access_after_reset(own);
    reset_after_access(own);
    reset_with_checks_waiting(970, own);
    for (int p = 0; p < 4; p++)
      push_frame(p, small_frame(own[p], next_sequence[own[p]]++, 3));
    drain("after the meetings");
    check_counters();
  endtask

  // A master that starts each access in the cycle in which reg_ack falls never leaves the port idle. Every
  // access that starts CLEAR_BOUND mgmt cycles or more after core_rst_n rises must still be done as usual.
  localparam int CLEAR_BOUND = 12;

  task automatic back_to_back_after_reset();
    logic [31:0] value;
    bit error_flag;
    bit completed;
    realtime rise_before;
    realtime started;
    real after;
    real latest;
    int ends;
    int accesses;
    int errors;
    note("back-to-back ID reads from a core reset on");
    ends = core_reset_ends;
    rise_before = core_rise_time;
    latest = -1.0;
    fork
      core_reset_pulse(2);
      begin
        accesses = 0;
        errors = 0;
        @(negedge mgmt_clk);
        do begin
          started = $realtime;
          register_access(0, ADDR_ID, 0, value, error_flag, completed, 0);
          accesses++;
          errors += int'(error_flag);
          if (completed && !error_flag && value !== BLOCK_ID)
            bench_error($sformatf("back-to-back ID read after a core reset returns %h", value));

          // judge only accesses that start after the pin has risen
          if (completed && error_flag && core_rise_time != rise_before && started >= core_rise_time) begin
            after = (started - core_rise_time) / mgmt_period_ns;
            if (after > latest)
              latest = after;
            if (after >= CLEAR_BOUND)
              bench_error($sformatf("back-to-back ID read that starts %0.2f mgmt cycles after core_rst_n rose ends with reg_err (%0d of %0d so far)",
                                    after, errors, accesses));
          end
        end while (completed && (core_reset_ends == ends || cycle - core_reset_end_cycle < 1000));
      end
    join
    note($sformatf("back-to-back accesses after a core reset: %0d of %0d end with reg_err, the latest starting %0.2f mgmt cycles after core_rst_n rose",
                   errors, accesses, latest));
    wait_table_ready();
  endtask

  // a WINDOW write whose reg_req stays high through a management reset must be made once
  task automatic write_held_through_mgmt_reset(int source);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit error_flag;
    bit acknowledged;
    int ends;
    int waited;
    for (int offset = 1; offset <= 6; offset++) begin
      old_value = window.read(source);
      new_value = window_value(1, 16'(random64()), 15'(random64()));
      @(negedge mgmt_clk);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = ADDR_WINDOW + 16'(source);
      reg_wdata = new_value;
      acknowledged = 0;
      repeat (offset) begin
        @(negedge mgmt_clk);
        acknowledged |= reg_ack;
      end
      if (acknowledged) begin
        reg_req = 1'b0;
        while (reg_ack)
          @(negedge mgmt_clk);
        window.write(source, new_value);
        note($sformatf("WINDOW[%0d] write done before the management reset at mgmt cycle %0d", source, offset));
        continue;
      end

      // cut by a management reset, with reg_req held
      ends = mgmt_reset_ends;
      mgmt_rst_n = 1'b0;
      repeat (3) @(negedge mgmt_clk);
      mgmt_rst_n = 1'b1;
      wait_mgmt_reset_end(ends);
      waited = 0;
      while (!reg_ack && waited < REGISTER_TIMEOUT) begin
        @(negedge mgmt_clk);
        waited++;
      end
      value = reg_rdata;
      error_flag = reg_err;
      reg_req = 1'b0;
      while (reg_ack)
        @(negedge mgmt_clk);
      if (waited >= REGISTER_TIMEOUT)
        bench_error($sformatf("WINDOW[%0d] write held through a management reset is never acknowledged", source));
      else if (error_flag)
        bench_error($sformatf("WINDOW[%0d] write held through a management reset ends with reg_err", source));
      else if (value === new_value && new_value !== old_value)
        bench_error($sformatf("WINDOW[%0d] write held through a management reset at mgmt cycle %0d is made twice: it returns %h, its own value, not the entry %h from before it",
                              source, offset, value, old_value));
      else if (value !== old_value)
        bench_error($sformatf("WINDOW[%0d] write held through a management reset returns %h, the entry before it was %h",
                              source, value, old_value));
      else
        note($sformatf("WINDOW[%0d] write held through a management reset at mgmt cycle %0d is made once", source, offset));
      window.write(source, new_value);
      check_window(source);
    end
  endtask

  // An access that a core reset overlaps must end with reg_err when core_rst_n falls OVERLAP_BOUND mgmt cycles
  // or more before reg_ack rises. Closer to reg_ack it may instead end as made before the reset, with its own
  // result, and the reset then sets the register.
  localparam int OVERLAP_BOUND = 4;
  int overlap_count = 0;
  int overlaps_past_bound = 0;
  int overlaps_unrefused = 0;

  task automatic overlap_trial(bit write, int delay, int reset_cycles);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit error_flag;
    bit completed;
    string name;
    int ends;
    realtime reset_fall;
    realtime reset_rise;
    real ahead;

    data = {22'h0, ~node_id};
    if (write) begin
      name = "NODE_ID write";
      expected = data;
    end
    else begin
      name = "ID read";
      expected = BLOCK_ID;
    end

    // a positive delay counts core cycles from reg_req to the reset, a negative one from the reset to reg_req
    ends = core_reset_ends;
    fork
      begin
        if (delay < 0)
          repeat (-delay) @(negedge core_clk);
        register_access(write, write ? ADDR_NODE_ID : ADDR_ID, data, value, error_flag, completed);
      end
      begin
        if (delay >= 0) begin
          @(posedge reg_req);
          repeat (delay) @(negedge core_clk);
        end
        else
          @(negedge core_clk);
        core_rst_n = 1'b0;
        reset_fall = $realtime;
        repeat (reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_rise = $realtime;
      end
    join

    // check the outcome against the bound
    if (completed && reset_fall < ack_rise_time && reset_rise > request_rise_time) begin
      overlap_count++;
      ahead = (ack_rise_time - reset_fall) / mgmt_period_ns;
      if (ahead >= OVERLAP_BOUND)
        overlaps_past_bound++;
      if (error_flag && value !== 32'h0)
        bench_error($sformatf("%s overlapping a core reset returns %h with reg_err", name, value));
      else if (!error_flag && ahead >= OVERLAP_BOUND)
        bench_error($sformatf("%s overlapping a core reset ends without reg_err, returning %h: core_rst_n fell %0.2f mgmt cycles before reg_ack rose",
                              name, value, ahead));
      else if (!error_flag && value !== expected)
        bench_error($sformatf("%s overlapping a core reset %0.2f mgmt cycles before reg_ack ends without reg_err but returns %h, not %h",
                              name, ahead, value, expected));
      else if (!error_flag) begin
        overlaps_unrefused++;
        note($sformatf("%s ends as made before a core reset that fell %0.2f mgmt cycles (%0.1f core cycles) before reg_ack rose",
                       name, ahead, ahead * mgmt_period_ns / core_period_ns));
      end
    end

    // nothing of a write survives the reset, and nothing repeats it
    wait_core_reset_end(ends);
    wait_table_ready();
    register_check(ADDR_NODE_ID, 32'h0, $sformatf("NODE_ID after a core reset %0d core cycles from reg_req", delay));
  endtask

  // Three-cycle resets from 0 core cycles after reg_req rises to 2 past the measured reg_ack, then requests
  // raised from 0 to 39 core cycles into a 40-cycle reset.
  task automatic access_overlapping_reset();
    logic [31:0] value;
    bit error_flag;
    bit completed;
    realtime request_time;
    int latency;
    int trials;

    // measure the longer access time of the two kinds, in core cycles
    latency = 0;
    for (int k = 0; k < 6; k++) begin
      @(negedge mgmt_clk);
      request_time = $realtime;
      register_access(k % 2 == 0, k % 2 == 0 ? ADDR_NODE_ID : ADDR_ID, {22'h0, node_id}, value, error_flag, completed, 0);
      if ($rtoi((ack_rise_time - request_time) / core_period_ns) > latency)
        latency = $rtoi((ack_rise_time - request_time) / core_period_ns);
    end
    trials = latency + 3;
    for (int delay = 0; delay < trials; delay++)
      overlap_trial(delay % 2 == 0, delay, 3);
    for (int lead = 0; lead < 40; lead += 3)
      overlap_trial(lead % 2 == 0, -lead, 40);
    trials += 14;
    if (overlaps_past_bound == 0)
      bench_error($sformatf("no access met a core reset %0d mgmt cycles or more before its reg_ack", OVERLAP_BOUND));
    note($sformatf("%0d of %0d accesses overlapped a core reset, %0d of them from %0d mgmt cycles or more before reg_ack; %0d ended without reg_err",
                   overlap_count, trials, overlaps_past_bound, OVERLAP_BOUND, overlaps_unrefused));
  endtask

  // Core reset with whole bursts ahead of their headers. The fabric drops them with every other write that it
  // does not hold whole, so the writes after the reset must pair from its end on.
  task automatic whole_bursts_at_reset(int own [$]);
    int waited;
    set_ready(100, 0, 100);
    for (int p = 0; p < 4; p++)
      feed(p, FEED_LONG_WRITES, PICK_CYCLE, '{own[p]});
    waited = 0;
    while (board.whole_bursts_ahead() == 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    note($sformatf("core reset with %0d whole bursts ahead of their headers", board.whole_bursts_ahead()));
    reset_in_traffic(3);
    if (flush_whole_bursts == 0)
      bench_error("no whole burst stood ahead of its header when the core reset reached the fabric");
    note($sformatf("fab_flush with %0d beats ahead of their headers, %0d whole bursts", flush_beats, flush_whole_bursts));

    // writes after the reset, with headers held now and then so that bursts run ahead again
    set_ready(100, 100, 100);
    reinitialise(own);
    for (int p = 0; p < 4; p++)
      feed(p, FEED_LONG_WRITES, PICK_CYCLE, '{own[p]});
    set_ready(100, 30, 100);
    repeat (300) @(posedge core_clk);
    stop_feeds();
    set_ready(100, 100, 100);
    drain("writes after a reset with whole bursts ahead");
    check_counters();
  endtask

  // A NODE_ID write close to a core reset, judged at reg_ack and by reading NODE_ID once the flag has
  // cleared. An overlapped write that ends without reg_err counts as made before the reset, so NODE_ID
  // must then read 0, and only a write raised after the reset rose and ending without reg_err may stay.
  int close_writes = 0;
  int close_overlapped = 0;
  int close_past_bound = 0;
  int close_unrefused = 0;
  int close_faults = 0;
  string close_first_fault = "";

  task automatic judge_close_write(string name, logic [31:0] data, logic [31:0] value, bit error_flag,
                                   bit completed, realtime reset_fall, realtime reset_rise);
    logic [31:0] node;
    logic [31:0] expected;
    bit read_error;
    bit read_done;
    bit overlapped;
    real ahead;
    int tries;
    string fault;

    if (!completed)
      return;
    close_writes++;
    overlapped = reset_fall < ack_rise_time && reset_rise > request_rise_time;
    ahead = (ack_rise_time - reset_fall) / mgmt_period_ns;
    if (overlapped) begin
      close_overlapped++;
      if (ahead >= OVERLAP_BOUND)
        close_past_bound++;
      if (!error_flag)
        close_unrefused++;
    end

    // read NODE_ID past the flag bound, retrying a read that still meets the flag
    while ($realtime < reset_rise + CLEAR_BOUND * mgmt_period_ns)
      @(negedge mgmt_clk);
    tries = 0;
    do begin
      register_access(0, ADDR_NODE_ID, 0, node, read_error, read_done);
      tries++;
    end while (read_done && read_error && tries < 8);
    if (read_error) begin
      bench_error($sformatf("NODE_ID read %0d mgmt cycles after core_rst_n rose still ends with reg_err (%s)",
                            CLEAR_BOUND, name));
      return;
    end

    expected = (!error_flag && request_rise_time > reset_rise) ? data : 32'h0;
    fault = "";
    if (error_flag && value !== 32'h0)
      fault = $sformatf("reg_err with reg_rdata %h", value);
    else if (!error_flag && value !== data)
      fault = $sformatf("no reg_err, but reg_rdata %h, not %h", value, data);
    else if (overlapped && !error_flag && ahead >= OVERLAP_BOUND)
      fault = $sformatf("no reg_err, though core_rst_n fell %0.2f mgmt cycles before reg_ack", ahead);
    else if (node !== expected && error_flag)
      fault = $sformatf("reg_err, yet NODE_ID reads %0d", node);
    else if (node !== expected && overlapped)
      fault = $sformatf("overlapped, yet made after the reset: NODE_ID reads %0d", node);
    else if (node !== expected)
      fault = $sformatf("NODE_ID reads %0d, not %0d", node, expected);
    if (fault != "") begin
      close_faults++;
      note($sformatf("broken: %s (%s)", fault, name));
      if (close_first_fault == "")
        close_first_fault = $sformatf("%s (%s)", fault, name);
    end
  endtask

  function automatic void report_close_writes(string label, string figure);
    $display("FIGURE %s_writes %0d", figure, close_writes);
    $display("FIGURE %s_overlapped %0d", figure, close_overlapped);
    $display("FIGURE %s_faults %0d", figure, close_faults);
    note($sformatf("%0d NODE_ID writes, %0d overlapped by the core reset (%0d of them from %0d mgmt cycles or more before reg_ack, %0d without reg_err), %0d broke a rule",
                   close_writes, close_overlapped, close_past_bound, OVERLAP_BOUND, close_unrefused, close_faults));
    if (close_overlapped == 0)
      bench_error($sformatf("%s: the core reset overlapped no write", label));
    else if (close_faults > 0)
      bench_error($sformatf("%s: %0d of %0d writes broke a rule, first %s", label, close_faults, close_writes,
                            close_first_fault));
  endfunction

  // A second core reset of 2 or 3 cycles that falls 19 to 30 core cycles (12.9 to 20.4 ns) after a
  // 3-cycle reset ends, where the first flag's clear request can still be on its way. The write is raised
  // from 18 core cycles (12.2 ns) before the second reset falls to 4 (2.7 ns) after it rises.
  localparam int SECOND_GAP_FIRST = 19;
  localparam int SECOND_GAP_LAST = 30;
  localparam int SECOND_LEAD = 18;
  localparam int SECOND_TRAIL = 4;

  task automatic second_reset_trial(int gap, int reset_cycles, int offset, logic [31:0] data);
    logic [31:0] value;
    bit error_flag;
    bit completed;
    realtime first_rise;
    realtime reset_fall;
    realtime reset_rise;
    realtime raised;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    first_rise = $realtime;
    fork
      begin
        repeat (gap) @(negedge core_clk);
        core_rst_n = 1'b0;
        reset_fall = $realtime;
        repeat (reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_rise = $realtime;
      end
      begin
        repeat (gap + offset) @(negedge core_clk);
        raised = $realtime;
        register_access(1, ADDR_NODE_ID, data, value, error_flag, completed, 0);
      end
    join
    judge_close_write($sformatf("write %0.2f ns from the fall of a %0.2f ns reset %0.2f ns after the first",
                                raised - reset_fall, reset_rise - reset_fall, reset_fall - first_rise),
                      data, value, error_flag, completed, reset_fall, reset_rise);
  endtask

  task automatic second_reset_after_first();
    int trial;
    note("NODE_ID writes around a second core reset close behind the first");
    watchdog_cycles = cycle + 400000;
    trial = 0;
    for (int gap = SECOND_GAP_FIRST; gap <= SECOND_GAP_LAST; gap++)
      for (int reset_cycles = 2; reset_cycles <= 3; reset_cycles++)
        for (int offset = -SECOND_LEAD; offset <= reset_cycles + SECOND_TRAIL; offset++) begin
          second_reset_trial(gap, reset_cycles, offset, 32'(1 + trial % 1023));
          trial++;
        end
    report_close_writes("second core reset", "second_reset");
  endtask

  // A management reset of 2 to 4 cycles with a core reset of 2 to 40 cycles falling from 4 mgmt cycles
  // before mgmt_rst_n rises to 0.75 after, and a NODE_ID write raised at the first mgmt edge after the
  // rise. Both pins move at core_clk falling edges 0 to 1.36 ns after a mgmt_clk rising edge, so the write
  // goes up at the next falling edge of mgmt_clk, 0.6 to 2 ns after the rise.
  localparam int SETTLE_RISE_CYCLES = 6;
  localparam int SETTLE_FALL_FIRST = 12;
  localparam int SETTLE_FALL_LAST = 39;
  localparam int SETTLE_WRITE = 177;
  int settle_core_cycles [$] = '{2, 3, 5, 10, 40};

  task automatic settle_reset_trial(int mgmt_cycles, int fall_cycle, int core_cycles, int phase);
    logic [31:0] value;
    bit error_flag;
    bit completed;
    realtime mgmt_rise;
    realtime reset_fall;
    realtime reset_rise;
    realtime raised;

    @(posedge mgmt_clk);
    repeat (phase) @(negedge core_clk);
    fork
      begin
        #((SETTLE_RISE_CYCLES - mgmt_cycles) * mgmt_period_ns);
        mgmt_rst_n = 1'b0;
        #(mgmt_cycles * mgmt_period_ns);
        mgmt_rst_n = 1'b1;
        mgmt_rise = $realtime;
        @(negedge mgmt_clk);
        raised = $realtime;
        register_access(1, ADDR_NODE_ID, SETTLE_WRITE, value, error_flag, completed, 0);
      end
      begin
        repeat (fall_cycle) @(negedge core_clk);
        core_rst_n = 1'b0;
        reset_fall = $realtime;
        repeat (core_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_rise = $realtime;
      end
    join
    judge_close_write($sformatf("write %0.2f ns after a %0d-cycle mgmt reset, core_rst_n low %0.2f to %0.2f ns from its end",
                                raised - mgmt_rise, mgmt_cycles, reset_fall - mgmt_rise, reset_rise - mgmt_rise),
                      SETTLE_WRITE, value, error_flag, completed, reset_fall, reset_rise);
  endtask

  task automatic core_reset_in_settling();
    int trial;
    note("NODE_ID writes after a management reset with a core reset falling about its end");
    watchdog_cycles = cycle + 400000;
    trial = 0;
    for (int mgmt_cycles = 2; mgmt_cycles <= 4; mgmt_cycles++)
      foreach (settle_core_cycles[c])
        for (int fall_cycle = SETTLE_FALL_FIRST; fall_cycle <= SETTLE_FALL_LAST; fall_cycle++) begin
          settle_reset_trial(mgmt_cycles, fall_cycle, settle_core_cycles[c], 1 + trial % 2);
          trial++;
        end
    report_close_writes("core reset in mgmt settling", "settle_reset");
  endtask

  // One port at one word per cycle with duplicates among its frames, which the window rejects. The
  // port must still take 990 words per 1,000 cycles, and the scoreboard checks that every accepted
  // request comes out and no rejected one does.
  localparam int REJECT_WARMUP = 500;
  localparam int REJECT_CYCLES = 5000;
  localparam int REJECT_GOAL = 990;

  task automatic duplicate_rate(string label, int port, int sources [$], bit mix, int every, int percent,
                                output int rate);
    frame_builder frame;
    int source;
    int position;
    int frames;
    int copies;
    int start;
    int rejects_before;

    position = 0;
    frames = 0;
    copies = 0;
    start = words_seen[port];
    rejects_before = board.counters[port].value[COUNT_WINDOW_REJECTS];
    for (int t = 0; t < REJECT_WARMUP + REJECT_CYCLES; t++) begin
      @(posedge core_clk);
      if (t == REJECT_WARMUP)
        start = words_seen[port];
      while (mac_queue[port].size() < FEED_DEPTH) begin
        source = sources[position];
        position = (position + 1) % sources.size();
        frame = new(source, node_id, next_sequence[source]++);
        if (mix)
          frame.add_mix(random_range(4, 30));
        else
          frame.add_write(random_range(1, 5));
        push_frame(port, frame);
        frames++;

        // send the same frame again, so the window rejects the copy as a duplicate
        if ((every > 0 && frames % every == 0) || random_chance(percent)) begin
          push_frame(port, frame);
          copies++;
        end
      end
    end
    rate = (words_seen[port] - start) * 1000 / REJECT_CYCLES;
    note($sformatf("%s: %0d words per 1000 cycles, %0d frames and %0d copies sent", label, rate, frames, copies));
    drain(label);
    note($sformatf("%s: %0d frames rejected by the window", label,
                   board.counters[port].value[COUNT_WINDOW_REJECTS] - rejects_before));
    if (board.counters[port].value[COUNT_WINDOW_REJECTS] == rejects_before)
      bench_error($sformatf("%s: the window rejected no frame", label));
  endtask

  task automatic rejected_frames_rate();
    int sources [$];
    int rates [3];
    string failed;

    watchdog_cycles = cycle + 60000;
    for (int s = 0; s < 8; s++) begin
      sources.push_back(600 + s);
      enable_source(600 + s, random_range(0, 65535));
    end

    // one-word frames of one write of 8 to 40 bytes, then the throughput mix
    duplicate_rate("every tenth one-word frame twice", 0, sources, 0, 10, 0, rates[0]);
    duplicate_rate("3% of one-word frames twice", 0, sources, 0, 0, 3, rates[1]);
    duplicate_rate("throughput mix, every frame twice", 0, sources, 1, 1, 0, rates[2]);
    check_counters();
    $display("FIGURE reject_tenth_per_kcycle %0d", rates[0]);
    $display("FIGURE reject_three_percent_per_kcycle %0d", rates[1]);
    $display("FIGURE reject_mix_half_per_kcycle %0d", rates[2]);

    failed = "";
    if (rates[0] < REJECT_GOAL)
      failed = {failed, $sformatf(" every tenth one-word frame twice %0d,", rates[0])};
    if (rates[1] < REJECT_GOAL)
      failed = {failed, $sformatf(" 3%% of one-word frames twice %0d,", rates[1])};
    if (rates[2] < REJECT_GOAL)
      failed = {failed, $sformatf(" throughput mix with every frame twice %0d,", rates[2])};
    if (failed != "")
      bench_error($sformatf("port 0 takes fewer than %0d words per 1000 cycles with rejected frames:%s", REJECT_GOAL,
                            failed.substr(0, failed.len() - 2)));
  endtask

  // Runs of rejected frames that fill whole rings of a queue. The read side drops a run's entries
  // while later rejects extend it, so a run can grow past the ring, and the accepted frames on
  // either side of it must still come out whole, in order and paired. Every case is on port 3.
  localparam int RING_PORT = 3;
  localparam int RING_HOLD = 30;
  localparam int RING_NEW_FRAMES = 8;
  localparam int RING_LEAD_REQUESTS = 8;

  typedef enum int {
    RING_READS,
    RING_SINGLE_READS,
    RING_HEADERS,
    RING_DATA,
    RING_DATA_ROWS
  } ring_queue_t;

  // frames of a run that fill one ring: 768 read slots, 512 header slots or 128 data rows
  function automatic int ring_frames(ring_queue_t queue);
    case (queue)
      RING_READS: return 128;
      RING_SINGLE_READS: return 384;
      RING_HEADERS: return 256;
      RING_DATA: return 128;
      default: return 64;
    endcase
  endfunction

  function automatic string ring_label(ring_queue_t queue);
    case (queue)
      RING_READS: return "three-read frames";
      RING_SINGLE_READS: return "one-read frames behind held reads";
      RING_HEADERS: return "one-write frames behind held headers";
      RING_DATA: return "one-write frames behind held data";
      default: return "two-row write frames behind held data";
    endcase
  endfunction

  // One-word frame of three reads, one read or one 8-byte write, or a two-word frame of one 72-byte
  // write. The two rows of the longer write fill the data ring with half a ring of headers, so that
  // the header queue's own run cannot hide the data queue's.
  function automatic frame_builder ring_frame(ring_queue_t queue, int source);
    frame_builder frame;
    frame = new(source, node_id, next_sequence[source]++);
    case (queue)
      RING_READS: repeat (3) frame.add_read();
      RING_SINGLE_READS: frame.add_read();
      RING_DATA_ROWS: frame.add_write(9);
      default: frame.add_write(1);
    endcase
    return frame;
  endfunction

  function automatic bit stream_valid(int stream);
    case (stream)
      0: return fab_ra_valid;
      1: return fab_wh_valid;
      default: return fab_wd_valid;
    endcase
  endfunction

  // Send the frames and drain, then replay them behind an accepted lead frame and follow them with
  // new frames. Except for the three-read frames, the lead's stream is held for 30 cycles from its
  // first offer. The lead carries eight reads or eight 128-byte writes, because the top holds about
  // five requests or beats between a partition's queue and the pins, and the queue's read side must
  // wait behind the lead for the run to stay one region while it grows.
  task automatic ring_run(ring_queue_t queue, int source, int count);
    frame_builder originals [$];
    frame_builder lead;
    int held;
    int rejects;
    int waited;
    string label;

    label = $sformatf("%0d %s", count, ring_label(queue));
    for (int f = 0; f < count; f++) begin
      originals.push_back(ring_frame(queue, source));
      push_frame(RING_PORT, originals[f]);
    end
    drain($sformatf("%s, first sent", label), 40000);

    // lead frame with its stream held
    case (queue)
      RING_READS: held = -1;
      RING_SINGLE_READS: held = 0;
      RING_HEADERS: held = 1;
      default: held = 2;
    endcase
    if (held >= 0) begin
      ready_percent[held] = 0;
      lead = new(source, node_id, next_sequence[source]++);
      repeat (RING_LEAD_REQUESTS)
        if (held == 0)
          lead.add_read();
        else
          lead.add_write(16);
      push_frame(RING_PORT, lead);
    end

    // replay, then new frames
    rejects = board.counters[RING_PORT].value[COUNT_WINDOW_REJECTS];
    foreach (originals[f])
      push_frame(RING_PORT, originals[f]);
    for (int f = 0; f < RING_NEW_FRAMES; f++)
      push_frame(RING_PORT, ring_frame(queue, source));

    // release the stream 30 cycles after the lead's first offer
    if (held >= 0) begin
      waited = 0;
      while (!stream_valid(held) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!stream_valid(held))
        bench_error($sformatf("%s: the lead frame is never offered while its stream is held", label));
      repeat (RING_HOLD) @(posedge core_clk);
      ready_percent[held] = 100;
    end
    drain(label, 40000);

    rejects = board.counters[RING_PORT].value[COUNT_WINDOW_REJECTS] - rejects;
    if (rejects != count)
      bench_error($sformatf("bench: %s: the window rejects %0d of %0d replayed frames", label, rejects, count));
    check_window(source);
  endtask

  // Each queue with a run of one ring, one frame shorter, one longer and two rings. With +ring_case=N
  // only case N runs, numbered four to a queue in the order below, so that each case can be recorded.
  task automatic rejected_ring_runs();
    ring_queue_t queues [5];
    int count;
    int source;
    int only;
    queues = '{RING_READS, RING_SINGLE_READS, RING_HEADERS, RING_DATA, RING_DATA_ROWS};
    if (!$value$plusargs("ring_case=%d", only))
      only = -1;
    watchdog_cycles = cycle + 100000;
    set_ready(100, 100, 100);
    foreach (queues[q]) begin
      source = 720 + q;
      enable_source(source, random_range(0, 65535));
      for (int k = 0; k < 4; k++) begin
        count = (k == 3) ? 2 * ring_frames(queues[q]) : ring_frames(queues[q]) + k - 1;
        if (only >= 0 && only != 4 * q + k)
          continue;
        note($sformatf("case %0d, port %0d, source %0d: %0d %s replayed", 4 * q + k, RING_PORT, source, count,
                       ring_label(queues[q])));
        ring_run(queues[q], source, count);
      end
    end
    check_counters();
  endtask

  // Random traffic in phases. Each phase takes one to four ports, a frame shape for each port or a
  // new one for every frame, a share of duplicates from 0 to 100%, malformed and erroring frames, and
  // a fabric ready, and ends with a drain. Duplicates replay frames that their port sent before, from
  // sources of its own, so the window rejects every one.
  localparam int PHASE_SHAPES = 11;
  localparam int PHASE_HISTORY = 2048;

  feed_mode_t phase_modes [8] = '{FEED_MIX, FEED_SMALL, FEED_SINGLE, FEED_MIXED_SHORT, FEED_LONG_WRITES,
                                  FEED_DENSE, FEED_READS, FEED_PACKED};
  ring_queue_t phase_rings [3] = '{RING_READS, RING_SINGLE_READS, RING_HEADERS};
  int phase_duplicates [8] = '{0, 5, 20, 50, 80, 95, 100, 100};
  frame_builder phase_history [4][$];

  // shapes 0 to 7 are the feeders' frames, 8 to 10 the one-word frames of the ring runs, and 11 draws
  // one of those for every frame
  function automatic string shape_name(int shape);
    case (shape)
      8: return "three reads";
      9: return "one read";
      10: return "one write";
      11: return "any";
      default: return phase_modes[shape].name();
    endcase
  endfunction

  function automatic frame_builder shaped_frame(int port, int shape);
    if (shape < 8)
      return next_frame(port, phase_modes[shape]);
    return ring_frame(phase_rings[shape - 8], feed_sources[port][random_range(0, feed_sources[port].size() - 1)]);
  endfunction

  function automatic void push_phase_frame(int port, int shape, int duplicates, int malformed);
    frame_builder frame;
    mac_word_t words[$];
    int intended;
    if (random_chance(malformed)) begin
      void'(malformed_case(random_range(0, MALFORMED_KINDS - 1), port, words, intended));
      push_words(port, words);
      return;
    end
    if (phase_history[port].size() > 0 && random_chance(duplicates)) begin
      push_frame(port, phase_history[port][random_range(0, phase_history[port].size() - 1)]);
      return;
    end
    frame = shaped_frame(port, shape < PHASE_SHAPES ? shape : random_range(0, PHASE_SHAPES - 1));
    push_frame(port, frame);
    phase_history[port].push_back(frame);
    if (phase_history[port].size() > PHASE_HISTORY)
      void'(phase_history[port].pop_front());
  endfunction

  task automatic reject_phase(int index, int length);
    bit active [4];
    int port;
    int shape [4];
    int duplicates;
    int malformed;
    int ready [3];
    int hold_left;
    int rejects;
    int drops;
    string ports;

    // draw the phase
    active = '{0, 0, 0, 0};
    for (int k = random_range(1, 4); k > 0; ) begin
      port = random_range(0, 3);
      if (!active[port]) begin
        active[port] = 1;
        k--;
      end
    end
    ports = "";
    for (int p = 0; p < 4; p++) begin
      shape[p] = random_range(0, PHASE_SHAPES);
      if (active[p])
        ports = {ports, $sformatf(" %0d (%s)", p, shape_name(shape[p]))};
    end
    duplicates = phase_duplicates[random_range(0, 7)];
    malformed = random_chance(50) ? 0 : random_range(1, 8);
    for (int s = 0; s < 3; s++)
      ready[s] = random_chance(50) ? 100 : random_range(40, 100);
    note($sformatf("phase %0d, %0d cycles: ports%s, %0d%% duplicates, %0d%% malformed, ready %0d %0d %0d",
                   index, length, ports, duplicates, malformed, ready[0], ready[1], ready[2]));
    rejects = 0;
    drops = 0;
    for (int p = 0; p < 4; p++) begin
      rejects -= board.counters[p].value[COUNT_WINDOW_REJECTS];
      drops -= board.counters[p].value[COUNT_LOCAL_DROPS];
    end

    // Hold one stream now and then for 20 to 60 cycles, so that a read side falls behind its queue.
    set_ready(ready[0], ready[1], ready[2]);
    hold_left = 0;
    for (int t = 0; t < length; t++) begin
      @(posedge core_clk);
      if (hold_left > 0) begin
        hold_left--;
        if (hold_left == 0)
          set_ready(ready[0], ready[1], ready[2]);
      end
      else if (random_chance(1)) begin
        hold_left = random_range(20, 60);
        ready_percent[random_range(0, 2)] = 0;
      end
      for (int p = 0; p < 4; p++)
        while (active[p] && mac_queue[p].size() < FEED_DEPTH)
          push_phase_frame(p, shape[p], duplicates, malformed);
    end
    set_ready(100, 100, 100);
    drain($sformatf("phase %0d", index), 60000);
    board.done_frames.delete();
    for (int p = 0; p < 4; p++) begin
      rejects += board.counters[p].value[COUNT_WINDOW_REJECTS];
      drops += board.counters[p].value[COUNT_LOCAL_DROPS];
    end
    note($sformatf("phase %0d: %0d frames rejected by the window, %0d dropped by a local rule", index, rejects, drops));
  endtask

  // The ring runs, then the random phases. +phases=N sets the number of phases, and +phases_only
  // leaves out the ring runs.
  localparam int LAP_PHASES = 72;

  task automatic rejected_runs_in_traffic();
    int phases;
    int length;
    if (!$value$plusargs("phases=%d", phases))
      phases = LAP_PHASES;
    if (!$test$plusargs("phases_only"))
      rejected_ring_runs();
    for (int p = 0; p < 4; p++) begin
      feed_sources[p].delete();
      for (int s = 0; s < 8; s++) begin
        feed_sources[p].push_back(500 + 8 * p + s);
        enable_source(500 + 8 * p + s, random_range(0, 65535));
      end
      feed_pick[p] = PICK_RANDOM;
      enable_source(300 + p, random_range(0, 65535));
    end
    for (int index = 0; index < phases; index++) begin
      length = random_range(2000, 20000);
      watchdog_cycles = cycle + length + 100000;
      reject_phase(index, length);
    end
    for (int p = 0; p < 4; p++) begin
      check_window(300 + p);
      foreach (feed_sources[p][s])
        check_window(feed_sources[p][s]);
    end
    check_counters();
  endtask

  // each probe in a run of its own, because the simulator stops at the first failed check
  task automatic run_probe(string name);
    int own [$];
    watchdog_cycles = 100000;
    start_run();
    own = '{984, 985, 986, 987};
    foreach (own[p])
      enable_source(own[p], random_range(0, 65535));
    set_ready(100, 100, 100);

    case (name)
      "probe_back_to_back": back_to_back_after_reset();
      "probe_held_write": write_held_through_mgmt_reset(own[0]);
      "probe_overlap": access_overlapping_reset();
      "probe_second_reset": second_reset_after_first();
      "probe_settle_reset": core_reset_in_settling();
      "probe_reject_rate": rejected_frames_rate();
      "probe_reject_lap": rejected_runs_in_traffic();
      default: whole_bursts_at_reset(own);
    endcase
    reinitialise(own);
    for (int p = 0; p < 4; p++)
      push_frame(p, small_frame(own[p], next_sequence[own[p]]++, 3));
    drain("after the probe");
    check_counters();
  endtask

  // run selection
  initial begin
    $timeformat(-9, 2, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    trace_registers = $test$plusargs("trace_registers");
    trace_frames = $test$plusargs("trace_frames");
    trace_fabric = $test$plusargs("trace_fabric");
    note($sformatf("seed %0d, core_clk %0.3f ns, mgmt_clk %0.3f ns", seed, core_period_ns, mgmt_period_ns));

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "malformed": run_malformed();
      "window": run_window();
      "window_rate": run_window_rate();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "frame_order": run_frame_order();
      "mixed": run_mixed();
      "meetings": run_meetings();
      "probe_back_to_back", "probe_held_write", "probe_overlap", "probe_flush_rule", "probe_second_reset",
          "probe_settle_reset", "probe_reject_rate", "probe_reject_lap": run_probe(test_name);
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d cycles, %0d words, %0d register accesses of which %0d ended with reg_err",
                   cycle, total_words(), register_accesses, register_errors_seen));
    note($sformatf("round robin checked on %0d fab_ra and %0d fab_wh transfers after stalls",
                   rotation_checks[0], rotation_checks[1]));
    if (flag_error_latest >= 0)
      note($sformatf("latest reg_err from the reset flag: access started %0.2f mgmt cycles after the port was idle",
                     flag_error_latest));
    if (bench_errors == 0 && mac_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
