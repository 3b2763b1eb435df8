// Reassembly

module ifu_reasm
  import ifu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          tst_scan_en,
  input  logic [7:0]    bank_slot_written,
  input  logic [2207:0] bank_slot_rdata,
  output logic [7:0]    bank_slot_read,
  input  logic [1:0]    win_push,
  input  logic [59:0]   win_entry,
  output logic          win_pop,
  output logic [7:0]    slot_free,
  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [511:0]  dec_data,
  output logic [31:0]   dec_parcel_valid,
  output logic [5:0]    dec_block_id,
  output logic          reasm_idle,
  output logic [7:0]    reasm_busy,
  output logic          event_window,
  output logic          event_error,
  output logic [2:0]    error_bank,
  output logic [4:0]    error_slot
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

  logic                     head_valid;
  logic [WIN_BITS-1:0]      head_entry;
  logic [NUM_BANKS-1:0]     head_banks;
  logic                     queue_empty;
  logic [NUM_BANKS-1:0]     slot_written_q;
  logic [5:0]               slot_count [NUM_BANKS];
  logic [NUM_BANKS-1:0]     slot_present;
  logic [NUM_BANKS-1:0]     slot_available;
  logic [NUM_BANKS-1:0]     present_after_read;
  logic [NUM_BANKS-1:0]     present_after_hold;
  logic [5:0]               count_after_read [NUM_BANKS];
  logic [5:0]               count_after_hold [NUM_BANKS];
  logic [SEQ_BITS-1:0]      read_count [NUM_BANKS];
  logic                     issue;
  logic [NUM_BANKS-1:0]     read_now;
  logic [SEQ_BITS-1:0]      tag_even;
  logic [SEQ_BITS-1:0]      tag_odd;
  logic [3:0]               window_count;
  logic                     return_credit;
  logic                     return_credit_next;
  logic                     taken;
  logic [NUM_BANKS-1:0]     reads_pending;
  logic                     window_valid;
  logic [2*CHUNK_BITS-1:0]  window_data;
  logic [31:0]              window_parcel_valid;
  logic [BLOCK_ID_BITS-1:0] window_block_id;

  // Window queue
  ifu_winq u_winq (
    .clk          (clk),
    .rst          (rst),
    .tst_scan_en  (tst_scan_en),
    .push_count   (win_push),
    .push_entries (win_entry),
    .pop          (issue),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_banks   (head_banks),
    .empty        (queue_empty)
  );

  // Register the written pulses
  always_ff @(posedge clk) begin
    if (rst)
      slot_written_q <= '0;
    else
      slot_written_q <= bank_slot_written;
  end

  // Issue the head window
  assign slot_available = slot_present | slot_written_q;
  assign issue          = head_valid & return_credit & (&(slot_available | ~head_banks));
  assign read_now       = head_banks & {NUM_BANKS{issue}};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_slot_read <= '0;
      win_pop        <= 1'b0;
    end else begin
      bank_slot_read <= read_now;
      win_pop        <= issue;
    end
  end

  assign slot_free = bank_slot_read;

  // Count slots per bank
  // Both outcomes of the issue are formed first, so the issue only selects between them.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      count_after_hold[b]   = slot_count[b] + 6'(slot_written_q[b]);
      count_after_read[b]   = count_after_hold[b] - 6'd1;
      present_after_read[b] = (slot_count[b] > 6'd1) | ((slot_count[b] == 6'd1) & slot_written_q[b]);
      present_after_hold[b] = slot_present[b] | slot_written_q[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        slot_count[b]   <= '0;
        slot_present[b] <= 1'b0;
        read_count[b]   <= '0;
      end else begin
        slot_count[b]   <= read_now[b] ? count_after_read[b] : count_after_hold[b];
        slot_present[b] <= read_now[b] ? present_after_read[b] : present_after_hold[b];
        if (read_now[b])
          read_count[b] <= read_count[b] + 5'd1;
      end
    end
  end

  // Take the expected tags of the pair's even and odd bank
  always_comb begin
    tag_even = '0;
    tag_odd  = '0;
    for (int b = 0; b < NUM_BANKS; b += 2) begin
      tag_even = tag_even | (read_count[b] & {SEQ_BITS{head_banks[b]}});
      tag_odd  = tag_odd | (read_count[b+1] & {SEQ_BITS{head_banks[b+1]}});
    end
  end

  // Count windows from issue until decode takes them
  // Eight entries cover the seven cycles from an issue to the issue that reuses its entry.
  assign return_credit_next = (window_count < 4'd7)
                            | ((window_count == 4'd7) & (~issue | taken))
                            | ((window_count == 4'd8) & taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count  <= '0;
      return_credit <= 1'b1;
      event_window  <= 1'b0;
    end else begin
      window_count  <= issue ? window_count + 4'd1 - 4'(taken) : window_count - 4'(taken);
      return_credit <= return_credit_next;
      event_window  <= taken;
    end
  end

  // East-end stages
  ifu_east u_east (
    .clk                 (clk),
    .rst                 (rst),
    .tst_scan_en         (tst_scan_en),
    .issue               (issue),
    .issue_entry         (head_entry),
    .issue_tag_even      (tag_even),
    .issue_tag_odd       (tag_odd),
    .issued              (win_pop),
    .issued_reads        (bank_slot_read),
    .bank_slot_rdata     (bank_slot_rdata),
    .reads_pending       (reads_pending),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_parcel_valid (window_parcel_valid),
    .window_block_id     (window_block_id),
    .event_error         (event_error),
    .error_bank          (error_bank),
    .error_slot          (error_slot)
  );

  // Return buffer
  ifu_retbuf u_retbuf (
    .clk                 (clk),
    .rst                 (rst),
    .tst_scan_en         (tst_scan_en),
    .window_valid        (window_valid),
    .window_data         (window_data),
    .window_parcel_valid (window_parcel_valid),
    .window_block_id     (window_block_id),
    .dec_valid           (dec_valid),
    .dec_ready           (dec_ready),
    .dec_data            (dec_data),
    .dec_parcel_valid    (dec_parcel_valid),
    .dec_block_id        (dec_block_id),
    .taken               (taken)
  );

  // Report activity
  // A slot read keeps its bank busy until the cycle after the slot reaches the bank's output
  // register, so that the register also gets the edge that clears it.
  assign reasm_busy = slot_written_q | bank_slot_read | reads_pending;
  assign reasm_idle = queue_empty & (window_count == 4'd0) & ~(|slot_present) & ~(|slot_written_q);

  // Check slot reads and the bus qualification
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    read_of_written_slot: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      read_now[b] |-> (slot_count[b] != 6'd0) || slot_written_q[b]);

    slot_count_limit: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      slot_count[b] <= 6'(NUM_SLOTS));

    bus_without_read: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      (|bank_slot_rdata[SLOT_BITS*b +: SLOT_BITS]) |-> $past(bank_slot_read[b], 3));
  end

  window_count_limit: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    window_count <= 4'(RETURN_ENTRIES));

endmodule
