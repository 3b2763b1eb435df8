// Bank fill queue

module bank_fill
  import ifu_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(REQ_QUEUE_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tst_scan_en,
  input  logic                  fill_valid,
  input  logic [ROW_BITS-1:0]   fill_row,
  input  logic [CHUNK_BITS-1:0] fill_data,
  input  logic [COUNT_BITS-1:0] arrival_count,
  input  logic                  fill_issue,
  output logic                  head_valid,
  output logic [ROW_BITS-1:0]   head_row,
  output logic [CHUNK_BITS-1:0] head_data,
  output logic [COUNT_BITS-1:0] head_stamp,
  output logic                  fill_free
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

  logic                       reset;
  logic                       unit_clk;
  logic                       clock_enable;
  logic [BANK_FILL_SLOTS-1:0] entry_valid;
  logic                       write_pointer;
  logic                       read_pointer;
  logic [ROW_BITS-1:0]        entry_row   [BANK_FILL_SLOTS];
  logic [CHUNK_BITS-1:0]      entry_data  [BANK_FILL_SLOTS];
  logic [COUNT_BITS-1:0]      entry_stamp [BANK_FILL_SLOTS];

  // Unit clock gate
  assign clock_enable = rst | reset | fill_valid | fill_issue | fill_free;

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the reset
  always_ff @(posedge unit_clk)
    reset <= rst;

  // Write the beat and its stamp at the edge that samples it
  always_ff @(posedge unit_clk) begin
    if (fill_valid) begin
      entry_row[write_pointer]   <= fill_row;
      entry_data[write_pointer]  <= fill_data;
      entry_stamp[write_pointer] <= arrival_count;
    end
  end

  // Pointers, valid bits and credit pulse
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill_free     <= 1'b0;
    end else begin
      for (int i = 0; i < BANK_FILL_SLOTS; i++) begin
        if (fill_valid && write_pointer == 1'(i))
          entry_valid[i] <= 1'b1;
        else if (fill_issue && read_pointer == 1'(i))
          entry_valid[i] <= 1'b0;
      end
      if (fill_valid)
        write_pointer <= ~write_pointer;
      if (fill_issue)
        read_pointer <= ~read_pointer;
      fill_free <= fill_issue;
    end
  end

  // Queue head
  assign head_valid = entry_valid[read_pointer];
  assign head_row   = entry_row[read_pointer];
  assign head_data  = entry_data[read_pointer];
  assign head_stamp = entry_stamp[read_pointer];

  // Assertions
  a_fill_not_full: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    fill_valid |-> !(&entry_valid));

  a_issue_from_head: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    fill_issue |-> head_valid);

endmodule
