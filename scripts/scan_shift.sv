// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;

  // Bits shifted beyond the longest chain, all of them checked at the outputs
  localparam int EXTRA = 256;

  logic              test_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int     length [CHAINS];
  bit     invert [CHAINS];
  logic   pattern [CHAINS][MAX_CYCLES];
  logic   sample [CHAINS][MAX_CYCLES];
  int     cycles;
  int     errors;

`ifdef SCAN_TOP
  // Shift mode: test clock selected, scan enable high, core clock and reset held
  ifu_top dut (
    .clk              (1'b0),
    .clk_axi_en       (1'b0),
    .rst_n            (1'b0),
    .ftq_valid        (1'b0),
    .ftq_ready        (),
    .ftq_start        (48'b0),
    .ftq_len          (8'b0),
    .ftq_hit_way      (6'b0),
    .ftq_block_id     (6'b0),
    .dec_valid        (),
    .dec_ready        (1'b0),
    .dec_data         (),
    .dec_parcel_valid (),
    .dec_block_id     (),
    .fill_valid       (1'b0),
    .fill_data        (256'b0),
    .fill_bank        (3'b0),
    .fill_set         (6'b0),
    .fill_way         (2'b0),
    .fill_credit      (),
    .fill_link_rst    (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (12'b0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'b0),
    .axi_wstrb        (4'b0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (12'b0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        (),
    .tst_clk          (test_clk),
    .tst_mode         (1'b1),
    .tst_scan_en      (1'b1),
    .tst_scan_in      (scan_in),
    .tst_scan_out     (scan_out),
    .tst_bist_start   (1'b0),
    .tst_bist_done    (),
    .tst_bist_fail    ()
  );
`else
  // Shift mode: the test clock on the partition's clock pin, scan enable high
  ifu_bank dut (
    .clk          (test_clk),
    .rst          (1'b1),
    .tst_scan_en  (1'b1),
    .tst_scan_in  (scan_in),
    .tst_scan_out (scan_out),
    .req_valid    (1'b0),
    .req_row      (8'b0),
    .req_block_id (6'b0),
    .req_seq      (5'b0),
    .req_free     (),
    .fill_valid   (1'b0),
    .fill_row     (8'b0),
    .fill_data    (256'b0),
    .fill_free    (),
    .slot_written (),
    .slot_read    (1'b0),
    .slot_rdata   (),
    .bist_mode    (1'b0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    ()
  );
`endif

  // Test clock at 100 MHz
  initial begin
    test_clk = 1'b0;
    forever #5.0 test_clk = ~test_clk;
  end

  // Delay at which a chain's output repeats its input, or -1
  function automatic int measured_delay(int chain, bit inverted);
    for (int delay = 1; delay + EXTRA <= cycles; delay++) begin
      bit same = 1'b1;
      for (int j = delay - 1; j < cycles && same; j++)
        same = sample[chain][j] === (pattern[chain][j - delay + 1] ^ inverted);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int state;

    // Read each chain's length and inversion as the netlist gives them
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL, no length or inversion for chain %0d", chain);
        $error("no chain length");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $error("chains too long");
      $finish;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Draw a pattern for each chain from its own xorshift generator
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 + 32'h9E37_79B9 * chain;
      for (int k = 0; k < cycles; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][k] = state[7];
      end
    end

    // Shift: sample and drive 2 ns after each falling edge, while every
    // lockup latch is open, so that sample k follows rising edge k
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int k = 0; k < cycles; k++) begin
      @(negedge test_clk);
      #2.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][k] = scan_out[chain];
        if (k + 1 < cycles)
          scan_in[chain] = pattern[chain][k + 1];
      end
    end

    // Bit j of the input leaves after the chain's length in edges, inverted
    // once for each inverting stage
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int j = length[chain] - 1; j < cycles; j++) begin
        if (sample[chain][j] !== (pattern[chain][j - length[chain] + 1] ^ invert[chain])) begin
          if (wrong == 0)
            first_wrong = j;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan shift: chain %0d passes, %0d flops, %s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", cycles - length[chain] + 1);
      end else begin
        int delay;
        int delay_inverted;
        errors++;
        delay = measured_delay(chain, invert[chain]);
        delay_inverted = measured_delay(chain, !invert[chain]);
        $display("scan shift: chain %0d FAILS, %0d of %0d bits wrong, first after edge %0d (output %b)",
                 chain, wrong, cycles - length[chain] + 1, first_wrong, sample[chain][first_wrong]);
        $display("scan shift: chain %0d expected %0d flops %s, output repeats the input after %0d edges as expected and %0d inverted (-1: never)",
                 chain, length[chain], invert[chain] ? "inverting" : "not inverting", delay, delay_inverted);
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
