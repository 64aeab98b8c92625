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

  logic [3:0]            head_valid;
  logic [3:0][WIDTH-1:0] head_data;
  logic [3:0]            head_last;
  logic                  request_any;
  logic [1:0]            select_port;
  logic                  select_last;
  logic                  load;
  logic                  drain;

  // fabric output register and skid register
  logic                  offer_full;
  logic                  offer_free;
  logic                  load_offer;
  logic [WIDTH-1:0]      offer_data;
  logic [1:0]            offer_port;
  logic                  offer_last;
  logic                  skid_full;
  logic                  skid_clk;
  logic [WIDTH-1:0]      skid_data;
  logic [1:0]            skid_port;
  logic                  skid_last;

  // pair stage
  logic                  stage_full;
  logic [1:0]            stage_port;
  logic                  stage_last;
  logic [1:0][WIDTH-1:0] pair_data;
  logic [1:0]            pair_pick;
  logic [WIDTH-1:0]      stage_data;

  // A grant moves its word into the register of its port pair, and the word moves on to an output
  // register in a later cycle. Ports 0 and 1 share one pair register and ports 2 and 3 the other, so
  // that each pair can be placed at the boundary between its partitions and only one bus a side runs
  // to the centre. One word at a time waits in the pair stage, which keeps the grant order.
  assign drain = stage_full & ~(offer_full & skid_full);
  assign load = rst_n & request_any & (~stage_full | drain);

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

  assign stage_data = stage_port[1] ? pair_data[1] : pair_data[0];

  // The fabric output register drives the pins with nothing behind it. The fabric's ready only
  // decides whether it loads, through the output register's clock gates and the two fill flags,
  // which all stand at the ready pin. A word that drains while the output register is held waits
  // in the skid register, so the merge itself never sees ready.
  assign offer_free = ~offer_full | out_ready;
  assign load_offer = offer_free & (skid_full | drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      offer_full <= ~offer_free | skid_full | drain;
      skid_full <= offer_free ? skid_full & drain : skid_full | drain;
    end
  end

  // skid register, loaded with every word that drains
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stage_data;
    skid_port <= stage_port;
    skid_last <= stage_last;
  end

  // Output register, from the skid register while it holds a word. It takes one clock gate for
  // every 32 bits, so that each gate sits one level above its registers and the late ready meets
  // a gate without a long clock branch behind it.
  for (genvar i = 0; i < (WIDTH + 31) / 32; i++) begin : g_offer
    localparam int LOW = 32 * i;
    localparam int HIGH = LOW + 31 < WIDTH ? LOW + 31 : WIDTH - 1;

    logic offer_clk;

    clock_gate u_offer_gate (
      .clk         (clk),
      .enable      (load_offer),
      .test_enable (scan_en),
      .gated_clk   (offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      offer_data[HIGH:LOW] <= skid_full ? skid_data[HIGH:LOW] : stage_data[HIGH:LOW];
    end

    if (i == 0) begin : g_port
      always_ff @(posedge offer_clk) begin
        offer_port <= skid_full ? skid_port : stage_port;
      end
    end
  end

  // Clear last while nothing is offered, since it has no meaning then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_last <= 1'b0;
    end else if (offer_free) begin
      offer_last <= ORDERED & (skid_full ? skid_last : drain & stage_last);
    end
  end

  // Valid drops in the first reset cycle, which only the synchronized reset can give.
  assign out_valid = offer_full & rst_n;
  assign out_data = offer_data;
  assign out_port = offer_port;
  assign out_last = offer_last;

endmodule
