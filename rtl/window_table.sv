// Source-window table
module window_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // check requests, one interface per port
  input  logic [3:0]            req_valid,
  output logic [3:0]            req_ready,
  input  logic [3:0][9:0]       req_src,
  input  logic [3:0][15:0]      req_seq,
  input  logic [3:0][3:0]       req_tag,
  output logic [3:0]            rsp_valid,
  output logic [3:0]            rsp_accept,
  output logic [3:0][3:0]       rsp_tag,
  output logic [1:0]            init_done,

  // register access to one entry, answered by the pair that holds it
  input  logic                  csr_req,
  input  logic                  csr_we,
  input  logic [9:0]            csr_index,
  input  logic [31:0]           csr_wdata,
  output logic [1:0]            csr_ack,
  output logic [1:0][31:0]      csr_rdata
);

  localparam int PORTS = 4;
  localparam int HELD_BITS = 30;

  // Each bank pair keeps its own copy of the port buffers, the arbiters, the held register access
  // and the sweep, so that its grant stage reads only registers beside its banks. Both copies take
  // every request and drop every grant, so they always agree. Copy k serves the ports on its own
  // side (ports 2k and 2k+1) with ready and the table state.
  logic [1:0][PORTS-1:0]                copy_ready;
  logic [1:0][31:0]                     copy_csr_wdata;
  logic [1:0][9:0]                      copy_csr_index;
  logic [1:0]                           copy_csr_we;
  logic [1:0][7:0]                      copy_sweep_row;
  logic [1:0]                           copy_init_done;

  // pair outputs
  logic [1:0]                           done_valid;
  logic [1:0]                           done_csr;
  logic [1:0][1:0]                      done_port;
  logic [1:0][3:0]                      done_tag;
  logic [1:0]                           done_accept;
  logic [1:0][31:0]                     done_entry;
  logic [1:0][PORTS-1:0]                pair_rsp_valid;
  logic [1:0][PORTS-1:0]                pair_rsp_accept;
  logic [1:0][PORTS-1:0][3:0]           pair_rsp_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign req_ready[p] = copy_ready[p / 2][p];
  end

  assign init_done = copy_init_done;

  for (genvar k = 0; k < 2; k++) begin : g_copy
    logic                   reset_n;
    logic                   open_q;
    logic [PORTS-1:0]       head_valid;
    logic [PORTS-1:0][9:0]  copy_src;
    logic [PORTS-1:0][15:0] copy_seq;
    logic [PORTS-1:0][15:0] copy_low_select;
    logic [PORTS-1:0][15:0] copy_high_select;
    logic [PORTS-1:0][3:0]  copy_tag;
    logic [PORTS-1:0][7:0]  copy_compare_row;
    logic [PORTS-1:0]       port_pop;
    logic                   arrive_req;
    logic                   arrive_we;
    logic [9:0]             arrive_index;
    logic [31:0]            arrive_wdata;
    logic                   csr_clk;
    logic [1:0]             csr_pending_q;
    logic                   csr_we_q;
    logic [9:0]             csr_index_q;
    logic [31:0]            csr_wdata_q;
    logic [15:0]            csr_low_select_q;
    logic [15:0]            csr_high_select_q;
    logic [7:0]             csr_compare_row_q;
    logic [7:0]             sweep_row_q;
    logic                   init_done_q;
    logic [1:0]             arbiter_open_q;

    // The copy registers the reset for itself, beside its pair. Both copies load it from the
    // synchronizer in the same cycle, so they leave reset together.
    always_ff @(posedge clk) begin
      reset_n <= rst_n;
    end

    // Ready was low in the first cycle after the reset, so the buffers open a cycle after it.
    always_ff @(posedge clk) begin
      open_q <= reset_n;
    end

    // port buffers
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      localparam bit NEAR = p / 2 == k;

      logic                 head_q;
      logic                 second_valid;
      logic [1:0]           second_take;
      logic [1:0]           compare_take;
      logic [7:0]           first_compare_row;
      logic                 landing;
      logic                 head_free;
      logic                 head_next;
      logic                 second_next;
      logic                 load_head;
      logic                 load_second;
      logic                 first_clk;
      logic                 second_clk;
      logic [HELD_BITS-1:0] first_held;
      logic [HELD_BITS-1:0] second_held;

      // A request from the far side of the die reaches these registers through the select of
      // the head alone. Whether it is valid is only known once it is registered, so the buffer
      // loads whenever a slot is open and keeps the valid bit beside the data.
      assign landing = open_q && !(head_q && second_valid);
      assign head_free = !head_q || port_pop[p];
      assign load_head = head_free;
      assign load_second = head_q && !port_pop[p] && !second_valid;

      always_comb begin
        if (!head_free) begin
          head_next = 1'b1;
        end else if (second_valid) begin
          head_next = 1'b1;
        end else if (landing) begin
          head_next = req_valid[p];
        end else begin
          head_next = 1'b0;
        end
      end

      always_comb begin
        if (load_second && landing) begin
          second_next = req_valid[p];
        end else if (head_free) begin
          second_next = 1'b0;
        end else begin
          second_next = second_valid;
        end
      end

      // Copies of second_valid steer the head's load, each for half of it.
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          head_q <= 1'b0;
          second_valid <= 1'b0;
          second_take <= '0;
          compare_take <= '0;
        end else begin
          head_q <= head_next;
          second_valid <= second_next;
          second_take <= {2{second_next}};
          compare_take <= {2{second_next}};
        end
      end

      clock_gate u_first_gate (
        .clk         (clk),
        .enable      (load_head),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
      );

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always_ff @(posedge first_clk) begin
        first_held[14:0] <= second_take[0] ? second_held[14:0] : {req_seq[p][10:0], req_tag[p]};
        first_held[29:15] <= second_take[1] ? second_held[29:15] : {req_src[p], req_seq[p][15:11]};
      end

      // row once more for the cache lookups
      always_ff @(posedge first_clk) begin
        first_compare_row[3:0] <= compare_take[0] ? second_held[25:22] : req_src[p][5:2];
        first_compare_row[7:4] <= compare_take[1] ? second_held[29:26] : req_src[p][9:6];
      end

      assign copy_compare_row[p] = first_compare_row;

      always_ff @(posedge second_clk) begin
        second_held <= {req_src[p], req_seq[p], req_tag[p]};
      end

      // The port's own copy drives its ready, a register that equals the next cycle's landing.
      // It also holds the row decoded, for the location read alone. A far copy decodes the row
      // after its register, because no logic may stand on the wire across the die.
      if (NEAR) begin : g_near
        logic        ready_q;
        logic [1:0]  select_take;
        logic [15:0] second_low_select;
        logic [15:0] second_high_select;
        logic [15:0] first_low_select;
        logic [15:0] first_high_select;

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            ready_q <= 1'b0;
          end else begin
            ready_q <= !(head_next && second_next);
          end
        end

        always_ff @(posedge clk) begin
          if (!reset_n) begin
            select_take <= '0;
          end else begin
            select_take <= {2{second_next}};
          end
        end

        // decode the row as it arrives, for both places
        always_ff @(posedge second_clk) begin
          second_low_select <= 16'd1 << req_src[p][5:2];
          second_high_select <= 16'd1 << req_src[p][9:6];
        end

        always_ff @(posedge first_clk) begin
          first_low_select <= select_take[0] ? second_low_select : 16'd1 << req_src[p][5:2];
          first_high_select <= select_take[1] ? second_high_select : 16'd1 << req_src[p][9:6];
        end

        assign copy_ready[k][p] = ready_q;
        assign copy_low_select[p] = first_low_select;
        assign copy_high_select[p] = first_high_select;
      end else begin : g_far
        logic [1:0] row_take;
        logic [7:0] first_row;

        // The row is held once more for the location read alone, whose decode would load the
        // head's own bits too heavily.
        always_ff @(posedge clk) begin
          if (!reset_n) begin
            row_take <= '0;
          end else begin
            row_take <= {2{second_next}};
          end
        end

        always_ff @(posedge first_clk) begin
          first_row[3:0] <= row_take[0] ? second_held[25:22] : req_src[p][5:2];
          first_row[7:4] <= row_take[1] ? second_held[29:26] : req_src[p][9:6];
        end

        assign copy_ready[k][p] = 1'b0;
        assign copy_low_select[p] = 16'd1 << first_row[3:0];
        assign copy_high_select[p] = 16'd1 << first_row[7:4];
      end

      assign head_valid[p] = head_q;
      assign {copy_src[p], copy_seq[p], copy_tag[p]} = first_held;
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
          request[p] = head_valid[p] && copy_src[p][0] == 1'(j) && arbiter_open_q[j];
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

      assign csr_go = csr_pending_q[j] && arbiter_open_q[j];
      assign grant = csr_go ? '0 : pick;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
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
        if (!reset_n) begin
          csr_pending_q[j] <= 1'b0;
        end else if (arrive_req) begin
          csr_pending_q[j] <= arrive_index[0] == 1'(j);
        end else if (csr_go) begin
          csr_pending_q[j] <= 1'b0;
        end
      end
    end

    assign port_pop = g_arbiter[0].grant | g_arbiter[1].grant;

    // The register access comes from the west corner and is registered as it arrives, in both
    // copies in the same cycle. The register port waits for the answer, which absorbs the cycle.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arrive_req <= 1'b0;
      end else begin
        arrive_req <= csr_req;
      end
    end

    always_ff @(posedge clk) begin
      arrive_we <= csr_we;
      arrive_index <= csr_index;
      arrive_wdata <= csr_wdata;
    end

    clock_gate u_csr_gate (
      .clk         (clk),
      .enable      (arrive_req),
      .test_enable (scan_en),
      .gated_clk   (csr_clk)
    );

    always_ff @(posedge csr_clk) begin
      csr_we_q <= arrive_we;
      csr_index_q <= arrive_index;
      csr_low_select_q <= 16'd1 << arrive_index[5:2];
      csr_high_select_q <= 16'd1 << arrive_index[9:6];
      csr_compare_row_q <= arrive_index[9:2];
      csr_wdata_q <= arrive_wdata;
    end

    assign copy_csr_we[k] = csr_we_q;
    assign copy_csr_index[k] = csr_index_q;
    assign copy_csr_wdata[k] = csr_wdata_q;

    // Sweep of every row after reset. Each arbiter takes its own copy of the end of the sweep.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sweep_row_q <= '0;
        init_done_q <= 1'b0;
        arbiter_open_q <= '0;
      end else if (!init_done_q) begin
        sweep_row_q <= sweep_row_q + 8'd1;
        init_done_q <= sweep_row_q == 8'd255;
        arbiter_open_q <= {2{sweep_row_q == 8'd255}};
      end
    end

    assign copy_sweep_row[k] = sweep_row_q;
    assign copy_init_done[k] = init_done_q;
  end

  // bank pairs, by source bit 0
  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic        reset_n;
    logic        answer_next;
    logic        answer_clk;
    logic        answer_ack;
    logic [31:0] answer_rdata;

    // own reset register, loaded in the same cycle as the copies'
    always_ff @(posedge clk) begin
      reset_n <= rst_n;
    end

    window_pair u_pair (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .init_done   (copy_init_done[k]),
      .sweep_row   (copy_sweep_row[k]),
      .port_entry  ({g_copy[k].copy_src[3][9:1], g_copy[k].copy_src[2][9:1], g_copy[k].copy_src[1][9:1], g_copy[k].copy_src[0][9:1]}),
      .port_seq    (g_copy[k].copy_seq),
      .port_tag    (g_copy[k].copy_tag),
      .port_compare_row (g_copy[k].copy_compare_row),
      .port_low_select  (g_copy[k].copy_low_select),
      .port_high_select (g_copy[k].copy_high_select),
      .port_grant  (g_copy[k].g_arbiter[k].grant),
      .csr_we      (copy_csr_we[k]),
      .csr_entry   (copy_csr_index[k][9:1]),
      .csr_compare_row (g_copy[k].csr_compare_row_q),
      .csr_wdata   (copy_csr_wdata[k]),
      .csr_low_select  (g_copy[k].csr_low_select_q),
      .csr_high_select (g_copy[k].csr_high_select_q),
      .csr_grant   (g_copy[k].g_arbiter[k].csr_go),
      .done_valid  (done_valid[k]),
      .done_csr    (done_csr[k]),
      .done_port   (done_port[k]),
      .done_tag    (done_tag[k]),
      .done_accept (done_accept[k]),
      .done_entry  (done_entry[k])
    );

    // The verdict is registered beside its pair once for each port, zero unless it is that
    // port's, so that the wire to a port on the far side starts at a register and the port
    // only ORs the two pairs. Each verdict is three cycles after its grant.
    for (genvar p = 0; p < PORTS; p++) begin : g_verdict
      logic       match;
      logic       valid_q;
      logic       accept_q;
      logic [3:0] tag_q;

      assign match = done_valid[k] && !done_csr[k] && done_port[k] == 2'(p);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= match;
        end
      end

      always_ff @(posedge clk) begin
        accept_q <= match && done_accept[k];
        tag_q <= match ? done_tag[k] : 4'd0;
      end

      assign pair_rsp_valid[k][p] = valid_q;
      assign pair_rsp_accept[k][p] = accept_q;
      assign pair_rsp_tag[k][p] = tag_q;
    end

    // Register answer, zero while idle so that it can be ORed with the other answers. The data
    // register also loads in reset, which clears it before the first access.
    assign answer_next = reset_n && done_valid[k] && done_csr[k];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        answer_ack <= 1'b0;
      end else begin
        answer_ack <= answer_next;
      end
    end

    clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer_next || answer_ack || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_rdata <= answer_next ? done_entry[k] : 32'd0;
    end

    assign csr_ack[k] = answer_ack;
    assign csr_rdata[k] = answer_rdata;
  end

  // verdicts at the ports
  for (genvar p = 0; p < PORTS; p++) begin : g_verdict
    assign rsp_valid[p] = pair_rsp_valid[0][p] | pair_rsp_valid[1][p];
    assign rsp_accept[p] = pair_rsp_accept[0][p] | pair_rsp_accept[1][p];
    assign rsp_tag[p] = pair_rsp_tag[0][p] | pair_rsp_tag[1][p];
  end

endmodule
