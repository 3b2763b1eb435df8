// Fill receive

module ifu_fill
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tst_scan_en,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_bank,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  output logic         fill_credit,
  output logic         fill_link_rst,
  output logic [7:0]   bank_fill_valid,
  output logic [7:0]   bank_fill_row,
  output logic [255:0] bank_fill_data,
  input  logic [7:0]   bank_fill_free,
  input  logic         blk_accept,
  input  logic [7:0]   blk_wait_mask,
  output logic [7:0]   fill_ahead_mask,
  input  logic         bist_fill_drop,
  input  logic         bist_credit_hold,
  output logic         fill_idle,
  output logic [7:0]   fill_busy,
  output logic         event_fill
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

  localparam int ENTRIES          = FILL_ENTRIES;
  localparam int BANK_CREDIT_BITS = $clog2(BANK_FILL_SLOTS) + 1;
  localparam int OWED_BITS        = $clog2(FILL_ENTRIES) + 1;

  localparam logic [1:0]                  LINK_RESET_CYCLES = 2'd3;
  localparam logic [BANK_CREDIT_BITS-1:0] BANK_CREDITS      = BANK_CREDIT_BITS'(BANK_FILL_SLOTS);
  localparam logic [OWED_BITS-1:0]        LINK_CREDITS      = OWED_BITS'(FILL_ENTRIES);

  logic                        unit_clk;
  logic                        unit_enable;

  // Link reset and credits
  logic [1:0]                  link_count;
  logic                        link_reset;
  logic                        link_open;
  logic [OWED_BITS-1:0]        owed;
  logic [OWED_BITS-1:0]        owed_next;
  logic                        pay;
  logic                        credit_pulse;

  // Port register
  logic                        accept;
  logic                        port_valid;
  logic                        port_drop;
  logic                        port_kill;
  logic [2:0]                  port_bank;
  logic [ROW_BITS-1:0]         port_row;
  logic [CHUNK_BITS-1:0]       port_data;
  logic                        store;
  logic                        port_eligible;
  logic                        port_select;
  logic                        dropped;
  logic [NUM_BANKS-1:0]        port_bank_onehot;

  // Buffer
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_ahead;
  logic [NUM_BANKS-1:0]        entry_bank [ENTRIES];
  logic [ROW_BITS-1:0]         entry_row [ENTRIES];
  logic [CHUNK_BITS-1:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0]          entry_older [ENTRIES];
  logic [ENTRIES-1:0]          free_slot;
  logic [ENTRIES-1:0]          write;
  logic [ENTRIES-1:0]          valid_next;
  logic [ENTRIES-1:0]          ahead_next;
  logic [NUM_BANKS-1:0]        ahead_mask_next;
  logic [NUM_BANKS-1:0]        banks_kept;
  logic [NUM_BANKS-1:0]        banks_flagged;

  // Forward
  logic [ENTRIES-1:0]          eligible;
  logic [ENTRIES-1:0]          select;
  logic                        forward;
  logic [NUM_BANKS-1:0]        forward_bank;
  logic [ROW_BITS-1:0]         forward_row;
  logic [CHUNK_BITS-1:0]       forward_data;

  // Bank fill credits
  logic [NUM_BANKS-1:0]        fill_free_q;
  logic [BANK_CREDIT_BITS-1:0] bank_credit [NUM_BANKS];
  logic [BANK_CREDIT_BITS-1:0] bank_credit_kept [NUM_BANKS];
  logic [BANK_CREDIT_BITS-1:0] bank_credit_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]        bank_ready_next;
  logic [NUM_BANKS-1:0]        bank_ready;
  logic [NUM_BANKS-1:0]        bank_home;
  logic [ENTRIES-1:0]          bank_entries [NUM_BANKS];

  // Hold the link in reset
  // The reset itself is ORed in, so that the port is high from the first cycle of the reset.
  assign fill_link_rst = rst | link_reset;
  assign link_open     = ~rst & (link_count == 2'd0);

  // Gate the unit clock on its own activity
  assign unit_enable = rst | link_reset | fill_valid | port_valid | forward | event_fill
                     | (blk_accept & (|entry_valid))
                     | (|bank_fill_free) | (|fill_free_q) | pay | credit_pulse;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      link_count <= LINK_RESET_CYCLES;
      link_reset <= 1'b1;
    end else begin
      if (link_count != 2'd0)
        link_count <= link_count - 2'd1;
      link_reset <= link_count != 2'd0;
    end
  end

  // Port register
  assign accept = fill_valid & ~fill_link_rst;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_drop  <= 1'b0;
    end else begin
      port_valid <= accept;
      port_drop  <= bist_fill_drop;
    end
  end

  // Load the beat on the port's valid alone, so that the enable of the 267 flops is the port
  // itself. A beat that the link reset or the memory test drops is never used, because
  // port_valid or port_drop marks it.
  always_ff @(posedge unit_clk) begin
    if (fill_valid) begin
      port_bank <= fill_bank;
      port_row  <= {fill_way, fill_set};
      port_data <= fill_data;
    end
  end

  // Drop a beat when the drop is high as it arrives or while it waits here
  // A memory test can start at the edge that takes a beat, and the unit must then be idle.
  assign port_kill        = port_drop | bist_fill_drop;
  assign dropped          = port_valid & port_kill;
  assign port_bank_onehot = NUM_BANKS'(1) << port_bank;

  // Write the lowest free entry
  always_comb begin
    logic found;
    found     = 1'b0;
    free_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!entry_valid[i] && !found) begin
        free_slot[i] = 1'b1;
        found        = 1'b1;
      end
    end
  end

  assign store = port_valid & ~port_kill & ~port_select;
  assign write = {ENTRIES{store}} & free_slot;

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write[i]) begin
        entry_bank[i] <= port_bank_onehot;
        entry_row[i]  <= port_row;
        entry_data[i] <= port_data;
      end
    end
  end

  // Pick the oldest entry whose bank can take it
  // A beat that came after the waiting block must not reach any of its banks before it.
  // The beat in the port register goes straight out when the buffer is empty. Otherwise a beat
  // taken one edge before a block would hold that block back for a cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic has_credit;
      logic held;
      has_credit  = |(entry_bank[i] & bank_ready);
      held        = ~entry_ahead[i] & (|(entry_bank[i] & blk_wait_mask));
      eligible[i] = entry_valid[i] & has_credit & ~held;
    end
    for (int i = 0; i < ENTRIES; i++)
      select[i] = eligible[i] & ~|(eligible & entry_older[i]);
  end

  assign port_eligible = port_valid & ~port_kill & (|(port_bank_onehot & bank_ready))
                       & ~(|(port_bank_onehot & blk_wait_mask));
  assign port_select   = port_eligible & ~(|entry_valid);
  assign forward       = (|eligible) | port_select;

  always_comb begin
    forward_bank = {NUM_BANKS{port_select}} & port_bank_onehot;
    forward_row  = {ROW_BITS{port_select}} & port_row;
    forward_data = {CHUNK_BITS{port_select}} & port_data;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_bank = forward_bank | ({NUM_BANKS{select[i]}} & entry_bank[i]);
      forward_row  = forward_row  | ({ROW_BITS{select[i]}} & entry_row[i]);
      forward_data = forward_data | ({CHUNK_BITS{select[i]}} & entry_data[i]);
    end
  end

  // Track valid and ahead of each entry
  // An entry gets the ahead flag when a block is taken while the entry is in the unit,
  // and a beat moving in from the port register arrived before any block taken now.
  assign valid_next = write | (entry_valid & ~select);
  assign ahead_next = (write & {ENTRIES{blk_accept}})
                    | (~write & (entry_ahead | ({ENTRIES{blk_accept}} & entry_valid)));

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_ahead <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_ahead <= ahead_next;
    end
  end

  // Track the age of each entry
  // A new entry counts every valid entry as older, including one leaving now, whose bit is
  // cleared when its slot is written again.
  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst)
        entry_older[i] <= '0;
      else if (write[i])
        entry_older[i] <= entry_valid;
      else
        entry_older[i] <= entry_older[i] & ~write;
    end
  end

  // Register the banks of the flagged entries
  // Both outcomes are formed before the late block handshake picks one.
  always_comb begin
    banks_kept    = '0;
    banks_flagged = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic kept;
      kept          = entry_valid[i] & ~select[i];
      banks_kept    = banks_kept | ({NUM_BANKS{kept}} & entry_bank[i]);
      banks_flagged = banks_flagged | ({NUM_BANKS{kept & entry_ahead[i]}} & entry_bank[i]);
    end
  end

  assign ahead_mask_next = blk_accept ? banks_kept | ({NUM_BANKS{store}} & port_bank_onehot)
                                      : banks_flagged;

  always_ff @(posedge unit_clk) begin
    if (rst)
      fill_ahead_mask <= '0;
    else
      fill_ahead_mask <= ahead_mask_next;
  end

  // Forward register
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bank_fill_valid <= '0;
      event_fill      <= 1'b0;
    end else begin
      bank_fill_valid <= forward_bank;
      event_fill      <= forward;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (forward) begin
      bank_fill_row  <= forward_row;
      bank_fill_data <= forward_data;
    end
  end

  // Count the bank fill credits
  always_ff @(posedge unit_clk) begin
    if (rst)
      fill_free_q <= '0;
    else
      fill_free_q <= bank_fill_free;
  end

  // Add the returns first, so that the late forward only picks between two counts
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_credit_kept[b] = bank_credit[b] + BANK_CREDIT_BITS'(fill_free_q[b]);
      if (forward_bank[b]) begin
        bank_credit_next[b] = bank_credit_kept[b] - BANK_CREDIT_BITS'(1);
        bank_ready_next[b]  = bank_credit_kept[b] > BANK_CREDIT_BITS'(1);
      end else begin
        bank_credit_next[b] = bank_credit_kept[b];
        bank_ready_next[b]  = bank_credit_kept[b] != '0;
      end
      bank_home[b]        = bank_credit[b] == BANK_CREDITS;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        bank_credit[b] <= BANK_CREDITS;
        bank_ready[b]  <= 1'b1;
      end else begin
        bank_credit[b] <= bank_credit_next[b];
        bank_ready[b]  <= bank_ready_next[b];
      end
    end
  end

  // Return link credits one a cycle
  // The count starts at the buffer size, so the initial credits leave once the link reset ends.
  assign pay       = link_open & ~bist_credit_hold & (owed != '0);
  assign owed_next = owed + OWED_BITS'(forward) + OWED_BITS'(dropped) - OWED_BITS'(pay);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      owed         <= LINK_CREDITS;
      credit_pulse <= 1'b0;
    end else begin
      owed         <= owed_next;
      credit_pulse <= pay;
    end
  end

  // Mask the pulse in the first cycle of a reset, before the register has cleared
  assign fill_credit = credit_pulse & ~rst;

  // Report activity
  assign fill_busy = bank_fill_valid | ~bank_home;
  assign fill_idle = ~(port_valid & ~port_kill) & ~|entry_valid & ~|bank_fill_valid & (&bank_home);

  // Check the order rule, the buffer and the credits
  // The checks wait for a known reset and a reset state, so that a four-state simulation does not
  // fire them at power-up.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      for (int i = 0; i < ENTRIES; i++)
        bank_entries[b][i] = entry_bank[i][b];
  end

  no_forward_behind_block: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    forward |-> ((forward_bank & blk_wait_mask) == '0) || ((select & entry_ahead) != '0));

  one_selected: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    $onehot0({port_select, select}) && (forward == ({port_select, select} != '0))
    && $onehot0(forward_bank));

  no_overflow: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    store |-> free_slot != '0);

  no_forward_in_drop: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    forward |-> !bist_fill_drop);

  owed_range: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    owed <= LINK_CREDITS && (!pay || owed != '0));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar j = 0; j < ENTRIES; j++) begin : g_older
      if (i != j) begin : g_pair
        bank_order: assert property (
          @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
          select[i] && entry_valid[j] && entry_older[i][j] |-> entry_bank[j] != entry_bank[i]);

        ahead_by_age: assert property (
          @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
          entry_valid[i] && entry_valid[j] && entry_older[i][j] && entry_ahead[i] |-> entry_ahead[j]);

        age_order: assert property (
          @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
          entry_valid[i] && entry_valid[j] |-> entry_older[i][j] != entry_older[j][i]);
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    ahead_mask_matches: assert property (
      @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      fill_ahead_mask[b] == |(entry_valid & entry_ahead & bank_entries[b]));

    bank_credit_range: assert property (
      @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      bank_credit[b] <= BANK_CREDITS && (!forward_bank[b] || bank_credit[b] != '0)
      && (!fill_free_q[b] || bank_credit[b] != BANK_CREDITS));
  end

endmodule
