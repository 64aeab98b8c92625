// Frame verdicts and in-order retirement
module frame_commit #(
  parameter int RA_PTR_BITS = 10,
  parameter int WH_PTR_BITS = 9,
  parameter int WD_PTR_BITS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // frame ends from the front
  input  logic                   frame_valid,
  output logic                   frame_ready,
  input  logic                   frame_local_ok,
  input  logic [2:0]             frame_cause,
  input  logic [9:0]             frame_src,
  input  logic [15:0]            frame_seq,

  // frame closes and queue write pointers
  input  logic                   close_valid,
  input  logic [WD_PTR_BITS-1:0] close_wd_ptr,
  input  logic [RA_PTR_BITS-1:0] ra_wr_ptr,
  input  logic [WH_PTR_BITS-1:0] wh_wr_ptr,

  // source window
  output logic                   win_req_valid,
  input  logic                   win_req_ready,
  output logic [9:0]             win_req_src,
  output logic [15:0]            win_req_seq,
  output logic [3:0]             win_req_tag,
  input  logic                   win_rsp_valid,
  input  logic                   win_rsp_accept,
  input  logic [3:0]             win_rsp_tag,

  // retirement to the three queues
  output logic                   commit_valid,
  output logic                   commit_accept,
  output logic [RA_PTR_BITS-1:0] ra_commit_ptr,
  output logic [WH_PTR_BITS-1:0] wh_commit_ptr,
  output logic [WD_PTR_BITS-1:0] wd_commit_ptr,

  // counters
  input  logic                   word_seen,
  input  logic                   stray_seen,
  input  logic                   csr_req,
  input  logic [2:0]             csr_addr,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata
);

  localparam int FRAMES = 16;
  localparam int INDEX_BITS = 4;

  typedef logic [INDEX_BITS:0] index_t;

  logic [FRAMES-1:0][RA_PTR_BITS-1:0] record_ra;
  logic [FRAMES-1:0][WH_PTR_BITS-1:0] record_wh;
  logic [FRAMES-1:0][WD_PTR_BITS-1:0] record_wd;
  logic [FRAMES-1:0][9:0]             record_src;
  logic [FRAMES-1:0][15:0]            record_seq;
  logic [FRAMES-1:0]                  decided;
  logic [FRAMES-1:0]                  accepted;

  index_t head;
  index_t tail;
  index_t next_request;
  logic   push;
  logic   pending;
  logic   request_free;
  logic   send_pending;
  logic   skip_pending;
  logic   send_new;
  logic   skip_new;

  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] pending_index;
  logic                  response_now;

  logic [31:0] frames_accepted;
  logic [31:0] frames_dropped;
  logic [31:0] frames_rejected;
  logic [31:0] words_received;
  logic [31:0] stray_words;
  logic [2:0]  last_cause;

  // Register the window verdicts at the pins
  // They arrive late from the window unit, and the commit behind them fans
  // out to all three queues.
  logic                  rsp_valid;
  logic                  rsp_accept;
  logic [INDEX_BITS-1:0] rsp_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= win_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_accept <= win_rsp_accept;
    rsp_tag <= win_rsp_tag;
  end

  // frame FIFO occupancy
  index_t used;
  index_t used_up;
  index_t used_down;

  assign push = frame_valid && frame_ready;
  assign used_up = used + index_t'(push);
  assign used_down = used_up - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      frame_ready <= 1'b0;
    end else begin
      used <= commit_valid ? used_down : used_up;
      frame_ready <= commit_valid ? used_down != index_t'(FRAMES) : used_up != index_t'(FRAMES);
    end
  end

  // A frame closes with its last heads and rows at the queue inputs, after its
  // end. The queues' write pointers include a cycle's entries two cycles
  // later, so records take them then, and a record cannot retire before.
  index_t                closed;
  index_t                filled;
  logic                  fill_first;
  logic                  filling;
  logic [INDEX_BITS-1:0] fill_first_index;
  logic [INDEX_BITS-1:0] fill_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
      filled <= '0;
      fill_first <= 1'b0;
      filling <= 1'b0;
    end else begin
      if (close_valid) begin
        closed <= closed + 1'b1;
      end
      if (filling) begin
        filled <= filled + 1'b1;
      end
      fill_first <= close_valid;
      filling <= fill_first;
    end
  end

  always_ff @(posedge clk) begin
    fill_first_index <= closed[INDEX_BITS-1:0];
    fill_index <= fill_first_index;
  end

  // record storage
  for (genvar i = 0; i < FRAMES; i++) begin : g_record
    logic                   frame_clk;
    logic                   pointer_clk;
    logic                   close_clk;
    logic [RA_PTR_BITS-1:0] ra_end;
    logic [WH_PTR_BITS-1:0] wh_end;
    logic [WD_PTR_BITS-1:0] wd_end;
    logic [9:0]             src;
    logic [15:0]            seq;

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (push && tail[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (filling && fill_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge frame_clk) begin
      src <= frame_src;
      seq <= frame_seq;
    end

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_valid && closed[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge pointer_clk) begin
      ra_end <= ra_wr_ptr;
      wh_end <= wh_wr_ptr;
    end

    always_ff @(posedge close_clk) begin
      wd_end <= close_wd_ptr;
    end

    assign record_ra[i] = ra_end;
    assign record_wh[i] = wh_end;
    assign record_wd[i] = wd_end;
    assign record_src[i] = src;
    assign record_seq[i] = seq;
  end

  // window requests in frame order
  logic                  request_valid;
  logic [9:0]            request_src;
  logic [15:0]           request_seq;
  logic [INDEX_BITS-1:0] request_tag;
  logic                  request_ready;

  assign pending = next_request != tail;
  assign pending_index = next_request[INDEX_BITS-1:0];
  assign request_free = !request_valid || request_ready;
  assign skip_pending = pending && decided[pending_index];
  assign send_pending = pending && !skip_pending && request_free;
  assign skip_new = !pending && push && !frame_local_ok;
  assign send_new = !pending && push && frame_local_ok && request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (send_pending || send_new) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pending) begin
      request_src <= record_src[pending_index];
      request_seq <= record_seq[pending_index];
      request_tag <= pending_index;
    end else if (send_new) begin
      request_src <= frame_src;
      request_seq <= frame_seq;
      request_tag <= tail[INDEX_BITS-1:0];
    end
  end

  // Request skid buffer
  // win_req_ready only loads skid_valid, so the request logic runs on the
  // skid register's registered room.
  logic                  skid_valid;
  logic [9:0]            skid_src;
  logic [15:0]           skid_seq;
  logic [INDEX_BITS-1:0] skid_tag;

  assign request_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || request_valid) && !win_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_src <= request_src;
      skid_seq <= request_seq;
      skid_tag <= request_tag;
    end
  end

  assign win_req_valid = skid_valid || request_valid;
  assign win_req_src = skid_valid ? skid_src : request_src;
  assign win_req_seq = skid_valid ? skid_seq : request_seq;
  assign win_req_tag = skid_valid ? skid_tag : request_tag;

  // verdicts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= '0;
      accepted <= '0;
    end else begin
      if (push) begin
        decided[tail[INDEX_BITS-1:0]] <= !frame_local_ok;
        accepted[tail[INDEX_BITS-1:0]] <= 1'b0;
      end
      if (rsp_valid) begin
        decided[rsp_tag] <= 1'b1;
        accepted[rsp_tag] <= rsp_accept;
      end
    end
  end

  // in-order retirement of the oldest record
  assign head_index = head[INDEX_BITS-1:0];
  assign response_now = rsp_valid && rsp_tag == head_index;
  assign commit_valid = head != filled && (decided[head_index] || response_now);
  assign commit_accept = decided[head_index] ? accepted[head_index] : rsp_accept;
  assign ra_commit_ptr = record_ra[head_index];
  assign wh_commit_ptr = record_wh[head_index];
  assign wd_commit_ptr = record_wd[head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      next_request <= '0;
    end else begin
      if (commit_valid) begin
        head <= head + 1'b1;
      end
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (send_pending || skip_pending || send_new || skip_new) begin
        next_request <= next_request + 1'b1;
      end
    end
  end

  // port counters, one cycle behind their events
  logic count_accepted;
  logic count_rejected;
  logic count_dropped;
  logic count_word;
  logic count_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_accepted <= 1'b0;
      count_rejected <= 1'b0;
      count_dropped <= 1'b0;
      count_word <= 1'b0;
      count_stray <= 1'b0;
    end else begin
      count_accepted <= rsp_valid && rsp_accept;
      count_rejected <= rsp_valid && !rsp_accept;
      count_dropped <= push && !frame_local_ok;
      count_word <= word_seen;
      count_stray <= stray_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_accepted <= '0;
      frames_dropped <= '0;
      frames_rejected <= '0;
      words_received <= '0;
      stray_words <= '0;
      last_cause <= '0;
    end else begin
      if (count_accepted) begin
        frames_accepted <= frames_accepted + 1'b1;
      end
      if (count_rejected) begin
        frames_rejected <= frames_rejected + 1'b1;
      end
      if (count_dropped) begin
        frames_dropped <= frames_dropped + 1'b1;
      end
      if (push && !frame_local_ok) begin
        last_cause <= frame_cause;
      end
      if (count_word) begin
        words_received <= words_received + 1'b1;
      end
      if (count_stray) begin
        stray_words <= stray_words + 1'b1;
      end
    end
  end

  // Register the counter requests at the pins
  // They arrive late from the register port, so a read is answered two
  // cycles after its request.
  logic       read_req;
  logic [2:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else begin
      read_req <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= csr_addr;
  end

  // counter reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= read_req;
      if (read_req) begin
        case (read_addr)
          3'd0: csr_rdata <= frames_accepted;
          3'd1: csr_rdata <= frames_dropped;
          3'd2: csr_rdata <= frames_rejected;
          3'd3: csr_rdata <= words_received;
          3'd4: csr_rdata <= stray_words;
          3'd5: csr_rdata <= {29'd0, last_cause};
          default: csr_rdata <= '0;
        endcase
      end
    end
  end

endmodule
