// Receive MAC behavioral model
module rx_mac_quad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  serdes_rx_p,
  input  logic [15:0]  serdes_rx_n,
  output logic [511:0] rx0_data,
  output logic [7:0]   rx0_par,
  output logic         rx0_valid,
  output logic         rx0_sop,
  output logic         rx0_eop,
  output logic [5:0]   rx0_mty,
  output logic [2:0]   rx0_status,
  output logic [511:0] rx1_data,
  output logic [7:0]   rx1_par,
  output logic         rx1_valid,
  output logic         rx1_sop,
  output logic         rx1_eop,
  output logic [5:0]   rx1_mty,
  output logic [2:0]   rx1_status,
  output logic [511:0] rx2_data,
  output logic [7:0]   rx2_par,
  output logic         rx2_valid,
  output logic         rx2_sop,
  output logic         rx2_eop,
  output logic [5:0]   rx2_mty,
  output logic [2:0]   rx2_status,
  output logic [511:0] rx3_data,
  output logic [7:0]   rx3_par,
  output logic         rx3_valid,
  output logic         rx3_sop,
  output logic         rx3_eop,
  output logic [5:0]   rx3_mty,
  output logic [2:0]   rx3_status,
  input  logic         credit0,
  input  logic         credit1,
  input  logic         credit2,
  input  logic         credit3,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  import txd_ref_pkg::*;
  import txd_tb_pkg::*;

  localparam int CREDIT_LIMIT = 8;
  localparam int SWEEP_CYCLES = 256;

  logic [3:0] credit;
  txd_ref_pkg::word_t out_word [4];
  logic [3:0] out_valid;
  int credits [4];
  int pace [4];
  bit in_frame [4];

  assign credit = {credit3, credit2, credit1, credit0};

  // receive pins, driven on the edge
  assign rx0_data = out_word[0].data;
  assign rx0_par = out_word[0].par;
  assign rx0_valid = out_valid[0];
  assign rx0_sop = out_word[0].sop;
  assign rx0_eop = out_word[0].eop;
  assign rx0_mty = out_word[0].mty;
  assign rx0_status = out_word[0].status;
  assign rx1_data = out_word[1].data;
  assign rx1_par = out_word[1].par;
  assign rx1_valid = out_valid[1];
  assign rx1_sop = out_word[1].sop;
  assign rx1_eop = out_word[1].eop;
  assign rx1_mty = out_word[1].mty;
  assign rx1_status = out_word[1].status;
  assign rx2_data = out_word[2].data;
  assign rx2_par = out_word[2].par;
  assign rx2_valid = out_valid[2];
  assign rx2_sop = out_word[2].sop;
  assign rx2_eop = out_word[2].eop;
  assign rx2_mty = out_word[2].mty;
  assign rx2_status = out_word[2].status;
  assign rx3_data = out_word[3].data;
  assign rx3_par = out_word[3].par;
  assign rx3_valid = out_valid[3];
  assign rx3_sop = out_word[3].sop;
  assign rx3_eop = out_word[3].eop;
  assign rx3_mty = out_word[3].mty;
  assign rx3_status = out_word[3].status;

  function automatic txd_ref_pkg::word_t idle_word();
    txd_ref_pkg::word_t word;
    word.data = mac_idle_noise ? random_word() : '0;
    word.par = mac_idle_noise ? 8'(random64()) : '0;
    word.sop = mac_idle_noise ? random64() % 2 == 1 : 1'b0;
    word.eop = mac_idle_noise ? random64() % 2 == 1 : 1'b0;
    word.mty = mac_idle_noise ? 6'(random64()) : '0;
    word.status = mac_idle_noise ? 3'(random64()) : '0;
    return word;
  endfunction

  // drop the rest of a frame that a reset cut
  function automatic void drop_open_frame(int port);
    mac_word_t item;
    while (in_frame[port] && mac_queue[port].size() > 0) begin
      item = mac_queue[port].pop_front();
      mac_reset_drops++;
      if (item.word.eop)
        in_frame[port] = 0;
    end
    in_frame[port] = 0;
  endfunction

  // Judge the pins only after rst_n has been low at two edges in a row. The first low sample can be the
  // power-up value of the MAC's own reset register, which the station and register port registers need not share.
  int reset_cycles = 0;
  bit reset_acted = 0;

  // The window table sweeps its 256 rows after the reset, and a partition sends no credit before
  // the sweep has ended.
  int run_cycles = 0;

  always @(posedge clk) begin
    mac_word_t item;

    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        // The station and the MAC enter reset together, so a credit that the station registered on that
        // edge reaches the MAC in its first reset cycle and is dropped. A later one is an error.
        if (credit[p] && reset_cycles > 0) begin
          if (reset_acted) begin
            mac_errors++;
            $error("MAC port %0d: credit in reset cycle %0d", p, reset_cycles + 1);
          end
        end
        else if (credit[p])
          mac_reset_credits++;
        credits[p] = 0;
        pace[p] = 0;
        drop_open_frame(p);
        out_valid[p] <= 1'b0;
        out_word[p] <= idle_word();
      end
      else begin
        if (credit[p] && run_cycles < SWEEP_CYCLES && reset_acted) begin
          mac_errors++;
          $error("MAC port %0d: credit %0d cycles after the reset, before the window table can be initialised",
                 p, run_cycles + 1);
        end

        // a credit sampled at this edge allows a word from this edge on
        credits[p] += int'(credit[p]);
        if (credits[p] > CREDIT_LIMIT && reset_acted) begin
          mac_errors++;
          $error("MAC port %0d: %0d credits held, more than a partition FIFO holds", p, credits[p]);
        end

        // pace the link, with room for two words while credits are short
        pace[p] += mac_rate_milli[p];
        if (pace[p] > 2000)
          pace[p] = 2000;

        if (credits[p] > 0 && pace[p] >= 1000 && !mac_hold[p] && mac_queue[p].size() > 0) begin
          item = mac_queue[p].pop_front();
          item.word.par = parity_of(item.word.data) ^ item.parity_flip;
          credits[p]--;
          pace[p] -= 1000;
          if (item.word.sop)
            in_frame[p] = 1;
          if (item.word.eop)
            in_frame[p] = 0;
          out_valid[p] <= 1'b1;
          out_word[p] <= item.word;
          mac_presented[p].push_back(item.word);
        end
        else begin
          out_valid[p] <= 1'b0;
          out_word[p] <= idle_word();
        end
      end
    end
    if (!rst_n && reset_cycles > 0)
      reset_acted = 1;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    run_cycles = rst_n ? run_cycles + 1 : 0;
  end

  // configuration registers, acknowledged two cycles after the request pulse
  logic cfg_pending;
  logic [31:0] cfg_result;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_result <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      for (int r = 0; r < MAC_CFG_REGISTERS; r++)
        mac_cfg_value[r] = '0;
    end
    else begin
      if (cfg_req && (cfg_pending || cfg_ack) && reset_acted) begin
        mac_errors++;
        $error("MAC cfg_req high again before the previous access was acknowledged");
      end
      cfg_pending <= cfg_req;
      if (cfg_req) begin
        cfg_result <= mac_cfg_expected(cfg_addr);
        if (cfg_we && cfg_addr < MAC_CFG_REGISTERS)
          mac_cfg_value[cfg_addr] = cfg_wdata;
      end
      cfg_ack <= cfg_pending;
      cfg_rdata <= cfg_pending ? cfg_result : 32'h0;
    end
  end

endmodule
