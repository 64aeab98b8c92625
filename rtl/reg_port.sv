// Register port
module reg_port
  import txd_pkg::*;
(
  // management side
  input  logic             mgmt_clk,
  input  logic             mgmt_rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             init_done,
  output logic [9:0]       node_id,

  // port counters
  output logic [3:0]       csr_req,
  output logic [2:0]       csr_addr,

  // MAC configuration
  output logic             cfg_req,
  output logic             cfg_we,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic             cfg_ack,
  input  logic [31:0]      cfg_rdata,

  // window entries
  output logic             window_req,
  output logic             window_we,
  output logic [9:0]       window_index,
  output logic [31:0]      window_wdata,

  // Answers of the counters and the window, zero while idle. The west ones come from beside the
  // port, and the east ones on a registered bus from the far corner.
  input  logic             west_ack,
  input  logic [31:0]      west_rdata,
  input  logic             east_ack,
  input  logic [31:0]      east_rdata
);

  typedef enum logic [2:0] {
    FRONT_SETTLE,
    FRONT_IDLE,
    FRONT_ACCESS,
    FRONT_ACK
  } front_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_INIT,
    CORE_WAIT,
    CORE_DONE
  } core_state_t;

  // management side state
  front_state_t front_state;
  logic [1:0]   settle_count;
  logic         front_req;
  logic         front_answered;
  logic         front_clear;
  logic         front_flagged;
  logic         front_we;
  logic [15:0]  front_addr;
  logic [31:0]  front_wdata;
  logic         front_err;
  logic         done_sync;
  logic         busy_sync;
  logic         flag_sync;
  logic         cleared_sync;

  // core side state
  core_state_t  core_state;
  logic         core_busy;
  logic         core_done;
  logic         core_flag;
  logic         core_cleared;
  logic         core_we;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic [31:0]  core_rdata;
  logic         core_err;
  logic         req_sync;
  logic         clear_sync;

  // address decode
  logic         hit_id;
  logic         hit_node;
  logic         hit_status;
  logic         hit_counter;
  logic         hit_mac;
  logic         hit_window;
  logic         mapped;
  logic         writable;
  logic         east_ack_q;
  logic [31:0]  east_rdata_q;
  logic         answer_ack;
  logic [31:0]  answer_rdata;

  // bring core status into the management domain
  sync_cell u_done_sync (
    .clk (mgmt_clk),
    .d   (core_done),
    .q   (done_sync)
  );

  sync_cell u_busy_sync (
    .clk (mgmt_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  sync_cell u_flag_sync (
    .clk (mgmt_clk),
    .d   (core_flag),
    .q   (flag_sync)
  );

  sync_cell u_cleared_sync (
    .clk (mgmt_clk),
    .d   (core_cleared),
    .q   (cleared_sync)
  );

  assign front_err = core_err | flag_sync;

  // management front end
  // After its own reset the front end waits four cycles before it trusts the busy flag, because a request cut
  // short by the reset can still be in the core side's synchronizer and start an access there.
  // A request still held high is the access that the reset cut, so its sent and answered marks survive the
  // reset, and after the settling cycles the front end waits for that access or raises its answer again.
  // A held request also keeps whether it has met the core reset flag. The reset withdraws a clear request that
  // the core side can still take as its own reset ends, so the flag can be gone when the request is taken.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      front_state <= FRONT_SETTLE;
      settle_count <= 2'd0;
      front_req <= front_req & reg_req;
      front_answered <= front_answered & reg_req;
      front_clear <= 1'b0;
      front_flagged <= reg_req & (front_flagged | flag_sync);
      reg_ack <= 1'b0;
      reg_err <= reg_err & front_answered & reg_req;
    end else begin
      // Ask for the flag to clear whenever no access is with the core side, and hold the request until the
      // core side acknowledges it. The next request waits for that acknowledge to fall. None is raised while
      // settling, because a request waiting through the settling cycles must still find the flag.
      front_clear <= ~cleared_sync & (front_clear | (flag_sync & ~front_req & (front_state != FRONT_SETTLE)));
      front_flagged <= reg_req & (front_flagged | flag_sync);

      case (front_state)
        FRONT_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            if (front_answered) begin
              reg_ack <= 1'b1;
              front_state <= FRONT_ACK;
            end else if (front_req) begin
              front_state <= FRONT_ACCESS;
            end else begin
              front_state <= FRONT_IDLE;
            end
          end
        end

        // A request that meets the reset flag overlaps a core reset, or follows one too closely to tell,
        // so it is refused at once.
        FRONT_IDLE: begin
          if (reg_req && (flag_sync || front_flagged)) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            front_answered <= 1'b1;
            front_state <= FRONT_ACK;
          end else if (reg_req && !busy_sync && !done_sync) begin
            front_req <= 1'b1;
            front_state <= FRONT_ACCESS;
          end
        end

        // The core side leaves a request that meets its flag unanswered, so the flag ends such an access.
        FRONT_ACCESS: begin
          if (done_sync || flag_sync) begin
            front_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= front_err;
            front_answered <= 1'b1;
            front_state <= FRONT_ACK;
          end
        end

        FRONT_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            front_answered <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end

        default: begin
          front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  // hold the request for the core side
  always_ff @(posedge mgmt_clk) begin
    if (front_state == FRONT_IDLE && !flag_sync && !front_flagged && reg_req && !busy_sync && !done_sync) begin
      front_we <= reg_we;
      front_addr <= reg_addr;
      front_wdata <= reg_wdata;
    end
  end

  // take the result while the core side holds it
  always_ff @(posedge mgmt_clk) begin
    if (front_state == FRONT_IDLE && reg_req && (flag_sync || front_flagged)) begin
      reg_rdata <= 32'd0;
    end else if (front_state == FRONT_ACCESS && (done_sync || flag_sync)) begin
      reg_rdata <= front_err ? 32'd0 : core_rdata;
    end
  end

  // bring the request into the core domain
  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (front_req),
    .q   (req_sync)
  );

  sync_cell u_clear_sync (
    .clk (core_clk),
    .d   (front_clear),
    .q   (clear_sync)
  );

  // Every core reset sets the flag, and only the front end clears it, so that a reset of any width is seen there.
  // A clear request clears the flag once and is acknowledged until it falls. The acknowledge is kept through a
  // reset while the request is still high, so that a request made for an earlier flag cannot clear the new one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_flag <= 1'b1;
      core_cleared <= core_cleared & clear_sync;
    end else begin
      if (clear_sync && !core_cleared && !req_sync) begin
        core_flag <= 1'b0;
      end
      core_cleared <= clear_sync & (core_cleared | ~req_sync);
    end
  end

  // decode the held address
  assign hit_id = core_addr == 16'h0000;
  assign hit_node = core_addr == 16'h0001;
  assign hit_status = core_addr == 16'h0002;
  assign hit_counter = core_addr[15:6] == 10'h004 && core_addr[3:0] < 4'd6;
  assign hit_mac = core_addr[15:8] == 8'h02;
  assign hit_window = core_addr[15:10] == 6'h04;
  assign mapped = hit_id | hit_node | hit_status | hit_counter | hit_mac | hit_window;
  assign writable = hit_node | hit_mac | hit_window;

  // register the east answers as they arrive from across the die
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      east_ack_q <= 1'b0;
    end else begin
      east_ack_q <= east_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    east_rdata_q <= east_rdata;
  end

  // Only one access is outstanding and every unit but the MAC holds its answer at zero while
  // idle, so the answers are ORed. The MAC's read data is qualified by its acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_ack <= 1'b0;
    end else begin
      answer_ack <= west_ack | east_ack_q | cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    answer_rdata <= west_rdata | east_rdata_q | (cfg_ack ? cfg_rdata : 32'd0);
  end

  // core side access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      node_id <= 10'd0;
      csr_req <= 4'd0;
      cfg_req <= 1'b0;
      window_req <= 1'b0;
    end else begin
      csr_req <= 4'd0;
      cfg_req <= 1'b0;
      window_req <= 1'b0;

      case (core_state)
        // A request that meets the flag is left for the front end to refuse, so the result registers
        // never change while a stale done can still be sampled after a reset.
        CORE_IDLE: begin
          if (req_sync && !core_flag) begin
            core_busy <= 1'b1;
            core_state <= CORE_DECODE;
          end
        end

        CORE_DECODE: begin
          if (!mapped || (core_we && !writable)) begin
            core_done <= 1'b1;
            core_state <= CORE_DONE;
          end else if (hit_id || hit_node || hit_status) begin
            if (hit_node && core_we) begin
              node_id <= core_wdata[9:0];
            end
            core_done <= 1'b1;
            core_state <= CORE_DONE;
          end else if (hit_counter) begin
            csr_req[core_addr[5:4]] <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (hit_mac) begin
            cfg_req <= 1'b1;
            core_state <= CORE_WAIT;
          end else if (init_done) begin
            window_req <= 1'b1;
            core_state <= CORE_WAIT;
          end else begin
            core_state <= CORE_INIT;
          end
        end

        CORE_INIT: begin
          if (init_done) begin
            window_req <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (answer_ack) begin
            core_done <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        CORE_DONE: begin
          if (!req_sync) begin
            core_busy <= 1'b0;
            core_done <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // take the request while the front end holds it
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && req_sync) begin
      core_we <= front_we;
      core_addr <= front_addr;
      core_wdata <= front_wdata;
    end
  end

  // result for the front end
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE) begin
      core_err <= !mapped || (core_we && !writable);
      if (hit_id) begin
        core_rdata <= BLOCK_ID;
      end else if (hit_node) begin
        core_rdata <= {22'd0, core_we ? core_wdata[9:0] : node_id};
      end else if (hit_status) begin
        core_rdata <= {31'd0, init_done};
      end else begin
        core_rdata <= 32'd0;
      end
    end else if (core_state == CORE_WAIT && answer_ack) begin
      core_rdata <= answer_rdata;
    end
  end

  // request to the units
  assign csr_addr = core_addr[2:0];
  assign cfg_we = core_we;
  assign cfg_addr = core_addr[7:0];
  assign cfg_wdata = core_wdata;
  assign window_we = core_we;
  assign window_index = core_addr[9:0];
  assign window_wdata = core_wdata;

endmodule
