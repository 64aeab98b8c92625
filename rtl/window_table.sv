// Source-window table
module window_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // check requests, one interface per port
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][9:0]  req_src,
  input  logic [3:0][15:0] req_seq,
  input  logic [3:0][3:0]  req_tag,
  output logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_accept,
  output logic [3:0][3:0]  rsp_tag,
  output logic             init_done,

  // register access to one entry
  input  logic             csr_req,
  input  logic             csr_we,
  input  logic [9:0]       csr_index,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata
);

  localparam int PORTS = 4;
  localparam int HELD_BITS = 30;

  // Each bank pair keeps its own copy of the port buffers, the arbiters, the held register access
  // and the sweep, so that its grant stage reads only registers beside its banks. Both copies take
  // every request and drop every grant, so they always agree, and copy 0 drives the outputs.
  logic [1:0][PORTS-1:0][1:0]           copy_fill;
  logic [1:0][PORTS-1:0][HELD_BITS-1:0] copy_first;
  logic [1:0]                           copy_csr_pending;
  logic [1:0]                           copy_csr_we;
  logic [1:0][9:0]                      copy_csr_index;
  logic [1:0][31:0]                     copy_csr_wdata;
  logic [1:0][7:0]                      copy_sweep_row;
  logic [1:0]                           copy_init_done;

  // two requests held per port, in arrival order
  logic [PORTS-1:0][1:0]           fill;
  logic [PORTS-1:0][HELD_BITS-1:0] first;
  logic [PORTS-1:0]                push;
  logic [PORTS-1:0]                pop;
  logic [PORTS-1:0][9:0]           head_src;
  logic [PORTS-1:0][15:0]          head_seq;
  logic [PORTS-1:0][3:0]           head_tag;
  logic                            csr_pending;

  // pairs
  logic [1:0][3:0]                 pair_port_grant;
  logic [1:0]                      pair_csr_grant;
  logic [1:0]                      done_valid;
  logic [1:0]                      done_csr;
  logic [1:0][1:0]                 done_port;
  logic [1:0][3:0]                 done_tag;
  logic [1:0]                      done_accept;
  logic [1:0][31:0]                done_entry;
  logic [1:0]                      verdict_valid;
  logic [1:0]                      verdict_csr;
  logic [1:0][1:0]                 verdict_port;
  logic [1:0][3:0]                 verdict_tag;
  logic [1:0]                      verdict_accept;
  logic [1:0][31:0]                verdict_entry;
  logic [1:0][PORTS-1:0]           done_for_port;
  logic                            ack_next;
  logic                            rdata_clk;

  // requests taken and granted
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0] fill_next;

    assign push[p] = req_valid[p] && req_ready[p];
    assign pop[p] = g_copy[0].port_pop[p];
    assign fill_next = fill[p] + 2'(push[p]) - 2'(pop[p]);

    // ready is a register, low in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_ready[p] <= 1'b0;
      end else begin
        req_ready[p] <= fill_next != 2'd2;
      end
    end

    assign fill[p] = copy_fill[0][p];
    assign first[p] = copy_first[0][p];
    assign {head_src[p], head_seq[p], head_tag[p]} = first[p];
  end

  assign csr_pending = copy_csr_pending[0];
  assign init_done = copy_init_done[0];

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic [PORTS-1:0][9:0]  copy_src;
    logic [PORTS-1:0][15:0] copy_seq;
    logic [PORTS-1:0][15:0] copy_low_select;
    logic [PORTS-1:0][15:0] copy_high_select;
    logic [PORTS-1:0][3:0]  copy_tag;
    logic [PORTS-1:0]       port_pop;
    logic                   csr_clk;
    logic [1:0]             csr_pending_q;
    logic                   csr_we_q;
    logic [9:0]             csr_index_q;
    logic [31:0]            csr_wdata_q;
    logic [15:0]            csr_low_select_q;
    logic [15:0]            csr_high_select_q;
    logic [7:0]             sweep_row_q;
    logic                   init_done_q;

    // port buffers
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic [1:0]           fill_q;
      logic                 load_first;
      logic                 load_second;
      logic                 first_clk;
      logic                 second_clk;
      logic [HELD_BITS-1:0] first_held;
      logic [HELD_BITS-1:0] second_held;
      logic [15:0]          first_low_select;
      logic [15:0]          first_high_select;

      assign load_first = (push[p] && (fill_q == 2'd0 || (fill_q == 2'd1 && port_pop[p]))) || (port_pop[p] && fill_q == 2'd2);
      assign load_second = push[p] && ((fill_q == 2'd1 && !port_pop[p]) || (fill_q == 2'd2 && port_pop[p]));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          fill_q <= 2'd0;
        end else begin
          fill_q <= fill_q + 2'(push[p]) - 2'(port_pop[p]);
        end
      end

      clock_gate u_first_gate (
        .clk         (clk),
        .enable      (load_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      // The row is also held decoded, for the location read alone.
      always_ff @(posedge first_clk) begin
        first_held <= fill_q == 2'd2 ? second_held : {req_src[p], req_seq[p], req_tag[p]};
        first_low_select <= 16'd1 << (fill_q == 2'd2 ? second_held[25:22] : req_src[p][5:2]);
        first_high_select <= 16'd1 << (fill_q == 2'd2 ? second_held[29:26] : req_src[p][9:6]);
      end

      always_ff @(posedge second_clk) begin
        second_held <= {req_src[p], req_seq[p], req_tag[p]};
      end

      assign copy_fill[k][p] = fill_q;
      assign copy_first[k][p] = first_held;
      assign {copy_src[p], copy_seq[p], copy_tag[p]} = first_held;
      assign copy_low_select[p] = first_low_select;
      assign copy_high_select[p] = first_high_select;
    end

    // Each copy runs the arbiters of both pairs on its own registers, so that the grants that empty
    // its buffers never come from the far pair. Every copy of an arbiter sees the same requests, so
    // they agree, and a pair takes its grants from the copy beside it.
    for (genvar j = 0; j < 2; j++) begin : g_arbiter
      logic [PORTS-1:0] request;
      logic [PORTS-1:0] pick;
      logic [PORTS-1:0] grant;
      logic             csr_go;
      logic [1:0]       last_port_q;

      // register access first, then round robin over the ports
      always_comb begin
        logic found;
        logic [1:0] index;
        for (int p = 0; p < PORTS; p++) begin
          request[p] = copy_fill[k][p] != 2'd0 && copy_src[p][0] == 1'(j) && init_done_q;
        end
        pick = '0;
        found = 1'b0;
        for (int i = 1; i <= PORTS; i++) begin
          index = last_port_q + 2'(i);
          if (!found && request[index]) begin
            pick[index] = 1'b1;
            found = 1'b1;
          end
        end
      end

      assign csr_go = csr_pending_q[j] && init_done_q;
      assign grant = csr_go ? '0 : pick;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last_port_q <= 2'd3;
        end else begin
          for (int p = 0; p < PORTS; p++) begin
            if (grant[p]) begin
              last_port_q <= 2'(p);
            end
          end
        end
      end

      // register access for this pair, held until granted
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          csr_pending_q[j] <= 1'b0;
        end else if (csr_req) begin
          csr_pending_q[j] <= csr_index[0] == 1'(j);
        end else if (csr_go) begin
          csr_pending_q[j] <= 1'b0;
        end
      end
    end

    assign port_pop = g_arbiter[0].grant | g_arbiter[1].grant;

    clock_gate u_csr_gate (
      .clk         (clk),
      .enable      (csr_req),
      .test_enable (scan_en),
      .gated_clk   (csr_clk)
    );

    always_ff @(posedge csr_clk) begin
      csr_we_q <= csr_we;
      csr_index_q <= csr_index;
      csr_low_select_q <= 16'd1 << csr_index[5:2];
      csr_high_select_q <= 16'd1 << csr_index[9:6];
      csr_wdata_q <= csr_wdata;
    end

    assign copy_csr_pending[k] = csr_pending_q[k];
    assign copy_csr_we[k] = csr_we_q;
    assign copy_csr_index[k] = csr_index_q;
    assign copy_csr_wdata[k] = csr_wdata_q;

    // sweep of every row after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep_row_q <= '0;
        init_done_q <= 1'b0;
      end else if (!init_done_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        init_done_q <= sweep_row_q == 8'd255;
      end
    end

    assign copy_sweep_row[k] = sweep_row_q;
    assign copy_init_done[k] = init_done_q;
  end

  // bank pairs, by source bit 0
  for (genvar k = 0; k < 2; k++) begin : g_pair
    assign pair_port_grant[k] = g_copy[k].g_arbiter[k].grant;
    assign pair_csr_grant[k] = g_copy[k].g_arbiter[k].csr_go;

    window_pair u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .init_done   (copy_init_done[k]),
      .sweep_row   (copy_sweep_row[k]),
      .port_entry  ({g_copy[k].copy_src[3][9:1], g_copy[k].copy_src[2][9:1], g_copy[k].copy_src[1][9:1], g_copy[k].copy_src[0][9:1]}),
      .port_seq    (g_copy[k].copy_seq),
      .port_tag    (g_copy[k].copy_tag),
      .port_low_select  (g_copy[k].copy_low_select),
      .port_high_select (g_copy[k].copy_high_select),
      .port_grant  (pair_port_grant[k]),
      .csr_we      (copy_csr_we[k]),
      .csr_entry   (copy_csr_index[k][9:1]),
      .csr_wdata   (copy_csr_wdata[k]),
      .csr_low_select  (g_copy[k].csr_low_select_q),
      .csr_high_select (g_copy[k].csr_high_select_q),
      .csr_grant   (pair_csr_grant[k]),
      .done_valid  (done_valid[k]),
      .done_csr    (done_csr[k]),
      .done_port   (done_port[k]),
      .done_tag    (done_tag[k]),
      .done_accept (done_accept[k]),
      .done_entry  (done_entry[k])
    );

    // The decision is registered beside its pair and crosses the die from there to the ports'
    // own pin registers, which puts every verdict three cycles after its grant.
    logic verdict_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verdict_valid[k] <= 1'b0;
      end else begin
        verdict_valid[k] <= done_valid[k];
      end
    end

    clock_gate u_verdict_gate (
      .clk         (clk),
      .enable      (done_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (verdict_clk)
    );

    always_ff @(posedge verdict_clk) begin
      verdict_csr[k] <= done_csr[k];
      verdict_port[k] <= done_port[k];
      verdict_tag[k] <= done_tag[k];
      verdict_accept[k] <= done_accept[k];
      verdict_entry[k] <= done_entry[k];
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_done
      assign done_for_port[k][p] = verdict_valid[k] && !verdict_csr[k] && verdict_port[k] == 2'(p);
    end
  end

  // verdicts at the ports
  assign rsp_valid = done_for_port[0] | done_for_port[1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rsp_accept[p] = done_for_port[0][p] ? verdict_accept[0] : verdict_accept[1];
      rsp_tag[p] = done_for_port[0][p] ? verdict_tag[0] : verdict_tag[1];
    end
  end

  // register result
  assign ack_next = (verdict_valid[0] && verdict_csr[0]) || (verdict_valid[1] && verdict_csr[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= ack_next;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (ack_next),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    csr_rdata <= (verdict_valid[0] && verdict_csr[0]) ? verdict_entry[0] : verdict_entry[1];
  end

endmodule
