// Scan shift through every chain
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHECK_CYCLES = 256;
`ifdef TOP_LEVEL
  localparam int CHAINS = 39;
  localparam int PARTITION_CHAINS = 32;
`else
  localparam int CHAINS = 8;
  localparam int PARTITION_CHAINS = 0;
`endif

  // Both clocks run together at the shift period. No chain mixes clocks.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  zofingen_txd dut (
    .core_clk   (clk),
    .mgmt_clk   (clk),
    .core_rst_n (1'b1),
    .mgmt_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  txd_port dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Read the flop count of each chain from the chain lists. Every SDFH flop
  // drives the next from QN, so a chain inverts once per flop. At the top,
  // chains 0 to 31 run through the partitions, 8 through each copy.
  int length [CHAINS];

  task automatic read_chains(string plusarg, int copies);
    string path;
    string line;
    string clock;
    int file;
    int index;
    int flops;
    if (!$value$plusargs({plusarg, "=%s"}, path))
      $fatal(1, "scan: no +%s given", plusarg);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot read %s", path);
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %s %d", index, clock, flops) != 3 || index < 0 || index + 8 * (copies - 1) >= CHAINS)
        $fatal(1, "scan: unread line in %s: %s", path, line);
      for (int copy = 0; copy < copies; copy++)
        length[index + 8 * copy] = flops;
    end
    $fclose(file);
  endtask

  // Each chain gets a pseudo-random stream of its own, so that a swapped,
  // shorted or shifted chain shows.
  logic [31:0] state [CHAINS];
  logic history [CHAINS][$];

  function automatic logic next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int longest = 0;

  initial begin
    foreach (length[chain])
      length[chain] = 0;
    read_chains("chains", 1);
    if (PARTITION_CHAINS > 0)
      read_chains("partition_chains", PARTITION_CHAINS / 8);
    foreach (length[chain]) begin
      if (length[chain] == 0)
        $fatal(1, "scan: chain %0d is not in the chain lists", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d cycles to shift", CHAINS, longest, longest + CHECK_CYCLES);

    // Shift: drive on the falling edge, sample what the rising edge left
    for (int cycle = 1; cycle <= longest + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain] && checked[chain] < CHECK_CYCLES) begin
          logic expected;
          expected = history[chain].pop_front() ^ logic'(length[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = next_bit(chain);
        history[chain].push_back(scan_in[chain]);
      end
      if (cycle % 500 == 0)
        $display("scan: %0d cycles shifted", cycle);
    end

    // report
    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
        if (errors[chain] > 0 || checked[chain] != CHECK_CYCLES)
          failed++;
      end
      if (failed > 0)
        $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
      else
        $display("scan: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
