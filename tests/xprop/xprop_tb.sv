// Control outputs after reset
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 400;

  // clocks and resets as the testbench has them
  real core_period_ns = 0.68;
  real mgmt_period_ns = 4.0;
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  initial begin
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.13;
    forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // design pins
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [38:0] scan_in = '0;
  logic [38:0] scan_out;
  logic [15:0] serdes_rx_p = 16'hA5C3;
  logic [15:0] serdes_rx_n = 16'h5A3C;
  logic fab_wh_valid;
  logic fab_wh_ready = 1'b0;
  logic [127:0] fab_wh_data;
  logic [1:0] fab_wh_port;
  logic fab_wd_valid;
  logic fab_wd_ready = 1'b0;
  logic [511:0] fab_wd_data;
  logic fab_wd_last;
  logic [1:0] fab_wd_port;
  logic fab_ra_valid;
  logic fab_ra_ready = 1'b0;
  logic [255:0] fab_ra_data;
  logic [1:0] fab_ra_port;
  logic fab_flush;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  zofingen_txd dut (
    .core_clk     (core_clk),
    .mgmt_clk     (mgmt_clk),
    .core_rst_n   (core_rst_n),
    .mgmt_rst_n   (mgmt_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .serdes_rx_p  (serdes_rx_p),
    .serdes_rx_n  (serdes_rx_n),
    .fab_wh_valid (fab_wh_valid),
    .fab_wh_ready (fab_wh_ready),
    .fab_wh_data  (fab_wh_data),
    .fab_wh_port  (fab_wh_port),
    .fab_wd_valid (fab_wd_valid),
    .fab_wd_ready (fab_wd_ready),
    .fab_wd_data  (fab_wd_data),
    .fab_wd_last  (fab_wd_last),
    .fab_wd_port  (fab_wd_port),
    .fab_ra_valid (fab_ra_valid),
    .fab_ra_ready (fab_ra_ready),
    .fab_ra_data  (fab_ra_data),
    .fab_ra_port  (fab_ra_port),
    .fab_flush    (fab_flush),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err)
  );

  // first time each control signal was seen unknown
  realtime first_unknown [string];
  int checked = 0;

  function automatic void check(string name, logic [3:0] value);
    if ($isunknown(value) && !first_unknown.exists(name))
      first_unknown[name] = $realtime;
  endfunction

  // Sample every control output of the top and of the partitions on each
  // falling core edge while checking is on.
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check("fab_wh_valid", fab_wh_valid);
      check("fab_wd_valid", fab_wd_valid);
      check("fab_ra_valid", fab_ra_valid);
      check("fab_wd_last", fab_wd_last);
      check("fab_flush", fab_flush);
      check("reg_ack", reg_ack);
      check("reg_err", reg_err);
      check("mac credit", dut.mac_credit);
      check("mac cfg_req", dut.cfg_req);
      check("rx_valid", dut.rx_valid);
      check("partition credit", dut.credit);
      check("win_req_valid", dut.win_req_valid);
      check("win_req_ready", dut.win_req_ready);
      check("win_rsp_valid", dut.win_rsp_valid);
      check("csr_ack", dut.csr_ack);
      check("wh_valid", dut.wh_valid);
      check("wh_ready", dut.wh_ready);
      check("wd_valid", dut.wd_valid);
      check("wd_ready", dut.wd_ready);
      check("wd_last", dut.wd_last);
      check("ra_valid", dut.ra_valid);
      check("ra_ready", dut.ra_ready);
    end
  end

  // Let the fabric stall now and then, so that ready paths move too.
  logic [15:0] pattern = 16'hACE1;

  always @(negedge core_clk) begin
    if (checking) begin
      pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
      fab_wh_ready <= pattern[0] | pattern[3];
      fab_wd_ready <= pattern[1] | pattern[4];
      fab_ra_ready <= pattern[2] | pattern[5];
    end
  end

  initial begin
    // reset both domains as the testbench does at the start of a run
    $display("xprop: resets asserted");
    repeat (4) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xprop: resets released at %.2f ns", $realtime);

    // check from the first cycle after reset on
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    // report
    $display("xprop: %0d cycles checked, %0d control signals unknown", checked, first_unknown.size());
    foreach (first_unknown[name])
      $display("xprop: %s unknown at %.2f ns", name, first_unknown[name]);
    if (checked != CHECK_CYCLES)
      $error("xprop: FAIL, %0d cycles checked of %0d", checked, CHECK_CYCLES);
    else if (first_unknown.size() > 0)
      $error("xprop: FAIL, control outputs unknown after reset");
    else
      $display("xprop: PASS");
    $finish;
  end

endmodule
