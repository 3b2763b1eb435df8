// Bank partition

module ifu_bank
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tst_scan_en,
  input  logic [3:0]   tst_scan_in,
  output logic [3:0]   tst_scan_out,
  input  logic         req_valid,
  input  logic [7:0]   req_row,
  input  logic [5:0]   req_block_id,
  input  logic [4:0]   req_seq,
  output logic         req_free,
  input  logic         fill_valid,
  input  logic [7:0]   fill_row,
  input  logic [255:0] fill_data,
  output logic         fill_free,
  output logic         slot_written,
  input  logic         slot_read,
  output logic [275:0] slot_rdata,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail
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

  localparam int COUNT_BITS = $clog2(REQ_QUEUE_DEPTH) + 1;

  // Request queue and arbiter
  logic                     request_valid;
  logic [ROW_BITS-1:0]      request_row;
  logic [BLOCK_ID_BITS-1:0] request_block_id;
  logic [SEQ_BITS-1:0]      request_seq;
  logic [COUNT_BITS-1:0]    issue_count;
  logic [COUNT_BITS-1:0]    arrival_count;
  logic                     read_issue;

  // Fill queue head
  logic                     fill_pending;
  logic [ROW_BITS-1:0]      fill_head_row;
  logic [CHUNK_BITS-1:0]    fill_head_data;
  logic [COUNT_BITS-1:0]    fill_head_stamp;
  logic                     fill_issue;

  // Slot write
  logic                     slot_write;
  logic [SLOT_BITS-1:0]     slot_wdata;

  // Memory test
  logic                     bist_ram_enable;
  logic                     bist_ram_write;
  logic                     bist_rf_read;
  logic                     bist_rf_write;
  logic [ROW_BITS-1:0]      bist_addr;
  logic                     bist_value;
  logic [CHUNK_BITS-1:0]    ram_rdata;
  logic [SLOT_BITS-1:0]     rf_rdata;

  // Leave the chains to the scan flow
  assign tst_scan_out = '0;

  bank_reqq #(
    .COUNT_BITS (COUNT_BITS)
  ) u_reqq (
    .clk           (clk),
    .rst           (rst),
    .tst_scan_en   (tst_scan_en),
    .req_valid     (req_valid),
    .req_row       (req_row),
    .req_block_id  (req_block_id),
    .req_seq       (req_seq),
    .read_issue    (read_issue),
    .head_valid    (request_valid),
    .head_row      (request_row),
    .head_block_id (request_block_id),
    .head_seq      (request_seq),
    .issue_count   (issue_count),
    .arrival_count (arrival_count),
    .req_free      (req_free)
  );

  bank_fill #(
    .COUNT_BITS (COUNT_BITS)
  ) u_fill (
    .clk           (clk),
    .rst           (rst),
    .tst_scan_en   (tst_scan_en),
    .fill_valid    (fill_valid),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .arrival_count (arrival_count),
    .fill_issue    (fill_issue),
    .head_valid    (fill_pending),
    .head_row      (fill_head_row),
    .head_data     (fill_head_data),
    .head_stamp    (fill_head_stamp),
    .fill_free     (fill_free)
  );

  bank_data #(
    .COUNT_BITS (COUNT_BITS)
  ) u_data (
    .clk              (clk),
    .rst              (rst),
    .tst_scan_en      (tst_scan_en),
    .request_valid    (request_valid),
    .request_row      (request_row),
    .request_block_id (request_block_id),
    .request_seq      (request_seq),
    .issue_count      (issue_count),
    .read_issue       (read_issue),
    .fill_pending     (fill_pending),
    .fill_row         (fill_head_row),
    .fill_data        (fill_head_data),
    .fill_stamp       (fill_head_stamp),
    .fill_issue       (fill_issue),
    .slot_write       (slot_write),
    .slot_wdata       (slot_wdata),
    .bist_mode        (bist_mode),
    .bist_ram_enable  (bist_ram_enable),
    .bist_ram_write   (bist_ram_write),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .ram_rdata        (ram_rdata)
  );

  bank_slice u_slice (
    .clk           (clk),
    .rst           (rst),
    .tst_scan_en   (tst_scan_en),
    .slot_write    (slot_write),
    .slot_wdata    (slot_wdata),
    .slot_written  (slot_written),
    .slot_read     (slot_read),
    .slot_rdata    (slot_rdata),
    .bist_mode     (bist_mode),
    .bist_rf_read  (bist_rf_read),
    .bist_rf_write (bist_rf_write),
    .bist_addr     (bist_addr[4:0]),
    .bist_value    (bist_value),
    .rf_rdata      (rf_rdata)
  );

  bank_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .tst_scan_en     (tst_scan_en),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_ram_enable (bist_ram_enable),
    .bist_ram_write  (bist_ram_write),
    .bist_rf_read    (bist_rf_read),
    .bist_rf_write   (bist_rf_write),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .ram_rdata       (ram_rdata),
    .rf_rdata        (rf_rdata)
  );

  // Assertions
  // The slice checks its own slots when the select rises.
  a_bist_rise_empty: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    $rose(bist_mode) |-> !request_valid && !fill_pending && !slot_write);

  a_bist_no_traffic: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    bist_mode && $past(bist_mode) |-> !req_valid && !fill_valid && !slot_read);

  a_bist_start_in_mode: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    bist_start |-> bist_mode && $past(bist_mode));

endmodule
