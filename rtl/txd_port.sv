// Receive port partition
module txd_port #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // receive words from the station
  input  logic [511:0] rx_data,
  input  logic [7:0]   rx_par,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_mty,
  input  logic [2:0]   rx_status,
  output logic         credit,

  // source window
  output logic         win_req_valid,
  input  logic         win_req_ready,
  output logic [9:0]   win_req_src,
  output logic [15:0]  win_req_seq,
  output logic [3:0]   win_req_tag,
  input  logic         win_rsp_valid,
  input  logic         win_rsp_accept,
  input  logic [3:0]   win_rsp_tag,
  input  logic         win_rsp_init_done,

  // counters and configuration
  input  logic         csr_req,
  input  logic [2:0]   csr_addr,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic [9:0]   csr_node_id,

  // queue outputs towards the merges
  output logic         wh_valid,
  input  logic         wh_ready,
  output logic [127:0] wh_data,
  output logic         wd_valid,
  input  logic         wd_ready,
  output logic [511:0] wd_data,
  output logic         wd_last,
  output logic         ra_valid,
  input  logic         ra_ready,
  output logic [255:0] ra_data,

  // feedthrough of an outer port's receive data
  input  logic [531:0] ft_in,
  output logic [531:0] ft_out
);

  import txd_pkg::*;

  localparam int WORDS = 4;
  localparam int INDEX_BITS = $clog2(WORDS);
  localparam int SEQ_BITS = INDEX_BITS + 1;
  localparam int TAG_BITS = 3;
  localparam int RA_PTR_BITS = 10;
  localparam int WH_PTR_BITS = 9;
  localparam int WD_PTR_BITS = 7;
  localparam int ERROR_REQUEST = 5;

  // reset distribution
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // scan is stitched after the floorplan
  assign scan_out = 8'd0;

  // feedthrough, buffered by the layout
  assign ft_out = ft_in;

  // stall when any queue or the frame FIFO is short of room
  logic ra_in_ready;
  logic wh_in_ready;
  logic wd_in_ready;
  logic frame_ready;
  logic hold;

  assign hold = ~(ra_in_ready & wh_in_ready & wd_in_ready & frame_ready);

  // input register, parity, input FIFO and frame tracking
  logic         input_hold;
  logic         pop;
  logic         word_seen;
  logic         stray_seen;
  logic         input_valid;
  logic [511:0] input_data;
  logic         input_sop;
  logic         input_eop;
  logic         input_oversize;
  logic [3:0]   input_last_slots;
  logic [4:0]   input_error;
  logic [7:0]   input_par;
  logic [9:0]   input_src;
  logic [15:0]  input_seq;

  port_input u_input (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_par         (rx_par),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_mty         (rx_mty),
    .rx_status      (rx_status),
    .node_id        (csr_node_id),
    .hold           (input_hold),
    .out_valid      (input_valid),
    .out_data       (input_data),
    .out_sop        (input_sop),
    .out_eop        (input_eop),
    .out_oversize   (input_oversize),
    .out_last_slots (input_last_slots),
    .out_error      (input_error),
    .out_par        (input_par),
    .out_src        (input_src),
    .out_seq        (input_seq),
    .pop            (pop),
    .word_seen      (word_seen),
    .stray_seen     (stray_seen)
  );

  // slot decode
  logic                 decode_valid;
  logic [511:0]         decode_data;
  logic                 decode_sop;
  logic                 decode_eop;
  logic [3:0]           decode_last_slots;
  logic [4:0]           decode_error;
  logic [7:0][4:0]      decode_parity;
  logic [9:0]           decode_src;
  logic [15:0]          decode_seq;
  logic [7:0][2:0]      decode_count;
  logic [7:0][3:0][2:0] decode_position;
  logic [7:0][5:0]      decode_carry;
  logic [7:0]           decode_length_ok;
  logic [7:0]           decode_cross_last;
  logic [7:0][1:0]      decode_keep;
  logic [7:0]           decode_command_ok;
  logic [7:0][1:0]      decode_write_count;
  logic [7:0][2:0][8:0] decode_write_list;

  slot_decode u_decode (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (input_hold),
    .in_valid       (input_valid),
    .in_data        (input_data),
    .in_sop         (input_sop),
    .in_eop         (input_eop),
    .in_oversize    (input_oversize),
    .in_last_slots  (input_last_slots),
    .in_error       (input_error),
    .in_par         (input_par),
    .in_src         (input_src),
    .in_seq         (input_seq),
    .out_valid      (decode_valid),
    .out_data       (decode_data),
    .out_sop        (decode_sop),
    .out_eop        (decode_eop),
    .out_last_slots (decode_last_slots),
    .out_error      (decode_error),
    .out_parity     (decode_parity),
    .out_src        (decode_src),
    .out_seq        (decode_seq),
    .out_count      (decode_count),
    .out_position   (decode_position),
    .out_carry      (decode_carry),
    .out_length_ok  (decode_length_ok),
    .out_cross_last (decode_cross_last),
    .out_keep        (decode_keep),
    .out_command_ok  (decode_command_ok),
    .out_write_count (decode_write_count),
    .out_write_list  (decode_write_list)
  );

  // offset loop, start buffer and lane assignment
  logic [WORDS-1:0][511:0]   word_data;
  logic [LANES-1:0]          lane_valid;
  logic [LANES-1:0][WORDS*8-1:0] lane_command;
  logic [LANES-1:0][2:0][15:0] lane_select;
  logic                      lane_error;
  logic [511:0]              word_first;
  logic [511:0]              word_second;
  logic [511:0]              word_third;
  logic                      end_valid;
  logic [6:0]                end_error;
  logic [9:0]                end_src;
  logic [15:0]               end_seq;
  logic                      close_valid;
  logic [WD_PTR_BITS-1:0]    close_row;
  logic [WD_PTR_BITS-1:0]    packer_end_row;
  logic                      write_push;
  logic [TAG_BITS-1:0]       write_tag;
  logic [1:0]                write_count;
  logic [2:0][SEQ_BITS+8:0]  write_desc;
  logic                      packer_room;
  logic                      packer_busy;
  logic                      packer_need_valid;
  logic [SEQ_BITS-1:0]       packer_need;
  logic [SEQ_BITS-1:0]       head_seq;
  logic [SEQ_BITS-1:0]       tail_seq;
  logic [INDEX_BITS:0]       word_count;
  logic [WORDS-1:0][TAG_BITS-1:0] word_tag;
  logic [WORDS-1:0]          word_eop;
  logic                      incoming_valid;
  logic [TAG_BITS-1:0]       incoming_tag;
  logic                      incoming_eop;
  logic [TAG_BITS-1:0]       dispatch_tag;

  start_scan #(
    .LANES    (LANES),
    .WORDS    (WORDS),
    .TAG_BITS (TAG_BITS),
    .ROW_BITS (WD_PTR_BITS)
  ) u_scan (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .upstream_hold     (input_hold),
    .in_valid          (decode_valid),
    .in_data           (decode_data),
    .in_sop            (decode_sop),
    .in_eop            (decode_eop),
    .in_last_slots     (decode_last_slots),
    .in_error          (decode_error),
    .in_parity         (decode_parity),
    .in_src            (decode_src),
    .in_seq            (decode_seq),
    .in_count          (decode_count),
    .in_position       (decode_position),
    .in_carry          (decode_carry),
    .in_length_ok      (decode_length_ok),
    .in_cross_last     (decode_cross_last),
    .in_keep           (decode_keep),
    .in_command_ok     (decode_command_ok),
    .in_write_count    (decode_write_count),
    .in_write_list     (decode_write_list),
    .word_data         (word_data),
    .lane_valid        (lane_valid),
    .lane_command      (lane_command),
    .lane_select       (lane_select),
    .lane_error        (lane_error),
    .word_first        (word_first),
    .word_second       (word_second),
    .word_third        (word_third),
    .end_valid         (end_valid),
    .end_error         (end_error),
    .end_src           (end_src),
    .end_seq           (end_seq),
    .close_valid       (close_valid),
    .close_row         (close_row),
    .write_push        (write_push),
    .write_tag         (write_tag),
    .write_count       (write_count),
    .write_desc        (write_desc),
    .packer_room       (packer_room),
    .packer_busy       (packer_busy),
    .packer_need_valid (packer_need_valid),
    .packer_need       (packer_need),
    .packer_end_row    (packer_end_row),
    .head_seq          (head_seq),
    .tail_seq          (tail_seq),
    .word_count        (word_count),
    .word_tag          (word_tag),
    .word_eop          (word_eop),
    .incoming_valid    (incoming_valid),
    .incoming_tag      (incoming_tag),
    .incoming_eop      (incoming_eop),
    .dispatch_tag      (dispatch_tag)
  );

  // request lanes
  logic [LANES-1:0]         head_valid;
  logic [LANES-1:0]         head_ok;
  logic [LANES-1:0]         head_write;
  logic [LANES-1:0][2:0]    head_slots;
  logic [LANES-1:0][255:0]  head_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    request_lane #(
      .WORDS (WORDS)
    ) u_lane (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .hold        (hold),
      .in_valid    (lane_valid[i]),
      .in_command  (lane_command[i]),
      .in_select   (lane_select[i]),
      .word_data   (word_data),
      .word_first  (word_first),
      .word_second (word_second),
      .word_third  (word_third),
      .out_valid   (head_valid[i]),
      .out_ok      (head_ok[i]),
      .out_write   (head_write[i]),
      .out_slots   (head_slots[i]),
      .out_head    (head_data[i])
    );
  end

  // write packer
  logic         row_valid;
  logic [511:0] row_data;
  logic         row_last;

  write_packer #(
    .WORDS    (WORDS),
    .TAG_BITS (TAG_BITS),
    .ROW_BITS (WD_PTR_BITS)
  ) u_packer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hold           (hold),
    .write_push     (write_push),
    .write_tag      (write_tag),
    .write_count    (write_count),
    .write_desc     (write_desc),
    .room           (packer_room),
    .busy           (packer_busy),
    .need_valid     (packer_need_valid),
    .need           (packer_need),
    .end_row        (packer_end_row),
    .word_data      (word_data),
    .head_seq       (head_seq),
    .tail_seq       (tail_seq),
    .word_count     (word_count),
    .word_tag       (word_tag),
    .word_eop       (word_eop),
    .incoming_valid (incoming_valid),
    .incoming_tag   (incoming_tag),
    .incoming_eop   (incoming_eop),
    .dispatch_tag   (dispatch_tag),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_last       (row_last)
  );

  // Frame end with the dispatch of the last start, a cycle ahead of the lane
  // heads, since the window request needs only the header fields and the
  // command checks from slot decode
  logic        frame_end;
  logic [6:0]  frame_error;
  logic [9:0]  frame_src;
  logic [15:0] frame_seq;

  assign frame_end = end_valid;
  assign frame_error = end_error;
  assign frame_src = end_src;
  assign frame_seq = end_seq;

  // frame close, aligned with the lane heads and the packer rows
  logic                   frame_close;
  logic [WD_PTR_BITS-1:0] frame_close_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_close <= 1'b0;
    end else if (!hold) begin
      frame_close <= close_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hold) begin
      frame_close_row <= close_row;
    end
  end

  // heads in lane order, the queues skip the empty entries
  logic [LANES-1:0]        ra_valid_in;
  logic [LANES-1:0]        wh_valid_in;
  logic [LANES-1:0][127:0] wh_data_in;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ra_valid_in[i] = head_valid[i] & head_ok[i] & ~head_write[i] & ~hold;
      wh_valid_in[i] = head_valid[i] & head_ok[i] & head_write[i] & ~hold;
      wh_data_in[i] = head_data[i][127:0];
    end
  end

  // local verdict
  logic       request_seen;
  logic [6:0] frame_flags;
  logic [2:0] frame_cause;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (!hold) begin
      request_seen <= ~frame_end & (request_seen | lane_error);
    end
  end

  always_comb begin
    frame_flags = frame_error;
    frame_flags[ERROR_REQUEST] = request_seen | lane_error;
    frame_cause = CAUSE_NONE;
    for (int b = 6; b >= 0; b--) begin
      if (frame_flags[b]) begin
        frame_cause = 3'(b + 1);
      end
    end
  end

  // queues
  logic [RA_PTR_BITS-1:0] ra_wr_ptr;
  logic [WH_PTR_BITS-1:0] wh_wr_ptr;
  logic [WD_PTR_BITS-1:0] wd_wr_ptr;
  logic                   commit_valid;
  logic                   commit_accept;
  logic [RA_PTR_BITS-1:0] ra_commit_ptr;
  logic [WH_PTR_BITS-1:0] wh_commit_ptr;
  logic [WD_PTR_BITS-1:0] wd_commit_ptr;
  logic                   ra_last;
  logic                   wh_last;

  req_queue #(
    .MACROS      (6),
    .IN_ENTRIES  (LANES),
    .ENTRY_SLOTS (4),
    .PTR_BITS    (RA_PTR_BITS),
    .FIXED_SLOTS (0)
  ) u_ra_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (ra_valid_in),
    .in_slots      (head_slots),
    .in_data       (head_data),
    .in_last       ({LANES{1'b1}}),
    .in_ready      (ra_in_ready),
    .wr_ptr        (ra_wr_ptr),
    .commit_valid  (commit_valid),
    .commit_accept (commit_accept),
    .commit_ptr    (ra_commit_ptr),
    .out_valid     (ra_valid),
    .out_ready     (ra_ready),
    .out_data      (ra_data),
    .out_last      (ra_last)
  );

  req_queue #(
    .MACROS      (4),
    .IN_ENTRIES  (LANES),
    .ENTRY_SLOTS (2),
    .PTR_BITS    (WH_PTR_BITS),
    .FIXED_SLOTS (2)
  ) u_wh_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (wh_valid_in),
    .in_slots      ({LANES{3'd2}}),
    .in_data       (wh_data_in),
    .in_last       ({LANES{1'b1}}),
    .in_ready      (wh_in_ready),
    .wr_ptr        (wh_wr_ptr),
    .commit_valid  (commit_valid),
    .commit_accept (commit_accept),
    .commit_ptr    (wh_commit_ptr),
    .out_valid     (wh_valid),
    .out_ready     (wh_ready),
    .out_data      (wh_data),
    .out_last      (wh_last)
  );

  req_queue #(
    .MACROS      (8),
    .IN_ENTRIES  (1),
    .ENTRY_SLOTS (8),
    .PTR_BITS    (WD_PTR_BITS),
    .FIXED_SLOTS (8)
  ) u_wd_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (row_valid & ~hold),
    .in_slots      (3'd0),
    .in_data       (row_data),
    .in_last       (row_last),
    .in_ready      (wd_in_ready),
    .wr_ptr        (wd_wr_ptr),
    .commit_valid  (commit_valid),
    .commit_accept (commit_accept),
    .commit_ptr    (wd_commit_ptr),
    .out_valid     (wd_valid),
    .out_ready     (wd_ready),
    .out_data      (wd_data),
    .out_last      (wd_last)
  );

  // frame verdicts, window requests and counters
  frame_commit #(
    .RA_PTR_BITS (RA_PTR_BITS),
    .WH_PTR_BITS (WH_PTR_BITS),
    .WD_PTR_BITS (WD_PTR_BITS)
  ) u_commit (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_valid    (frame_end & ~hold),
    .frame_ready    (frame_ready),
    .frame_local_ok (frame_cause == CAUSE_NONE),
    .frame_cause    (frame_cause),
    .frame_src      (frame_src),
    .frame_seq      (frame_seq),
    .ra_wr_ptr      (ra_wr_ptr),
    .wh_wr_ptr      (wh_wr_ptr),
    .close_valid    (frame_close & ~hold),
    .close_wd_ptr   (frame_close_row),
    .win_req_valid  (win_req_valid),
    .win_req_ready  (win_req_ready),
    .win_req_src    (win_req_src),
    .win_req_seq    (win_req_seq),
    .win_req_tag    (win_req_tag),
    .win_rsp_valid  (win_rsp_valid),
    .win_rsp_accept (win_rsp_accept),
    .win_rsp_tag    (win_rsp_tag),
    .commit_valid   (commit_valid),
    .commit_accept  (commit_accept),
    .ra_commit_ptr  (ra_commit_ptr),
    .wh_commit_ptr  (wh_commit_ptr),
    .wd_commit_ptr  (wd_commit_ptr),
    .word_seen      (word_seen),
    .stray_seen     (stray_seen),
    .csr_req        (csr_req),
    .csr_addr       (csr_addr),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  // word credits
  credit_ctrl #(
    .DEPTH (INPUT_FIFO_DEPTH)
  ) u_credit (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .init_done (win_rsp_init_done),
    .fifo_pop  (pop),
    .credit    (credit)
  );

endmodule
