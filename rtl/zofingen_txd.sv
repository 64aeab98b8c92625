// Zofingen-TXD top
module zofingen_txd (
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [38:0]  scan_in,
  output logic [38:0]  scan_out,

  // SerDes lanes of the MAC
  input  logic [15:0]  serdes_rx_p,
  input  logic [15:0]  serdes_rx_n,

  // fabric request streams
  output logic         fab_wh_valid,
  input  logic         fab_wh_ready,
  output logic [127:0] fab_wh_data,
  output logic [1:0]   fab_wh_port,
  output logic         fab_wd_valid,
  input  logic         fab_wd_ready,
  output logic [511:0] fab_wd_data,
  output logic         fab_wd_last,
  output logic [1:0]   fab_wd_port,
  output logic         fab_ra_valid,
  input  logic         fab_ra_ready,
  output logic [255:0] fab_ra_data,
  output logic [1:0]   fab_ra_port,
  output logic         fab_flush,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err
);

  // synchronized resets
  logic                  core_reset_n;
  logic                  mgmt_reset_n;
  logic                  flush_hold;
  logic                  mac_reset_n;
  logic                  regs_reset_n;

  // MAC receive words and credits
  logic [3:0][511:0]     mac_data;
  logic [3:0][7:0]       mac_par;
  logic [3:0]            mac_valid;
  logic [3:0]            mac_sop;
  logic [3:0]            mac_eop;
  logic [3:0][5:0]       mac_mty;
  logic [3:0][2:0]       mac_status;
  logic [3:0]            mac_credit;

  // receive buses packed as {status, mty, eop, sop, valid, par, data}
  logic [3:0][531:0]     mac_bus;
  logic [3:0][531:0]     station_bus;
  logic [531:0]          feedthrough_west;
  logic [531:0]          feedthrough_east;

  // receive words and credits at the partitions
  logic [3:0][511:0]     rx_data;
  logic [3:0][7:0]       rx_par;
  logic [3:0]            rx_valid;
  logic [3:0]            rx_sop;
  logic [3:0]            rx_eop;
  logic [3:0][5:0]       rx_mty;
  logic [3:0][2:0]       rx_status;
  logic [3:0]            credit;

  // source window
  logic [3:0]            win_req_valid;
  logic [3:0]            win_req_ready;
  logic [3:0][9:0]       win_req_src;
  logic [3:0][15:0]      win_req_seq;
  logic [3:0][3:0]       win_req_tag;
  logic [3:0]            win_rsp_valid;
  logic [3:0]            win_rsp_accept;
  logic [3:0][3:0]       win_rsp_tag;
  logic [1:0]            init_done;

  // resets, registers and table state at each partition
  logic [3:0]            port_reset_n;
  logic [3:0]            port_init_done;
  logic [3:0]            port_csr_req;
  logic [3:0][2:0]       port_csr_addr;
  logic [3:0][9:0]       port_node_id;
  logic [3:0]            port_csr_ack;
  logic [3:0][31:0]      port_csr_rdata;

  // registers
  logic [9:0]            node_id;
  logic [3:0]            csr_req;
  logic [2:0]            csr_addr;
  logic [3:0]            csr_ack;
  logic [3:0][31:0]      csr_rdata;
  logic                  west_ack;
  logic [31:0]           west_rdata;
  logic                  east_ack;
  logic [31:0]           east_rdata;
  logic                  cfg_req;
  logic                  cfg_we;
  logic [7:0]            cfg_addr;
  logic [31:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [31:0]           cfg_rdata;
  logic                  window_req;
  logic                  window_we;
  logic [9:0]            window_index;
  logic [31:0]           window_wdata;
  logic [1:0]            window_ack;
  logic [1:0][31:0]      window_rdata;

  // register traffic round the fabric band, index 0 at the register port
  localparam int BAND_STAGES = 3;
  logic [BAND_STAGES:0][1:0]  band_req;
  logic [BAND_STAGES:0][2:0]  band_addr;
  logic [BAND_STAGES:0][9:0]  band_node;
  logic [BAND_STAGES:0]       band_ack;
  logic [BAND_STAGES:0][31:0] band_rdata;

  // relay inputs
  logic [3:0]            relay_req;
  logic [3:0][2:0]       relay_addr;
  logic [3:0][9:0]       relay_node;

  // partition queue outputs
  logic [3:0]            wh_valid;
  logic [3:0]            wh_ready;
  logic [3:0][127:0]     wh_data;
  logic [3:0]            wd_valid;
  logic [3:0]            wd_ready;
  logic [3:0][511:0]     wd_data;
  logic [3:0]            wd_last;
  logic [3:0]            ra_valid;
  logic [3:0]            ra_ready;
  logic [3:0][255:0]     ra_data;

  // write header order
  logic                  header_grant;
  logic [1:0]            header_port;
  logic [1:0]            header_pick;
  logic                  order_full;

  // synchronize the resets
  sync_cell u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  sync_cell u_mgmt_reset_sync (
    .clk (mgmt_clk),
    .d   (mgmt_rst_n),
    .q   (mgmt_reset_n)
  );

  // The merges take the synchronizer's output, so that the fabric sees the reset two cycles after
  // the pin. Every other unit takes a register of its own, placed near it, and follows a cycle later.
  // The window's bank pairs and copies hold theirs inside the table.
  always_ff @(posedge core_clk) begin
    mac_reset_n <= core_reset_n;
    regs_reset_n <= core_reset_n;
  end

  // receive MAC
  rx_mac_quad u_mac (
    .clk         (core_clk),
    .rst_n       (mac_reset_n),
    .serdes_rx_p (serdes_rx_p),
    .serdes_rx_n (serdes_rx_n),
    .rx0_data    (mac_data[0]),
    .rx0_par     (mac_par[0]),
    .rx0_valid   (mac_valid[0]),
    .rx0_sop     (mac_sop[0]),
    .rx0_eop     (mac_eop[0]),
    .rx0_mty     (mac_mty[0]),
    .rx0_status  (mac_status[0]),
    .rx1_data    (mac_data[1]),
    .rx1_par     (mac_par[1]),
    .rx1_valid   (mac_valid[1]),
    .rx1_sop     (mac_sop[1]),
    .rx1_eop     (mac_eop[1]),
    .rx1_mty     (mac_mty[1]),
    .rx1_status  (mac_status[1]),
    .rx2_data    (mac_data[2]),
    .rx2_par     (mac_par[2]),
    .rx2_valid   (mac_valid[2]),
    .rx2_sop     (mac_sop[2]),
    .rx2_eop     (mac_eop[2]),
    .rx2_mty     (mac_mty[2]),
    .rx2_status  (mac_status[2]),
    .rx3_data    (mac_data[3]),
    .rx3_par     (mac_par[3]),
    .rx3_valid   (mac_valid[3]),
    .rx3_sop     (mac_sop[3]),
    .rx3_eop     (mac_eop[3]),
    .rx3_mty     (mac_mty[3]),
    .rx3_status  (mac_status[3]),
    .credit0     (mac_credit[0]),
    .credit1     (mac_credit[1]),
    .credit2     (mac_credit[2]),
    .credit3     (mac_credit[3]),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata)
  );

  // Ports 0 and 3 reach their stations through the inner partitions, as the floorplan routes them.
  for (genvar port = 0; port < 4; port++) begin : g_mac_bus
    assign mac_bus[port] = {mac_status[port], mac_mty[port], mac_eop[port], mac_sop[port], mac_valid[port], mac_par[port], mac_data[port]};
  end

  assign station_bus[0] = feedthrough_west;
  assign station_bus[1] = mac_bus[1];
  assign station_bus[2] = mac_bus[2];
  assign station_bus[3] = feedthrough_east;

  rx_station u_station0 (
    .clk         (core_clk),
    .rst_n       (port_reset_n[0]),
    .mac_data    (station_bus[0][511:0]),
    .mac_par     (station_bus[0][519:512]),
    .mac_valid   (station_bus[0][520]),
    .mac_sop     (station_bus[0][521]),
    .mac_eop     (station_bus[0][522]),
    .mac_mty     (station_bus[0][528:523]),
    .mac_status  (station_bus[0][531:529]),
    .mac_credit  (mac_credit[0]),
    .port_data   (rx_data[0]),
    .port_par    (rx_par[0]),
    .port_valid  (rx_valid[0]),
    .port_sop    (rx_sop[0]),
    .port_eop    (rx_eop[0]),
    .port_mty    (rx_mty[0]),
    .port_status (rx_status[0]),
    .port_credit (credit[0])
  );

  rx_station u_station1 (
    .clk         (core_clk),
    .rst_n       (port_reset_n[1]),
    .mac_data    (station_bus[1][511:0]),
    .mac_par     (station_bus[1][519:512]),
    .mac_valid   (station_bus[1][520]),
    .mac_sop     (station_bus[1][521]),
    .mac_eop     (station_bus[1][522]),
    .mac_mty     (station_bus[1][528:523]),
    .mac_status  (station_bus[1][531:529]),
    .mac_credit  (mac_credit[1]),
    .port_data   (rx_data[1]),
    .port_par    (rx_par[1]),
    .port_valid  (rx_valid[1]),
    .port_sop    (rx_sop[1]),
    .port_eop    (rx_eop[1]),
    .port_mty    (rx_mty[1]),
    .port_status (rx_status[1]),
    .port_credit (credit[1])
  );

  rx_station u_station2 (
    .clk         (core_clk),
    .rst_n       (port_reset_n[2]),
    .mac_data    (station_bus[2][511:0]),
    .mac_par     (station_bus[2][519:512]),
    .mac_valid   (station_bus[2][520]),
    .mac_sop     (station_bus[2][521]),
    .mac_eop     (station_bus[2][522]),
    .mac_mty     (station_bus[2][528:523]),
    .mac_status  (station_bus[2][531:529]),
    .mac_credit  (mac_credit[2]),
    .port_data   (rx_data[2]),
    .port_par    (rx_par[2]),
    .port_valid  (rx_valid[2]),
    .port_sop    (rx_sop[2]),
    .port_eop    (rx_eop[2]),
    .port_mty    (rx_mty[2]),
    .port_status (rx_status[2]),
    .port_credit (credit[2])
  );

  rx_station u_station3 (
    .clk         (core_clk),
    .rst_n       (port_reset_n[3]),
    .mac_data    (station_bus[3][511:0]),
    .mac_par     (station_bus[3][519:512]),
    .mac_valid   (station_bus[3][520]),
    .mac_sop     (station_bus[3][521]),
    .mac_eop     (station_bus[3][522]),
    .mac_mty     (station_bus[3][528:523]),
    .mac_status  (station_bus[3][531:529]),
    .mac_credit  (mac_credit[3]),
    .port_data   (rx_data[3]),
    .port_par    (rx_par[3]),
    .port_valid  (rx_valid[3]),
    .port_sop    (rx_sop[3]),
    .port_eop    (rx_eop[3]),
    .port_mty    (rx_mty[3]),
    .port_status (rx_status[3]),
    .port_credit (credit[3])
  );

  // partitions
  txd_port u_port0 (
    .core_clk          (core_clk),
    .core_rst_n        (port_reset_n[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0]),
    .rx_data           (rx_data[0]),
    .rx_par            (rx_par[0]),
    .rx_valid          (rx_valid[0]),
    .rx_sop            (rx_sop[0]),
    .rx_eop            (rx_eop[0]),
    .rx_mty            (rx_mty[0]),
    .rx_status         (rx_status[0]),
    .credit            (credit[0]),
    .win_req_valid     (win_req_valid[0]),
    .win_req_ready     (win_req_ready[0]),
    .win_req_src       (win_req_src[0]),
    .win_req_seq       (win_req_seq[0]),
    .win_req_tag       (win_req_tag[0]),
    .win_rsp_valid     (win_rsp_valid[0]),
    .win_rsp_accept    (win_rsp_accept[0]),
    .win_rsp_tag       (win_rsp_tag[0]),
    .win_rsp_init_done (port_init_done[0]),
    .csr_req           (port_csr_req[0]),
    .csr_addr          (port_csr_addr[0]),
    .csr_ack           (port_csr_ack[0]),
    .csr_rdata         (port_csr_rdata[0]),
    .csr_node_id       (port_node_id[0]),
    .wh_valid          (wh_valid[0]),
    .wh_ready          (wh_ready[0]),
    .wh_data           (wh_data[0]),
    .wd_valid          (wd_valid[0]),
    .wd_ready          (wd_ready[0]),
    .wd_data           (wd_data[0]),
    .wd_last           (wd_last[0]),
    .ra_valid          (ra_valid[0]),
    .ra_ready          (ra_ready[0]),
    .ra_data           (ra_data[0]),
    .ft_in             ('0),
    .ft_out            ()
  );

  txd_port u_port1 (
    .core_clk          (core_clk),
    .core_rst_n        (port_reset_n[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8]),
    .rx_data           (rx_data[1]),
    .rx_par            (rx_par[1]),
    .rx_valid          (rx_valid[1]),
    .rx_sop            (rx_sop[1]),
    .rx_eop            (rx_eop[1]),
    .rx_mty            (rx_mty[1]),
    .rx_status         (rx_status[1]),
    .credit            (credit[1]),
    .win_req_valid     (win_req_valid[1]),
    .win_req_ready     (win_req_ready[1]),
    .win_req_src       (win_req_src[1]),
    .win_req_seq       (win_req_seq[1]),
    .win_req_tag       (win_req_tag[1]),
    .win_rsp_valid     (win_rsp_valid[1]),
    .win_rsp_accept    (win_rsp_accept[1]),
    .win_rsp_tag       (win_rsp_tag[1]),
    .win_rsp_init_done (port_init_done[1]),
    .csr_req           (port_csr_req[1]),
    .csr_addr          (port_csr_addr[1]),
    .csr_ack           (port_csr_ack[1]),
    .csr_rdata         (port_csr_rdata[1]),
    .csr_node_id       (port_node_id[1]),
    .wh_valid          (wh_valid[1]),
    .wh_ready          (wh_ready[1]),
    .wh_data           (wh_data[1]),
    .wd_valid          (wd_valid[1]),
    .wd_ready          (wd_ready[1]),
    .wd_data           (wd_data[1]),
    .wd_last           (wd_last[1]),
    .ra_valid          (ra_valid[1]),
    .ra_ready          (ra_ready[1]),
    .ra_data           (ra_data[1]),
    .ft_in             (mac_bus[0]),
    .ft_out            (feedthrough_west)
  );

  txd_port u_port2 (
    .core_clk          (core_clk),
    .core_rst_n        (port_reset_n[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16]),
    .rx_data           (rx_data[2]),
    .rx_par            (rx_par[2]),
    .rx_valid          (rx_valid[2]),
    .rx_sop            (rx_sop[2]),
    .rx_eop            (rx_eop[2]),
    .rx_mty            (rx_mty[2]),
    .rx_status         (rx_status[2]),
    .credit            (credit[2]),
    .win_req_valid     (win_req_valid[2]),
    .win_req_ready     (win_req_ready[2]),
    .win_req_src       (win_req_src[2]),
    .win_req_seq       (win_req_seq[2]),
    .win_req_tag       (win_req_tag[2]),
    .win_rsp_valid     (win_rsp_valid[2]),
    .win_rsp_accept    (win_rsp_accept[2]),
    .win_rsp_tag       (win_rsp_tag[2]),
    .win_rsp_init_done (port_init_done[2]),
    .csr_req           (port_csr_req[2]),
    .csr_addr          (port_csr_addr[2]),
    .csr_ack           (port_csr_ack[2]),
    .csr_rdata         (port_csr_rdata[2]),
    .csr_node_id       (port_node_id[2]),
    .wh_valid          (wh_valid[2]),
    .wh_ready          (wh_ready[2]),
    .wh_data           (wh_data[2]),
    .wd_valid          (wd_valid[2]),
    .wd_ready          (wd_ready[2]),
    .wd_data           (wd_data[2]),
    .wd_last           (wd_last[2]),
    .ra_valid          (ra_valid[2]),
    .ra_ready          (ra_ready[2]),
    .ra_data           (ra_data[2]),
    .ft_in             (mac_bus[3]),
    .ft_out            (feedthrough_east)
  );

  txd_port u_port3 (
    .core_clk          (core_clk),
    .core_rst_n        (port_reset_n[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24]),
    .rx_data           (rx_data[3]),
    .rx_par            (rx_par[3]),
    .rx_valid          (rx_valid[3]),
    .rx_sop            (rx_sop[3]),
    .rx_eop            (rx_eop[3]),
    .rx_mty            (rx_mty[3]),
    .rx_status         (rx_status[3]),
    .credit            (credit[3]),
    .win_req_valid     (win_req_valid[3]),
    .win_req_ready     (win_req_ready[3]),
    .win_req_src       (win_req_src[3]),
    .win_req_seq       (win_req_seq[3]),
    .win_req_tag       (win_req_tag[3]),
    .win_rsp_valid     (win_rsp_valid[3]),
    .win_rsp_accept    (win_rsp_accept[3]),
    .win_rsp_tag       (win_rsp_tag[3]),
    .win_rsp_init_done (port_init_done[3]),
    .csr_req           (port_csr_req[3]),
    .csr_addr          (port_csr_addr[3]),
    .csr_ack           (port_csr_ack[3]),
    .csr_rdata         (port_csr_rdata[3]),
    .csr_node_id       (port_node_id[3]),
    .wh_valid          (wh_valid[3]),
    .wh_ready          (wh_ready[3]),
    .wh_data           (wh_data[3]),
    .wd_valid          (wd_valid[3]),
    .wd_ready          (wd_ready[3]),
    .wd_data           (wd_data[3]),
    .wd_last           (wd_last[3]),
    .ra_valid          (ra_valid[3]),
    .ra_ready          (ra_ready[3]),
    .ra_data           (ra_data[3]),
    .ft_in             ('0),
    .ft_out            ()
  );

  // The requests of relays 2 and 3 and the east answers go round through the fabric band, because
  // the channel over the MAC has no tracks to spare. The register port waits for the acknowledge,
  // so the three cycles each way only lengthen an east access.
  assign band_req[0] = csr_req[3:2];
  assign band_addr[0] = csr_addr;
  assign band_node[0] = node_id;
  assign band_ack[BAND_STAGES] = east_ack;
  assign band_rdata[BAND_STAGES] = east_rdata;

  // The stages need no reset. Their sources are idle in reset and empty them within three cycles.
  for (genvar stage = 0; stage < BAND_STAGES; stage++) begin : g_band_stage
    logic [1:0]  req_q;
    logic [2:0]  addr_q;
    logic [9:0]  node_q;
    logic        ack_q;
    logic [31:0] rdata_q;

    always_ff @(posedge core_clk) begin
      req_q <= band_req[stage];
      addr_q <= band_addr[stage];
      node_q <= band_node[stage];
      ack_q <= band_ack[stage + 1];
      rdata_q <= band_rdata[stage + 1];
    end

    assign band_req[stage + 1] = req_q;
    assign band_addr[stage + 1] = addr_q;
    assign band_node[stage + 1] = node_q;
    assign band_ack[stage] = ack_q;
    assign band_rdata[stage] = rdata_q;
  end

  // west relays from the register port, east relays from the band
  assign relay_req = {band_req[BAND_STAGES], csr_req[1:0]};
  assign relay_addr = {band_addr[BAND_STAGES], band_addr[BAND_STAGES], csr_addr, csr_addr};
  assign relay_node = {band_node[BAND_STAGES], band_node[BAND_STAGES], node_id, node_id};

  // The reset, the register requests, the node ID and the table state reach each partition and
  // its station through registers of its own, beside the partition's pins. The table state comes
  // from the window copy on the partition's side. The answer is registered there as well, zero
  // unless the partition acknowledges. The relays need no reset, because their sources hold
  // their idle values throughout a reset.
  for (genvar port = 0; port < 4; port++) begin : g_relay
    logic        reset_q;
    logic        init_q;
    logic        req_q;
    logic [2:0]  addr_q;
    logic [9:0]  node_q;
    logic        ack_q;
    logic [31:0] rdata_q;

    always_ff @(posedge core_clk) begin
      reset_q <= core_reset_n;
      init_q <= init_done[port / 2];
      req_q <= relay_req[port];
      addr_q <= relay_addr[port];
      node_q <= relay_node[port];
      ack_q <= port_csr_ack[port];
      rdata_q <= port_csr_ack[port] ? port_csr_rdata[port] : 32'd0;
    end

    assign port_reset_n[port] = reset_q;
    assign port_init_done[port] = init_q;
    assign port_csr_req[port] = req_q;
    assign port_csr_addr[port] = addr_q;
    assign port_node_id[port] = node_q;
    assign csr_ack[port] = ack_q;
    assign csr_rdata[port] = rdata_q;
  end

  // register answers of the west corner, beside the register port
  assign west_ack = csr_ack[0] | csr_ack[1] | window_ack[0];
  assign west_rdata = csr_rdata[0] | csr_rdata[1] | window_rdata[0];

  // The east corner merges the answers of partitions 2 and 3 and of the east pair into one bus,
  // registered there, so that one return bus runs through the band. Only one access is
  // outstanding, and every source is zero while idle.
  always_ff @(posedge core_clk) begin
    east_ack <= csr_ack[2] | csr_ack[3] | window_ack[1];
    east_rdata <= csr_rdata[2] | csr_rdata[3] | window_rdata[1];
  end

  // the top's own chains are stitched after the floorplan
  assign scan_out[38:32] = 7'd0;

  // The window's register access and reset still reach copy 1 over the MAC. Both copies take
  // them from one port and must see them in the same cycle, so a delay for the east copy alone
  // would need a second port on the table.
  window_table u_window (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req_valid  (win_req_valid),
    .req_ready  (win_req_ready),
    .req_src    (win_req_src),
    .req_seq    (win_req_seq),
    .req_tag    (win_req_tag),
    .rsp_valid  (win_rsp_valid),
    .rsp_accept (win_rsp_accept),
    .rsp_tag    (win_rsp_tag),
    .init_done  (init_done),
    .csr_req    (window_req),
    .csr_we     (window_we),
    .csr_index  (window_index),
    .csr_wdata  (window_wdata),
    .csr_ack    (window_ack),
    .csr_rdata  (window_rdata)
  );

  // write headers, round robin
  merge_arbiter #(
    .WIDTH   (128),
    .ORDERED (1'b0)
  ) u_merge_wh (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (wh_valid),
    .in_ready    (wh_ready),
    .in_data     (wh_data),
    .in_last     (4'hf),
    .out_valid   (fab_wh_valid),
    .out_ready   (fab_wh_ready),
    .out_data    (fab_wh_data),
    .out_last    (),
    .out_port    (fab_wh_port),
    .grant_valid (header_grant),
    .grant_port  (header_port),
    .grant_pick  (header_pick),
    .grant_hold  (order_full),
    .order_push  (1'b0),
    .order_port  (2'd0),
    .order_pick  (2'd0),
    .order_full  ()
  );

  // write data, whole bursts in header order
  merge_arbiter #(
    .WIDTH      (512),
    .ORDERED    (1'b1),
    .ORDER_BITS (4)
  ) u_merge_wd (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (wd_valid),
    .in_ready    (wd_ready),
    .in_data     (wd_data),
    .in_last     (wd_last),
    .out_valid   (fab_wd_valid),
    .out_ready   (fab_wd_ready),
    .out_data    (fab_wd_data),
    .out_last    (fab_wd_last),
    .out_port    (fab_wd_port),
    .grant_valid (),
    .grant_port  (),
    .grant_pick  (),
    .grant_hold  (1'b0),
    .order_push  (header_grant),
    .order_port  (header_port),
    .order_pick  (header_pick),
    .order_full  (order_full)
  );

  // reads and atomics, round robin
  merge_arbiter #(
    .WIDTH   (256),
    .ORDERED (1'b0)
  ) u_merge_ra (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (ra_valid),
    .in_ready    (ra_ready),
    .in_data     (ra_data),
    .in_last     (4'hf),
    .out_valid   (fab_ra_valid),
    .out_ready   (fab_ra_ready),
    .out_data    (fab_ra_data),
    .out_last    (),
    .out_port    (fab_ra_port),
    .grant_valid (),
    .grant_port  (),
    .grant_pick  (),
    .grant_hold  (1'b0),
    .order_push  (1'b0),
    .order_port  (2'd0),
    .order_pick  (2'd0),
    .order_full  ()
  );

  // hold flush for the cycle after the reset
  always_ff @(posedge core_clk) begin
    flush_hold <= ~core_reset_n;
  end

  assign fab_flush = ~core_reset_n | flush_hold;

  // register port
  reg_port u_regs (
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_reset_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .core_clk     (core_clk),
    .core_rst_n   (regs_reset_n),
    .init_done    (init_done[0]),
    .node_id      (node_id),
    .csr_req      (csr_req),
    .csr_addr     (csr_addr),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .window_req   (window_req),
    .window_we    (window_we),
    .window_index (window_index),
    .window_wdata (window_wdata),
    .west_ack     (west_ack),
    .west_rdata   (west_rdata),
    .east_ack     (band_ack[0]),
    .east_rdata   (band_rdata[0])
  );

endmodule
