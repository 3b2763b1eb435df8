// Bank request queue

module bank_reqq
  import ifu_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(REQ_QUEUE_DEPTH) + 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tst_scan_en,
  input  logic                     req_valid,
  input  logic [ROW_BITS-1:0]      req_row,
  input  logic [BLOCK_ID_BITS-1:0] req_block_id,
  input  logic [SEQ_BITS-1:0]      req_seq,
  input  logic                     read_issue,
  output logic                     head_valid,
  output logic [ROW_BITS-1:0]      head_row,
  output logic [BLOCK_ID_BITS-1:0] head_block_id,
  output logic [SEQ_BITS-1:0]      head_seq,
  output logic [COUNT_BITS-1:0]    issue_count,
  output logic [COUNT_BITS-1:0]    arrival_count,
  output logic                     req_free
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

  localparam int INDEX_BITS = COUNT_BITS - 1;
  localparam int ENTRY_BITS = ROW_BITS + BLOCK_ID_BITS + SEQ_BITS;

  // Step a count; the bit above the entry index flips at each wrap and keeps stamp compares exact
  function automatic logic [COUNT_BITS-1:0] count_step(input logic [COUNT_BITS-1:0] count);
    if (count[INDEX_BITS-1:0] == INDEX_BITS'(REQ_QUEUE_DEPTH - 1))
      return {~count[INDEX_BITS], INDEX_BITS'(0)};
    return count + 1'b1;
  endfunction

  logic                  reset;
  logic                  unit_clk;
  logic                  clock_enable;
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] write_count_next;
  logic [ENTRY_BITS-1:0] entries [REQ_QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  queue_full;

  // Unit clock gate
  assign clock_enable = rst | reset | req_valid | read_issue | req_free;

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the reset
  always_ff @(posedge unit_clk)
    reset <= rst;

  // Write the request at the edge that samples it
  always_ff @(posedge unit_clk) begin
    if (req_valid)
      entries[write_count[INDEX_BITS-1:0]] <= {req_row, req_block_id, req_seq};
  end

  assign write_count_next = req_valid ? count_step(write_count) : write_count;

  // A fill sampled at the same edge is stamped behind this request
  assign arrival_count = write_count_next;

  // Counts and credit pulse
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_count <= '0;
      issue_count <= '0;
      req_free    <= 1'b0;
    end else begin
      write_count <= write_count_next;
      if (read_issue)
        issue_count <= count_step(issue_count);
      req_free <= read_issue;
    end
  end

  // Queue head
  assign head_valid = write_count != issue_count;
  assign head_entry = entries[issue_count[INDEX_BITS-1:0]];

  assign head_row      = head_entry[ENTRY_BITS-1 -: ROW_BITS];
  assign head_block_id = head_entry[SEQ_BITS +: BLOCK_ID_BITS];
  assign head_seq      = head_entry[SEQ_BITS-1:0];

  assign queue_full = (write_count[INDEX_BITS-1:0] == issue_count[INDEX_BITS-1:0])
                    && (write_count[INDEX_BITS] != issue_count[INDEX_BITS]);

  // Assertions
  a_request_not_full: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    req_valid |-> !queue_full);

  a_issue_from_head: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    read_issue |-> head_valid);

endmodule
