// Receive station
module rx_station (
  input  logic         clk,
  input  logic         rst_n,

  // receive word and credit at the MAC
  input  logic [511:0] mac_data,
  input  logic [7:0]   mac_par,
  input  logic         mac_valid,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_mty,
  input  logic [2:0]   mac_status,
  output logic         mac_credit,

  // receive word and credit at the partition
  output logic [511:0] port_data,
  output logic [7:0]   port_par,
  output logic         port_valid,
  output logic         port_sop,
  output logic         port_eop,
  output logic [5:0]   port_mty,
  output logic [2:0]   port_status,
  input  logic         port_credit
);

  // register valid and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      mac_credit <= 1'b0;
    end else begin
      port_valid <= mac_valid;
      mac_credit <= port_credit;
    end
  end

  // register the word
  always_ff @(posedge clk) begin
    port_data <= mac_data;
    port_par <= mac_par;
    port_sop <= mac_sop;
    port_eop <= mac_eop;
    port_mty <= mac_mty;
    port_status <= mac_status;
  end

endmodule
