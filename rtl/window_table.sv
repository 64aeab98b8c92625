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

  // two requests held per port, in arrival order
  logic [PORTS-1:0][1:0]           fill;
  logic [PORTS-1:0][HELD_BITS-1:0] first;
  logic [PORTS-1:0][1:0]           fill_next;
  logic [PORTS-1:0]                push;
  logic [PORTS-1:0]                pop;
  logic [PORTS-1:0]                load_first;
  logic [PORTS-1:0]                load_second;
  logic [PORTS-1:0]                first_clk;
  logic [PORTS-1:0]                second_clk;
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][9:0]           head_src;
  logic [PORTS-1:0][15:0]          head_seq;
  logic [PORTS-1:0][3:0]           head_tag;

  // register access held until granted
  logic                            csr_pending;
  logic                            csr_held_we;
  logic [9:0]                      csr_held_index;
  logic [31:0]                     csr_held_wdata;
  logic                            csr_clk;

  // sweep after reset
  logic [7:0]                      sweep_row;

  // pairs
  logic [1:0][3:0]                 pair_port_valid;
  logic [1:0][3:0]                 pair_port_grant;
  logic [1:0]                      pair_csr_grant;
  logic [1:0]                      done_valid;
  logic [1:0]                      done_csr;
  logic [1:0][1:0]                 done_port;
  logic [1:0][3:0]                 done_tag;
  logic [1:0]                      done_accept;
  logic [1:0][31:0]                done_entry;
  logic [1:0][PORTS-1:0]           done_for_port;
  logic                            ack_next;
  logic                            rdata_clk;

  // port buffers
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign push[p] = req_valid[p] && req_ready[p];
    assign pop[p] = pair_port_grant[0][p] || pair_port_grant[1][p];
    assign load_first[p] = (push[p] && (fill[p] == 2'd0 || (fill[p] == 2'd1 && pop[p])))
                        || (pop[p] && fill[p] == 2'd2);
    assign load_second[p] = push[p] && ((fill[p] == 2'd1 && !pop[p]) || (fill[p] == 2'd2 && pop[p]));

    assign fill_next[p] = fill[p] + 2'(push[p]) - 2'(pop[p]);

    // ready is a register, low in reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[p] <= 2'd0;
        req_ready[p] <= 1'b0;
      end else begin
        fill[p] <= fill_next[p];
        req_ready[p] <= fill_next[p] != 2'd2;
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (load_first[p]),
      .test_enable (scan_en),
      .gated_clk   (first_clk[p])
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (load_second[p]),
      .test_enable (scan_en),
      .gated_clk   (second_clk[p])
    );

    logic [HELD_BITS-1:0] first_held;
    logic [HELD_BITS-1:0] second_held;

    always_ff @(posedge first_clk[p]) begin
      first_held <= fill[p] == 2'd2 ? second_held : {req_src[p], req_seq[p], req_tag[p]};
    end

    always_ff @(posedge second_clk[p]) begin
      second_held <= {req_src[p], req_seq[p], req_tag[p]};
    end

    assign first[p] = first_held;

    assign head_valid[p] = fill[p] != 2'd0;
    assign {head_src[p], head_seq[p], head_tag[p]} = first[p];
    assign pair_port_valid[0][p] = head_valid[p] && !head_src[p][0];
    assign pair_port_valid[1][p] = head_valid[p] && head_src[p][0];
  end

  // register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_pending <= 1'b0;
    end else if (csr_req) begin
      csr_pending <= 1'b1;
    end else if (pair_csr_grant != 2'd0) begin
      csr_pending <= 1'b0;
    end
  end

  clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (csr_req),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  always_ff @(posedge csr_clk) begin
    csr_held_we <= csr_we;
    csr_held_index <= csr_index;
    csr_held_wdata <= csr_wdata;
  end

  // sweep of every row after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 8'd1;
      init_done <= sweep_row == 8'd255;
    end
  end

  // bank pairs, by source bit 0
  for (genvar k = 0; k < 2; k++) begin : g_pair
    window_pair u_pair (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .init_done   (init_done),
      .sweep_row   (sweep_row),
      .port_valid  (pair_port_valid[k]),
      .port_entry  ({head_src[3][9:1], head_src[2][9:1], head_src[1][9:1], head_src[0][9:1]}),
      .port_seq    (head_seq),
      .port_tag    (head_tag),
      .port_grant  (pair_port_grant[k]),
      .csr_valid   (csr_pending && csr_held_index[0] == 1'(k)),
      .csr_we      (csr_held_we),
      .csr_entry   (csr_held_index[9:1]),
      .csr_wdata   (csr_held_wdata),
      .csr_grant   (pair_csr_grant[k]),
      .done_valid  (done_valid[k]),
      .done_csr    (done_csr[k]),
      .done_port   (done_port[k]),
      .done_tag    (done_tag[k]),
      .done_accept (done_accept[k]),
      .done_entry  (done_entry[k])
    );

    for (genvar p = 0; p < PORTS; p++) begin : g_done
      assign done_for_port[k][p] = done_valid[k] && !done_csr[k] && done_port[k] == 2'(p);
    end
  end

  // verdicts, three cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= done_for_port[0] | done_for_port[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      rsp_accept[p] <= done_for_port[0][p] ? done_accept[0] : done_accept[1];
      rsp_tag[p] <= done_for_port[0][p] ? done_tag[0] : done_tag[1];
    end
  end

  // register result
  assign ack_next = (done_valid[0] && done_csr[0]) || (done_valid[1] && done_csr[1]);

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
    csr_rdata <= (done_valid[0] && done_csr[0]) ? done_entry[0] : done_entry[1];
  end

endmodule
