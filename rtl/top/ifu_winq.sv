// Window queue

module ifu_winq
  import ifu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tst_scan_en,
  input  logic [1:0]            push_count,
  input  logic [3*WIN_BITS-1:0] push_entries,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIN_BITS-1:0]   head_entry,
  output logic [NUM_BANKS-1:0]  head_banks,
  output logic                  empty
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

  logic                    queue_clk;
  logic                    push_any;
  logic [WIN_BITS-1:0]     entries [WIN_DEPTH];
  logic [WIN_DEPTH-1:0]    write_enable;
  logic [WIN_BITS-1:0]     write_data [WIN_DEPTH];
  logic [WIN_DEPTH-1:0]    write_select;
  logic [WIN_DEPTH-1:0]    next_select;
  logic [5:0]              count;
  logic [5:0]              count_after_push;
  logic                    count_many;
  logic [WIN_BITS-1:0]     arriving;
  logic [WIN_BITS-1:0]     stored_next;
  logic [WIN_BITS-1:0]     pop_entry;
  logic [NUM_BANKS-1:0]    pop_banks;
  logic                    pop_valid;
  logic [WIN_BITS-1:0]     keep_entry;
  logic [NUM_BANKS-1:0]    keep_banks;
  logic                    keep_valid;

  // Decode the banks of a window
  function automatic logic [NUM_BANKS-1:0] window_banks(input logic [3:0] pair);
    logic [2:0] second_bank;
    second_bank = pair[2:0] + 3'd1;
    window_banks = (NUM_BANKS'(1) << pair[2:0]) | ({NUM_BANKS{pair[3]}} & (NUM_BANKS'(1) << second_bank));
  endfunction

  assign push_any = push_count != 2'd0;

  // Gate the queue on pushes and pops
  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | push_any | pop),
    .test_enable (tst_scan_en),
    .gated_clk   (queue_clk)
  );

  // Place up to three pushes
  always_comb begin
    for (int i = 0; i < WIN_DEPTH; i++) begin
      logic at_first;
      logic at_second;
      logic at_third;
      at_first  = write_select[i];
      at_second = write_select[(i + WIN_DEPTH - 1) % WIN_DEPTH];
      at_third  = write_select[(i + WIN_DEPTH - 2) % WIN_DEPTH];
      write_enable[i] = (at_first & push_any) | (at_second & push_count[1]) | (at_third & (&push_count));
      write_data[i]   = ({WIN_BITS{at_first}} & push_entries[WIN_BITS-1:0])
                      | ({WIN_BITS{at_second}} & push_entries[2*WIN_BITS-1:WIN_BITS])
                      | ({WIN_BITS{at_third}} & push_entries[3*WIN_BITS-1:2*WIN_BITS]);
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < WIN_DEPTH; i++) begin
      if (write_enable[i])
        entries[i] <= write_data[i];
    end
  end

  // Prepare the next head with and without a pop
  always_comb begin
    stored_next = '0;
    for (int i = 0; i < WIN_DEPTH; i++)
      stored_next = stored_next | (entries[i] & {WIN_BITS{next_select[i]}});
  end

  assign arriving = push_entries[WIN_BITS-1:0];
  assign count_many = count > 6'd1;
  assign count_after_push = count + 6'(push_count);

  assign pop_entry = count_many ? stored_next : arriving;
  assign pop_banks = count_many ? window_banks(stored_next[3:0]) : window_banks(arriving[3:0]);
  assign pop_valid = count_many | push_any;

  assign keep_entry = head_valid ? head_entry : arriving;
  assign keep_banks = head_valid ? head_banks : window_banks(arriving[3:0]);
  assign keep_valid = head_valid | push_any;

  // Register the head so that the pointer loop starts from flops
  always_ff @(posedge queue_clk) begin
    head_entry <= pop ? pop_entry : keep_entry;
    head_banks <= pop ? pop_banks : keep_banks;
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      write_select <= WIN_DEPTH'(1);
      next_select  <= WIN_DEPTH'(2);
      count        <= '0;
    end else begin
      head_valid <= pop ? pop_valid : keep_valid;
      case (push_count)
        2'd1:    write_select <= {write_select[WIN_DEPTH-2:0], write_select[WIN_DEPTH-1]};
        2'd2:    write_select <= {write_select[WIN_DEPTH-3:0], write_select[WIN_DEPTH-1:WIN_DEPTH-2]};
        2'd3:    write_select <= {write_select[WIN_DEPTH-4:0], write_select[WIN_DEPTH-1:WIN_DEPTH-3]};
        default: write_select <= write_select;
      endcase
      if (pop)
        next_select <= {next_select[WIN_DEPTH-2:0], next_select[WIN_DEPTH-1]};
      count <= pop ? count_after_push - 6'd1 : count_after_push;
    end
  end

  assign empty = ~head_valid;

  // Check the splitter's window credits
  push_into_full: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    push_any |-> (7'(count) + 7'(push_count) <= 7'(WIN_DEPTH)));

  pop_with_head: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    pop |-> head_valid);

  head_matches_count: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    head_valid == (count != 0));

  one_hot_pointers: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    $onehot(write_select) && $onehot(next_select));

endmodule
