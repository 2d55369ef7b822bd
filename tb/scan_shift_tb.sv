// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int TOGGLE_BITS = 64;
  localparam int WALK_START = TOGGLE_BITS + 4;
  localparam int PATTERN_BITS = WALK_START + CHAINS + 4;

  logic test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int mismatches [CHAINS];
  int last_one [CHAINS];

  fec_analyzer dut (
    .clk_lane        (1'b0),
    .rst_n           (1'b1),
    .phy_rx_data     ('0),
    .phy_rx_valid    ('0),
    .phy_ctl_slip    (),
    .phy_ctl_precode (),
    .cap_clk         (),
    .cap_tdata       (),
    .cap_tuser       (),
    .cap_tvalid      (),
    .cap_tlast       (),
    .cap_tready      (1'b0),
    .trg_clk         (),
    .trg_rec_valid   (),
    .trg_rec_data    (),
    .pclk            (1'b0),
    .presetn         (1'b1),
    .paddr           ('0),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          ('0),
    .prdata          (),
    .pready          (),
    .pslverr         (),
    .irq             (),
    .test_clk        (test_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #5 test_clk = ~test_clk;

  // Toggle 0011 first, then walk a single one through each chain in its own cycle
  function automatic bit pattern(int chain, int cycle);
    if (cycle < TOGGLE_BITS) begin
      return cycle % 4 >= 2;
    end
    return cycle == WALK_START + chain;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int length;
    int inverts;
    int longest;
    int cycles;
    int failed;
    bit expected;
    string polarity;
    string verdict;

    // Read the chain lengths and polarities
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains=<file>");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot read %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, inverts) != 3 || index != chain) begin
        $display("scan_shift: FAIL, %s has no line for chain %0d", path, chain);
        $fatal(1);
      end
      chain_length[chain] = length;
      chain_inverts[chain] = inverts != 0;
      mismatches[chain] = 0;
      last_one[chain] = -1;
    end
    $fclose(file);
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Shift, comparing each output with the bit sent one chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = pattern(chain, cycle - chain_length[chain]) ^ chain_inverts[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if ((scan_out[chain] ^ chain_inverts[chain]) == 1'b1) begin
            last_one[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 200 == 199) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = "noninverting";
      if (chain_inverts[chain]) begin
        polarity = "inverting";
      end
      verdict = "ok";
      if (mismatches[chain] != 0) begin
        verdict = "FAIL";
        failed++;
      end
      $display("scan_shift: chain %0d, length %0d, %s, walking one out after %0d shifts, %0d mismatches, %s",
               chain, chain_length[chain], polarity,
               last_one[chain] < 0 ? -1 : last_one[chain] - WALK_START - chain, mismatches[chain],
               verdict);
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
