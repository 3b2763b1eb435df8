// Memory test sequencer

module ifu_bist_ctl
  import ifu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tst_scan_en,
  input  logic        csr_bist_start,
  input  logic [7:0]  csr_bist_mask,
  input  logic        tst_bist_start,
  input  logic        csr_lost_clear,
  output logic        bist_hold,
  output logic        bist_fill_drop,
  output logic        bist_credit_hold,
  input  logic        split_idle,
  input  logic        fill_idle,
  input  logic        reasm_idle,
  output logic [7:0]  bank_bist_mode,
  output logic [7:0]  bank_bist_start,
  input  logic [7:0]  bank_bist_done,
  input  logic [63:0] bank_bist_fail,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [7:0]  bist_bank_fail,
  output logic [63:0] bist_macro_fail,
  output logic        bist_cache_lost,
  output logic [7:0]  bist_busy_banks,
  output logic        tst_bist_done,
  output logic [7:0]  tst_bist_fail
);

  // Arm the assertions after four cycles of reset in a row, because flops
  // start in any state and a random start can pulse the reset for a cycle
  logic [2:0] reset_cycles = 3'd0;
  logic       assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd4)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4)
      assert_armed <= 1'b1;
  end

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE,
    RUN,
    UNSETTLE
  } state_t;

  // Cycles of select before the start and after the last done
  localparam int         SETTLE_CYCLES = 8;
  localparam logic [2:0] TIMER_START   = 3'(SETTLE_CYCLES - 1);

  state_t      state;
  state_t      state_next;
  logic        sequence_clk;
  logic        sequence_enable;
  logic        tst_start_sync;
  logic        tst_start_prev;
  logic        tst_start_rise;
  logic        start_any;
  logic [7:0]  start_banks;
  logic        start_taken;
  logic        active;
  logic        select;
  logic [7:0]  pending_banks;
  logic        units_idle;
  logic        idle_seen;
  logic        drain_done;
  logic [2:0]  timer;
  logic        settle_done;
  logic [7:0]  done_sampled;
  logic [7:0]  done_fell;
  logic [7:0]  bank_finished;
  logic        run_done;
  logic        unsettle_done;
  logic [7:0]  bank_fail_next;
  logic [63:0] macro_fail_next;

  // Synchronize the test port start
  ifu_sync2 u_start_sync (
    .clk      (clk),
    .async_in (tst_bist_start),
    .sync_out (tst_start_sync)
  );

  // Find its rising edge
  // The previous value follows the input in reset too, so that a level held high through
  // reset is not taken as a start.
  always_ff @(posedge clk) begin
    tst_start_prev <= tst_start_sync;
  end

  assign tst_start_rise = tst_start_sync & ~tst_start_prev;

  // Merge the two sources
  assign start_any   = csr_bist_start | tst_start_rise;
  assign start_banks = (csr_bist_start ? csr_bist_mask : 8'h00) | {NUM_BANKS{tst_start_rise}};
  assign start_taken = (state == IDLE) & start_any;

  // Step the sequence
  // Drain ends after two idle cycles in a row, so that a unit whose idle flag lags its input
  // register by one cycle cannot end it on a block or beat taken with the start.
  assign units_idle = split_idle & fill_idle & reasm_idle;
  assign drain_done = (state == DRAIN) & units_idle & idle_seen;

  assign settle_done = (state == SETTLE) & (timer == 3'd0);

  // A bank has finished once its done has been seen low in the run and then high again,
  // because the done of an earlier test is only cleared after the bank takes the new start.
  assign bank_finished = ~bank_bist_mode | (done_fell & done_sampled);
  assign run_done      = (state == RUN) & (&bank_finished);

  assign unsettle_done = (state == UNSETTLE) & (timer == 3'd0);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (start_any)
          state_next = DRAIN;
      DRAIN:
        if (drain_done)
          state_next = SETTLE;
      SETTLE:
        if (settle_done)
          state_next = RUN;
      RUN:
        if (run_done)
          state_next = UNSETTLE;
      UNSETTLE:
        if (unsettle_done)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Hold input and credits from the start to the end
  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start_taken)
      active <= 1'b1;
    else if (unsettle_done)
      active <= 1'b0;
  end

  assign bist_hold        = active;
  assign bist_credit_hold = active;
  assign bist_busy        = active;

  // Keep the chosen banks
  always_ff @(posedge clk) begin
    if (rst)
      pending_banks <= 8'h00;
    else if (start_taken)
      pending_banks <= start_banks;
  end

  // Drive the select
  always_ff @(posedge clk) begin
    if (rst) begin
      select         <= 1'b0;
      bank_bist_mode <= 8'h00;
    end
    else if (drain_done) begin
      select         <= 1'b1;
      bank_bist_mode <= pending_banks;
    end
    else if (unsettle_done) begin
      select         <= 1'b0;
      bank_bist_mode <= 8'h00;
    end
  end

  assign bist_fill_drop = select;

  // The partition gate holds its clock for three cycles after the select falls, so the
  // select itself is enough to keep the tested partitions clocked.
  assign bist_busy_banks = bank_bist_mode;

  // Start the banks
  always_ff @(posedge clk) begin
    if (rst)
      bank_bist_start <= 8'h00;
    else
      bank_bist_start <= settle_done ? bank_bist_mode : 8'h00;
  end

  // Gate the sequence clock outside a test
  assign sequence_enable = rst | active;

  ifu_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (sequence_clk)
  );

  // Watch the units in drain
  always_ff @(posedge sequence_clk) begin
    if (rst)
      idle_seen <= 1'b0;
    else
      idle_seen <= (state == DRAIN) & units_idle;
  end

  // Time settle and unsettle
  always_ff @(posedge sequence_clk) begin
    if (rst)
      timer <= 3'd0;
    else if (drain_done || run_done)
      timer <= TIMER_START;
    else if (timer != 3'd0)
      timer <= timer - 3'd1;
  end

  // Register the raw done flags
  always_ff @(posedge sequence_clk) begin
    if (rst)
      done_sampled <= 8'h00;
    else
      done_sampled <= bank_bist_done;
  end

  always_ff @(posedge sequence_clk) begin
    if (rst)
      done_fell <= 8'h00;
    else if (settle_done)
      done_fell <= 8'h00;
    else if (state == RUN)
      done_fell <= done_fell | ~done_sampled;
  end

  // Post the results
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_fail_next[b]         = bank_bist_mode[b] & (|bank_bist_fail[8*b +: 8]);
      macro_fail_next[8*b +: 8] = bank_bist_fail[8*b +: 8] & {8{bank_bist_mode[b]}};
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      bist_bank_fail  <= 8'h00;
      bist_macro_fail <= 64'd0;
    end
    else if (unsettle_done) begin
      bist_bank_fail  <= bank_fail_next;
      bist_macro_fail <= macro_fail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bist_done <= 1'b0;
    else if (start_taken)
      bist_done <= 1'b0;
    else if (unsettle_done)
      bist_done <= 1'b1;
  end

  // A test that ends in the cycle of a clear still marks the contents lost.
  always_ff @(posedge clk) begin
    if (rst)
      bist_cache_lost <= 1'b0;
    else if (unsettle_done && (bank_bist_mode != 8'h00))
      bist_cache_lost <= 1'b1;
    else if (csr_lost_clear)
      bist_cache_lost <= 1'b0;
  end

  assign tst_bist_done = bist_done;
  assign tst_bist_fail = bist_bank_fail;

  // Check the select against the units and the start
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    select_rises_idle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      $rose(bank_bist_mode[b]) |-> $past(split_idle && fill_idle && reasm_idle));

    start_after_settle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      bank_bist_start[b] |-> bank_bist_mode[b]
        && $past(bank_bist_mode[b], 1) && $past(bank_bist_mode[b], 2)
        && $past(bank_bist_mode[b], 3) && $past(bank_bist_mode[b], 4)
        && $past(bank_bist_mode[b], 5) && $past(bank_bist_mode[b], 6)
        && $past(bank_bist_mode[b], 7) && $past(bank_bist_mode[b], 8));

    start_one_cycle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      bank_bist_start[b] |=> !bank_bist_start[b]);

    select_falls_after_done: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      $fell(bank_bist_mode[b]) |-> $past(bank_bist_done[b], 8));
  end

  // Check that nothing enters while the select is high
  units_stay_idle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    select |-> split_idle && fill_idle && reasm_idle);

endmodule
