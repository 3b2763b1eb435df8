// Clocks and reset

module ifu_clk_rst
  import ifu_pkg::*;
(
  input  logic       clk,
  input  logic       tst_clk,
  input  logic       tst_mode,
  input  logic       tst_scan_en,
  input  logic       clk_axi_en,
  input  logic       rst_n,
  input  logic [7:0] split_busy,
  input  logic [7:0] fill_busy,
  input  logic [7:0] reasm_busy,
  input  logic [7:0] bist_busy_banks,
  output logic       core_clk,
  output logic       axi_clk,
  output logic [7:0] bank_clk,
  output logic       rst,
  output logic [7:0] bank_rst
);

  localparam logic [1:0] RESET_TAIL_START = 2'd3;
  localparam logic [1:0] HOLD_START       = 2'd3;

  logic       axi_enable;
  logic       rst_n_sync;
  logic       rst_n_held;
  logic [7:0] bank_rst_n;
  logic [1:0] reset_tail;
  logic [7:0] bank_busy;
  logic [1:0] hold_count [NUM_BANKS];
  logic [7:0] bank_enable;

  // Select the test clock
  ifu_clock_mux u_clock_mux (
    .func_clk    (clk),
    .test_clk    (tst_clk),
    .test_select (tst_mode),
    .clk_out     (core_clk)
  );

  // Register the AXI phase
  // This flop has no reset so that axi_clk keeps running while the AXI side is in reset.
  // Because clk_axi_en alternates, its inverse one cycle late equals its value in the current cycle.
  always_ff @(posedge core_clk) begin
    axi_enable <= ~clk_axi_en;
  end

  ifu_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (axi_clk)
  );

  // Synchronize the reset
  ifu_sync2 u_reset_sync (
    .clk      (core_clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  // Register the reset and a copy for each partition
  // These flops hold the active-low level, so a two-state simulation that starts every flop
  // at 0 starts in reset.
  always_ff @(posedge core_clk) begin
    rst_n_held <= rst_n_sync;
  end

  assign rst = ~rst_n_held;

  always_ff @(posedge core_clk) begin
    bank_rst_n <= {NUM_BANKS{rst_n_held}};
  end

  assign bank_rst = ~bank_rst_n;

  // Count the tail after the partition reset
  // The count falls from the last cycle of bank_rst, so the gates stay open for two cycles after it.
  always_ff @(posedge core_clk) begin
    if (rst)
      reset_tail <= RESET_TAIL_START;
    else if (reset_tail != 2'd0)
      reset_tail <= reset_tail - 2'd1;
  end

  // Collect the work in flight for each partition
  assign bank_busy = split_busy | fill_busy | reasm_busy | bist_busy_banks;

  // Hold each gate open after the last busy cycle
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst)
        hold_count[b] <= 2'd0;
      else if (bank_busy[b])
        hold_count[b] <= HOLD_START;
      else if (hold_count[b] != 2'd0)
        hold_count[b] <= hold_count[b] - 2'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      bank_enable[b] = rst | bank_rst[b] | (reset_tail != 2'd0) | bank_busy[b] | (hold_count[b] != 2'd0);
  end

  // Gate each partition clock
  ifu_clock_gate u_bank_gate0 (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[0])
  );

  ifu_clock_gate u_bank_gate1 (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[1])
  );

  ifu_clock_gate u_bank_gate2 (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[2])
  );

  ifu_clock_gate u_bank_gate3 (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[3])
  );

  ifu_clock_gate u_bank_gate4 (
    .clk         (core_clk),
    .enable      (bank_enable[4]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[4])
  );

  ifu_clock_gate u_bank_gate5 (
    .clk         (core_clk),
    .enable      (bank_enable[5]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[5])
  );

  ifu_clock_gate u_bank_gate6 (
    .clk         (core_clk),
    .enable      (bank_enable[6]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[6])
  );

  ifu_clock_gate u_bank_gate7 (
    .clk         (core_clk),
    .enable      (bank_enable[7]),
    .test_enable (tst_scan_en),
    .gated_clk   (bank_clk[7])
  );

endmodule
