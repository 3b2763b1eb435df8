// Fetch block splitter

module ifu_split
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tst_scan_en,
  input  logic         ftq_valid,
  output logic         ftq_ready,
  input  logic [47:0]  ftq_start,
  input  logic [7:0]   ftq_len,
  input  logic [5:0]   ftq_hit_way,
  input  logic [5:0]   ftq_block_id,
  output logic [7:0]   bank_req_valid,
  output logic [63:0]  bank_req_row,
  output logic [47:0]  bank_req_block_id,
  output logic [39:0]  bank_req_seq,
  input  logic [7:0]   bank_req_free,
  input  logic [7:0]   slot_free,
  input  logic         win_pop,
  output logic [1:0]   win_push,
  output logic [59:0]  win_entry,
  output logic         blk_accept,
  output logic [7:0]   blk_wait_mask,
  input  logic [7:0]   fill_ahead_mask,
  input  logic         bist_hold,
  output logic         split_idle,
  output logic [7:0]   split_busy,
  output logic         event_block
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

  localparam int REQ_CREDIT_BITS  = $clog2(REQ_QUEUE_DEPTH) + 1;
  localparam int SLOT_CREDIT_BITS = $clog2(NUM_SLOTS) + 1;
  localparam int WIN_CREDIT_BITS  = $clog2(WIN_DEPTH) + 1;

  localparam logic [REQ_CREDIT_BITS-1:0]  REQ_CREDITS  = REQ_CREDIT_BITS'(REQ_QUEUE_DEPTH);
  localparam logic [SLOT_CREDIT_BITS-1:0] SLOT_CREDITS = SLOT_CREDIT_BITS'(NUM_SLOTS);
  localparam logic [WIN_CREDIT_BITS-1:0]  WIN_CREDITS  = WIN_CREDIT_BITS'(WIN_DEPTH);

  logic                        unit_clk;
  logic                        unit_enable;
  logic                        accept;
  logic                        dispatch;
  logic                        fill_clear;
  logic                        credit_ready;
  logic                        credit_ready_next;

  // Block as it arrives
  logic [5:0]                  low_sum;
  logic                        low_nonzero;
  logic                        low_over;
  logic [2:0]                  length_chunks;
  logic [4:0]                  covered;
  logic [4:0]                  covered_short;
  logic [2:0]                  over_bank;
  logic [2:0]                  short_last_chunk;
  logic [NUM_BANKS-1:0]        over_onehot;
  logic [NUM_BANKS-1:0]        first_onehot;
  logic [3:0]                  end_parcel;
  logic [2:0]                  arriving_first_bank;
  logic [2:0]                  arriving_last_chunk;
  logic [5:0]                  arriving_set;
  logic [5:0]                  arriving_set_next;
  logic [NUM_BANKS-1:0]        arriving_mask;
  logic [ROW_BITS-1:0]         arriving_row [NUM_BANKS];

  // Input register
  logic                        in_valid;
  logic [NUM_BANKS-1:0]        in_mask;
  logic [ROW_BITS-1:0]         in_row [NUM_BANKS];
  logic [2:0]                  in_first_bank;
  logic [2:0]                  in_last_chunk;
  logic [3:0]                  in_first_parcel;
  logic [3:0]                  in_last_parcel;
  logic [BLOCK_ID_BITS-1:0]    in_block_id;
  logic [1:0]                  in_last_window;
  logic [1:0]                  in_windows;
  logic [NUM_BANKS-1:0]        take;

  // Windows of the waiting block
  logic [3*WIN_BITS-1:0]       window_entries;

  // Dispatch and column registers
  logic [NUM_BANKS-1:0]        dispatch_valid;
  logic [ROW_BITS-1:0]         dispatch_row [NUM_BANKS];
  logic [BLOCK_ID_BITS-1:0]    dispatch_block_id;
  logic [NUM_BANKS-1:0]        column_valid;
  logic [ROW_BITS-1:0]         column_row [NUM_BANKS];
  logic [BLOCK_ID_BITS-1:0]    column_block_id [NUM_BANKS];
  logic [SEQ_BITS-1:0]         column_seq [NUM_BANKS];

  // Credits
  logic [NUM_BANKS-1:0]        req_free_q;
  logic [REQ_CREDIT_BITS-1:0]  req_credit [NUM_BANKS];
  logic [REQ_CREDIT_BITS-1:0]  req_credit_next [NUM_BANKS];
  logic [SLOT_CREDIT_BITS-1:0] slot_credit [NUM_BANKS];
  logic [SLOT_CREDIT_BITS-1:0] slot_credit_next [NUM_BANKS];
  logic [NUM_BANKS-1:0]        bank_credit_next;
  logic [WIN_CREDIT_BITS-1:0]  win_credit;
  logic [WIN_CREDIT_BITS-1:0]  win_credit_next;
  logic [3:1]                  win_room_next;
  logic                        window_room_next;
  logic [4:0]                  chunk_credit;
  logic                        arriving_room;
  logic                        arriving_ready;
  logic                        held_ready;
  logic [NUM_BANKS-1:0]        req_home;
  logic [NUM_BANKS-1:0]        slot_home;
  logic [NUM_BANKS-1:0]        bank_has_credit;
  logic                        window_has_room;

  // Handshake
  // The reset is taken in directly, so that ready is low from the first cycle of the reset.
  assign ftq_ready  = ~rst & ~bist_hold & (~in_valid | dispatch);
  assign accept     = ftq_valid & ftq_ready;
  assign blk_accept = accept;

  // Find the chunks of the arriving block
  // Chunk i is covered when S[4:0] + len exceeds 32i. The length's upper bits and two flags of the
  // 5-bit low sum decide that, so no 8-bit sum lies between the port and the mask.
  assign low_sum       = 6'(ftq_start[4:0]) + 6'(ftq_len[4:0]);
  assign low_nonzero   = (ftq_start[4:0] != 5'd0) | (ftq_len[4:0] != 5'd0);
  assign low_over      = low_sum > 6'd32;
  assign length_chunks = ftq_len[7:5];

  always_comb begin
    for (int i = 0; i < 5; i++)
      covered[i] = (length_chunks > 3'(i))
                 | ((length_chunks == 3'(i)) & low_nonzero)
                 | ((length_chunks == 3'(i - 1)) & low_over);
  end

  // Form the mask without the carry of the low sum, and add the chunk that the carry brings at
  // the end, so that the low adder runs beside the bank decode rather than ahead of it.
  always_comb begin
    for (int i = 0; i < 5; i++)
      covered_short[i] = (length_chunks > 3'(i))
                       | ((length_chunks == 3'(i)) & low_nonzero);
  end

  assign over_bank    = arriving_first_bank + length_chunks + 3'd1;
  assign over_onehot  = (length_chunks == 3'd4) ? '0 : NUM_BANKS'(1) << over_bank;

  // The last chunk is the length's chunk count, less one without low bytes, plus the carry
  assign short_last_chunk    = low_nonzero ? length_chunks : length_chunks - 3'd1;
  assign arriving_last_chunk = low_over ? short_last_chunk + 3'd1 : short_last_chunk;
  assign end_parcel          = 4'((low_sum[4:0] - 5'd1) >> 1);
  assign arriving_first_bank = ftq_start[7:5];
  assign first_onehot        = NUM_BANKS'(1) << arriving_first_bank;
  assign arriving_set        = ftq_start[13:8];
  assign arriving_set_next   = ftq_start[13:8] + 6'd1;

  // Form each bank's mask bit and row
  // Bank b holds chunk i when the first bank is b - i. A bank below the first bank holds a
  // chunk of the next set, and the chunk's line is (S[5] + i) / 2 lines from the first.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [1:0] way;
      logic [5:0] set;
      arriving_mask[b] = 1'b0;
      way              = 2'd0;
      for (int i = 0; i < 5; i++) begin
        logic at_bank;
        logic [1:0] line_way;
        at_bank = first_onehot[(b - i + NUM_BANKS) % NUM_BANKS];
        case (i)
          0:       line_way = ftq_hit_way[1:0];
          1:       line_way = ftq_start[5] ? ftq_hit_way[3:2] : ftq_hit_way[1:0];
          2:       line_way = ftq_hit_way[3:2];
          3:       line_way = ftq_start[5] ? ftq_hit_way[5:4] : ftq_hit_way[3:2];
          default: line_way = ftq_hit_way[5:4];
        endcase
        arriving_mask[b] = arriving_mask[b] | (at_bank & covered_short[i]);
        way              = way | ({2{at_bank}} & line_way);
      end
      arriving_mask[b] = arriving_mask[b] | (low_over & over_onehot[b]);
      set             = (3'(b) < arriving_first_bank) ? arriving_set_next : arriving_set;
      arriving_row[b] = {way, set};
    end
  end

  // Gate the unit clock on its own activity
  assign unit_enable = rst | accept | dispatch | event_block
                     | (|dispatch_valid) | (|column_valid) | (win_push != 2'd0)
                     | (|bank_req_free) | (|req_free_q) | (|slot_free) | win_pop;

  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  // Decide the dispatch
  // Credits and window room for the block in the input register are judged a cycle ahead
  // into credit_ready, so that only the fill overlap is left between flops and ftq_ready.
  assign in_last_window = in_last_chunk[2:1];
  assign in_windows     = in_last_window + 2'd1;
  assign fill_clear     = ~|(fill_ahead_mask & in_mask);
  assign dispatch       = credit_ready & fill_clear;
  assign take           = {NUM_BANKS{dispatch}} & in_mask;

  // Input register
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_mask  <= '0;
    end else if (accept) begin
      in_valid <= 1'b1;
      in_mask  <= arriving_mask;
    end else if (dispatch) begin
      in_valid <= 1'b0;
      in_mask  <= '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (accept) begin
      in_row          <= arriving_row;
      in_first_bank   <= arriving_first_bank;
      in_last_chunk   <= arriving_last_chunk;
      in_first_parcel <= ftq_start[4:1];
      in_last_parcel  <= end_parcel;
      in_block_id     <= ftq_block_id;
    end
  end

  assign blk_wait_mask = in_mask;

  // Describe the windows of the waiting block
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [2:0] first_bank;
      logic       second;
      logic [4:0] first_parcel;
      logic [4:0] last_parcel;
      first_bank   = in_first_bank + 3'(2 * k);
      second       = 3'(2 * k + 1) <= in_last_chunk;
      first_parcel = (k == 0) ? {1'b0, in_first_parcel} : 5'd0;
      last_parcel  = (in_last_window == 2'(k)) ? {in_last_chunk[0], in_last_parcel} : 5'd31;
      window_entries[WIN_BITS*k +: WIN_BITS] = {in_block_id, last_parcel, first_parcel, second, first_bank};
    end
  end

  // Push the windows with the requests
  always_ff @(posedge unit_clk) begin
    if (rst)
      win_push <= 2'd0;
    else
      win_push <= dispatch ? in_windows : 2'd0;
  end

  always_ff @(posedge unit_clk) begin
    if (dispatch)
      win_entry <= window_entries;
  end

  // Dispatch register
  always_ff @(posedge unit_clk) begin
    if (rst)
      dispatch_valid <= '0;
    else
      dispatch_valid <= take;
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (take[b])
        dispatch_row[b] <= in_row[b];
    end
    if (dispatch)
      dispatch_block_id <= in_block_id;
  end

  // Column registers
  always_ff @(posedge unit_clk) begin
    if (rst)
      column_valid <= '0;
    else
      column_valid <= dispatch_valid;
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (dispatch_valid[b]) begin
        column_row[b]      <= dispatch_row[b];
        column_block_id[b] <= dispatch_block_id;
      end
    end
  end

  // Count the requests sent to each bank
  // The tag resets to all ones so that the first request of a bank carries tag 0.
  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst)
        column_seq[b] <= '1;
      else if (dispatch_valid[b])
        column_seq[b] <= column_seq[b] + SEQ_BITS'(1);
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req_row[ROW_BITS*b +: ROW_BITS]                = column_row[b];
      bank_req_block_id[BLOCK_ID_BITS*b +: BLOCK_ID_BITS] = column_block_id[b];
      bank_req_seq[SEQ_BITS*b +: SEQ_BITS]                = column_seq[b];
    end
  end

  assign bank_req_valid = column_valid;

  // Register the raw request returns
  always_ff @(posedge unit_clk) begin
    if (rst)
      req_free_q <= '0;
    else
      req_free_q <= bank_req_free;
  end

  // Count request and slot credits
  // The returns are added first, so that the late dispatch only picks between two counts.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [REQ_CREDIT_BITS-1:0]  req_kept;
      logic [SLOT_CREDIT_BITS-1:0] slot_kept;
      req_kept            = req_credit[b] + REQ_CREDIT_BITS'(req_free_q[b]);
      slot_kept           = slot_credit[b] + SLOT_CREDIT_BITS'(slot_free[b]);
      req_credit_next[b]  = take[b] ? req_kept - REQ_CREDIT_BITS'(1) : req_kept;
      slot_credit_next[b] = take[b] ? slot_kept - SLOT_CREDIT_BITS'(1) : slot_kept;
      bank_credit_next[b] = take[b] ? (req_kept > REQ_CREDIT_BITS'(1)) & (slot_kept > SLOT_CREDIT_BITS'(1))
                                    : (req_kept != '0) & (slot_kept != '0);
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        req_credit[b]  <= REQ_CREDITS;
        slot_credit[b] <= SLOT_CREDITS;
      end else begin
        req_credit[b]  <= req_credit_next[b];
        slot_credit[b] <= slot_credit_next[b];
      end
    end
  end

  // Count window credits
  assign win_credit_next = win_credit + WIN_CREDIT_BITS'(win_pop)
                         - (dispatch ? WIN_CREDIT_BITS'(in_windows) : '0);

  always_ff @(posedge unit_clk) begin
    if (rst)
      win_credit <= WIN_CREDITS;
    else
      win_credit <= win_credit_next;
  end

  // Judge the credits of the next cycle's block
  assign win_room_next = {win_credit_next >= WIN_CREDIT_BITS'(3),
                          win_credit_next >= WIN_CREDIT_BITS'(2),
                          win_credit_next >= WIN_CREDIT_BITS'(1)};

  always_comb begin
    case (in_last_window)
      2'd0:    window_room_next = win_room_next[1];
      2'd1:    window_room_next = win_room_next[2];
      default: window_room_next = win_room_next[3];
    endcase
  end

  // Take the credit of the bank of each arriving chunk, so the late chunk count only gates it
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      chunk_credit[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++)
        chunk_credit[i] = chunk_credit[i] | (first_onehot[b] & bank_credit_next[(b + i) % NUM_BANKS]);
    end
  end

  assign arriving_room  = covered[4] ? win_room_next[3] : covered[2] ? win_room_next[2] : win_room_next[1];
  assign arriving_ready = arriving_room & (&(chunk_credit | ~covered));
  assign held_ready     = in_valid & ~dispatch & window_room_next & (&(bank_credit_next | ~in_mask));

  assign credit_ready_next = accept ? arriving_ready : held_ready;

  always_ff @(posedge unit_clk) begin
    if (rst)
      credit_ready <= 1'b0;
    else
      credit_ready <= credit_ready_next;
  end

  // Count accepted blocks
  always_ff @(posedge unit_clk) begin
    if (rst)
      event_block <= 1'b0;
    else
      event_block <= accept;
  end

  // Report activity
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      req_home[b]  = req_credit[b] == REQ_CREDITS;
      slot_home[b] = slot_credit[b] == SLOT_CREDITS;
    end
  end

  assign split_busy = dispatch_valid | column_valid | ~req_home;
  assign split_idle = ~in_valid & ~|dispatch_valid & ~|column_valid & (&req_home) & (&slot_home)
                    & (win_credit == WIN_CREDITS);

  // Check the order rule and the credits
  // The checks wait for a known reset and a reset state, so that a four-state simulation does not
  // fire them at power-up.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++)
      bank_has_credit[b] = (req_credit[b] != '0) & (slot_credit[b] != '0);
  end

  always_comb begin
    case (in_last_window)
      2'd0:    window_has_room = win_credit >= WIN_CREDIT_BITS'(1);
      2'd1:    window_has_room = win_credit >= WIN_CREDIT_BITS'(2);
      default: window_has_room = win_credit >= WIN_CREDIT_BITS'(3);
    endcase
  end

  no_dispatch_behind_fill: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    dispatch |-> (fill_ahead_mask & in_mask) == '0);

  credit_ready_matches: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    credit_ready == (in_valid && window_has_room && (&(bank_has_credit | ~in_mask))));

  window_credit_range: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    win_credit <= WIN_CREDITS && (!dispatch || win_credit >= WIN_CREDIT_BITS'(in_windows))
    && (!win_pop || win_credit != WIN_CREDITS));

  mask_matches_valid: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    in_valid == (in_mask != '0));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    request_credit_range: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      req_credit[b] <= REQ_CREDITS && (!take[b] || req_credit[b] != '0)
      && (!req_free_q[b] || req_credit[b] != REQ_CREDITS));

    slot_credit_range: assert property (
    @(posedge clk) disable iff (rst || assert_armed !== 1'b1)
      slot_credit[b] <= SLOT_CREDITS && (!take[b] || slot_credit[b] != '0)
      && (!slot_free[b] || slot_credit[b] != SLOT_CREDITS));
  end

endmodule
