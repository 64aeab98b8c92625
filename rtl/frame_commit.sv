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
  input  logic [RA_PTR_BITS-1:0] ra_wr_ptr,
  input  logic [WH_PTR_BITS-1:0] wh_wr_ptr,
  input  logic [WD_PTR_BITS-1:0] wd_wr_ptr,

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

  // frame FIFO occupancy
  index_t used;
  index_t used_next;

  assign push = frame_valid && frame_ready;
  assign used_next = used + index_t'(push) - index_t'(commit_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      frame_ready <= 1'b0;
    end else begin
      used <= used_next;
      frame_ready <= used_next != index_t'(FRAMES);
    end
  end

  // The queues' write pointers include a cycle's entries two cycles later, so
  // records take them then, and a record cannot retire before.
  logic                  fill_first;
  logic                  filling;
  logic [INDEX_BITS-1:0] fill_first_index;
  logic [INDEX_BITS-1:0] fill_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
      filling <= 1'b0;
    end else begin
      fill_first <= push;
      filling <= fill_first;
    end
  end

  always_ff @(posedge clk) begin
    fill_first_index <= tail[INDEX_BITS-1:0];
    fill_index <= fill_first_index;
  end

  // record storage
  for (genvar i = 0; i < FRAMES; i++) begin : g_record
    logic                   frame_clk;
    logic                   pointer_clk;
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

    always_ff @(posedge pointer_clk) begin
      ra_end <= ra_wr_ptr;
      wh_end <= wh_wr_ptr;
      wd_end <= wd_wr_ptr;
    end

    assign record_ra[i] = ra_end;
    assign record_wh[i] = wh_end;
    assign record_wd[i] = wd_end;
    assign record_src[i] = src;
    assign record_seq[i] = seq;
  end

  // window requests in frame order
  assign pending = next_request != tail;
  assign pending_index = next_request[INDEX_BITS-1:0];
  assign request_free = !win_req_valid || win_req_ready;
  assign skip_pending = pending && decided[pending_index];
  assign send_pending = pending && !skip_pending && request_free;
  assign skip_new = !pending && push && !frame_local_ok;
  assign send_new = !pending && push && frame_local_ok && request_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_req_valid <= 1'b0;
    end else if (send_pending || send_new) begin
      win_req_valid <= 1'b1;
    end else if (win_req_ready) begin
      win_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pending) begin
      win_req_src <= record_src[pending_index];
      win_req_seq <= record_seq[pending_index];
      win_req_tag <= pending_index;
    end else if (send_new) begin
      win_req_src <= frame_src;
      win_req_seq <= frame_seq;
      win_req_tag <= tail[INDEX_BITS-1:0];
    end
  end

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
      if (win_rsp_valid) begin
        decided[win_rsp_tag] <= 1'b1;
        accepted[win_rsp_tag] <= win_rsp_accept;
      end
    end
  end

  // in-order retirement of the oldest record
  assign head_index = head[INDEX_BITS-1:0];
  assign response_now = win_rsp_valid && win_rsp_tag == head_index;
  assign commit_valid = head != tail
                        && !(fill_first && fill_first_index == head_index)
                        && !(filling && fill_index == head_index)
                        && (decided[head_index] || response_now);
  assign commit_accept = decided[head_index] ? accepted[head_index] : win_rsp_accept;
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
      count_accepted <= win_rsp_valid && win_rsp_accept;
      count_rejected <= win_rsp_valid && !win_rsp_accept;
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

  // counter reads, answered one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= csr_req;
      if (csr_req) begin
        case (csr_addr)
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
