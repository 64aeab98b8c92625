// Fabric stream merge
module merge_arbiter #(
  parameter int WIDTH = 128,
  parameter bit ORDERED = 1'b0,
  parameter int ORDER_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // streams from the partitions
  input  logic [3:0]            in_valid,
  output logic [3:0]            in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,
  input  logic [3:0]            in_last,

  // fabric stream
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,
  output logic                  out_last,
  output logic [1:0]            out_port,

  // grants into the pair stage
  output logic                  grant_valid,
  output logic [1:0]            grant_port,
  output logic [1:0]            grant_pick,
  input  logic                  grant_hold,

  // header order for the write data
  input  logic                  order_push,
  input  logic [1:0]            order_port,
  input  logic [1:0]            order_pick,
  output logic                  order_full
);

  localparam int ORDER_DEPTH = 2 ** ORDER_BITS;
  localparam int SHOW_COPIES = WIDTH / 32;

  logic [3:0]            head_valid;
  logic [3:0][WIDTH-1:0] head_data;
  logic [3:0]            head_last;
  logic                  request_any;
  logic [1:0]            select_port;
  logic                  select_last;
  logic                  load;
  logic                  drain;
  logic                  offer_show;
  logic                  fill;
  logic                  show;
  logic [1:0]            out_full;
  logic [SHOW_COPIES-1:0] show_copy;

  // pair stage
  logic                  stage_full;
  logic [1:0]            stage_port;
  logic                  stage_last;
  logic [1:0][WIDTH-1:0] pair_data;
  logic [1:0]            pair_pick;

  // A grant moves its word into the register of its port pair, and the word moves on to an output
  // register in a later cycle. Ports 0 and 1 share one pair register and ports 2 and 3 the other, so
  // that each pair can be placed at the boundary between its partitions and only one bus a side runs
  // to the centre. One word at a time waits in the pair stage, which keeps the grant order.
  assign drain = stage_full & ~out_full[fill];
  assign load = rst_n & request_any & (~stage_full | drain);
  assign offer_show = show ^ out_valid;

  // merge registers, two words per port
  for (genvar port = 0; port < 4; port++) begin : gen_input
    logic [1:0] count;
    logic       write_slot;
    logic       read_slot;
    logic       push;
    logic       pop;
    logic       accept;

    // A registered copy of the reset gates ready, because the partition enters and leaves reset a
    // cycle after the merge.
    always_ff @(posedge clk) begin
      accept <= rst_n;
    end

    assign in_ready[port] = accept & ~count[1];
    assign push = in_valid[port] & in_ready[port];
    assign pop = load & (select_port == 2'(port));

    // track fill and slots
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, pop};
        write_slot <= write_slot ^ push;
        read_slot <= read_slot ^ pop;
      end
    end

    // store a word in the free slot
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      logic             slot_clk;
      logic [WIDTH-1:0] data_q;
      logic             last_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_slot == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= in_data[port];
      end

      if (ORDERED) begin : gen_last
        always_ff @(posedge slot_clk) begin
          last_q <= in_last[port];
        end
      end else begin : gen_single
        assign last_q = 1'b1;
      end
    end

    assign head_valid[port] = count != 2'd0;
    assign head_data[port] = read_slot ? gen_slot[1].data_q : gen_slot[0].data_q;
    assign head_last[port] = read_slot ? gen_slot[1].last_q : gen_slot[0].last_q;
  end

  if (ORDERED) begin : gen_order
    logic [ORDER_DEPTH-1:0][1:0] order_entry;
    logic [ORDER_BITS-1:0]       order_write;
    logic [ORDER_BITS-1:0]       order_read;
    logic [ORDER_BITS-1:0]       next_read;
    logic [ORDER_BITS:0]         order_count;
    logic [ORDER_BITS:0]         count_next;
    logic                        order_empty;
    logic                        bypass;
    logic [1:0]                  head_port;
    logic [1:0]                  current_port;
    logic [1:0]                  following_port;
    logic                        order_pop;

    // A header granted while no burst waits passes its port straight to the select, so that the
    // first beat loads in the same cycle as the header and leaves with it. The header merge's own
    // pair pick steers the wide data select, which keeps its full search off that path.
    assign bypass = order_empty & order_push;
    assign select_port = bypass ? order_port : head_port;
    assign pair_pick = bypass ? order_pick : {2{head_port[0]}};
    assign request_any = (~order_empty | order_push) & head_valid[select_port] & ~grant_hold;
    assign order_pop = load & select_last;
    assign count_next = order_count + (ORDER_BITS + 1)'(order_push) - (ORDER_BITS + 1)'(order_pop);

    // keep the header order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_write <= '0;
        order_read <= '0;
        order_count <= '0;
        order_empty <= 1'b1;
        order_full <= 1'b0;
      end else begin
        order_write <= order_write + ORDER_BITS'(order_push);
        order_read <= order_read + ORDER_BITS'(order_pop);
        order_count <= count_next;
        order_empty <= count_next == '0;
        order_full <= (order_full & ~order_pop) | (order_count == (ORDER_BITS + 1)'(ORDER_DEPTH - 1) & order_push & ~order_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (order_push) begin
        order_entry[order_write] <= order_port;
      end
    end

    // hold the head port in a register, with a push into the slot being read passed straight on
    assign next_read = order_read + ORDER_BITS'(1);
    assign current_port = (order_push && order_empty) ? order_port : head_port;
    assign following_port = (order_push && order_count == (ORDER_BITS + 1)'(1)) ? order_port : order_entry[next_read];

    always_ff @(posedge clk) begin
      head_port <= order_pop ? following_port : current_port;
    end
  end else begin : gen_round_robin
    logic [3:0] request;
    logic [1:0] last_port;
    logic       found;
    logic [1:0] winner;

    assign request = head_valid;

    // pick the first requesting port after the last grant
    always_comb begin
      found = 1'b0;
      winner = last_port;
      for (int offset = 1; offset <= 4; offset++) begin
        if (!found && request[2'(last_port + 2'(offset))]) begin
          found = 1'b1;
          winner = 2'(last_port + 2'(offset));
        end
      end
    end

    // hold only stops the load, so that the wide select does not wait for it
    assign request_any = found & ~grant_hold;
    assign select_port = winner;

    // The odd port of a pair comes first only right after the even one, so the data select of each
    // pair needs neither the other pair nor the full search.
    for (genvar pair = 0; pair < 2; pair++) begin : gen_pick
      assign pair_pick[pair] = request[2 * pair + 1] & (~request[2 * pair] | (last_port == 2'(2 * pair)));
    end
    assign order_full = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_port <= 2'd3;
      end else if (load) begin
        last_port <= winner;
      end
    end
  end

  assign select_last = head_last[select_port];

  assign grant_valid = load;
  assign grant_port = select_port;
  assign grant_pick = pair_pick;

  // pair registers, one a port pair
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic             pair_clk;
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load & (select_port[1] == 1'(pair))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_q <= pair_pick[pair] ? head_data[2 * pair + 1] : head_data[2 * pair];
    end

    assign pair_data[pair] = data_q;
  end

  // track the waiting word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
    end else begin
      stage_full <= load | (stage_full & ~drain);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stage_port <= select_port;
      stage_last <= select_last;
    end
  end

  // fabric output registers, filled and shown in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 1'b0;
      show <= 1'b0;
    end else begin
      fill <= fill ^ drain;
      show <= out_ready ? offer_show : show;
    end
  end

  // Copies of the show pointer select the output data, one for each 32 bits, so that the output
  // paths carry no wide fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_copy <= '0;
    end else begin
      show_copy <= out_ready ? show_copy ^ {SHOW_COPIES{out_valid}} : show_copy;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_output
    logic                slot_clk;
    logic                load_slot;
    logic                offered;
    logic                full_idle;
    logic                full_taken;
    logic [WIDTH-1:0]    data_q;
    logic                last_q;
    logic [1:0]          port_q;

    assign load_slot = drain & (fill == 1'(slot));
    assign offered = out_valid & (show == 1'(slot));

    // The fabric's ready arrives late, so the flag is formed for each of its values and selected
    // by it last.
    assign full_idle = load_slot | out_full[slot];
    assign full_taken = load_slot | (out_full[slot] & ~offered);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_full[slot] <= 1'b0;
      end else begin
        out_full[slot] <= out_ready ? full_taken : full_idle;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_slot),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= stage_port[1] ? pair_data[1] : pair_data[0];
      port_q <= stage_port;
    end

    if (ORDERED) begin : gen_last
      always_ff @(posedge slot_clk) begin
        last_q <= stage_last;
      end
    end else begin : gen_single
      assign last_q = 1'b1;
    end
  end

  // drop valid in the first reset cycle
  assign out_valid = (show ? out_full[1] : out_full[0]) & rst_n;
  for (genvar part = 0; part < SHOW_COPIES; part++) begin : gen_show
    assign out_data[32 * part +: 32] = show_copy[part] ? gen_output[1].data_q[32 * part +: 32]
                                                       : gen_output[0].data_q[32 * part +: 32];
  end
  // Hold out_last low while nothing is offered, since its registers load only with data.
  assign out_last = out_valid & (show ? gen_output[1].last_q : gen_output[0].last_q);
  assign out_port = show ? gen_output[1].port_q : gen_output[0].port_q;

endmodule
