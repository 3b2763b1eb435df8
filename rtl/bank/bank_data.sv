// Bank data array and port arbiter

module bank_data
  import ifu_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(REQ_QUEUE_DEPTH) + 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tst_scan_en,
  input  logic                     request_valid,
  input  logic [ROW_BITS-1:0]      request_row,
  input  logic [BLOCK_ID_BITS-1:0] request_block_id,
  input  logic [SEQ_BITS-1:0]      request_seq,
  input  logic [COUNT_BITS-1:0]    issue_count,
  output logic                     read_issue,
  input  logic                     fill_pending,
  input  logic [ROW_BITS-1:0]      fill_row,
  input  logic [CHUNK_BITS-1:0]    fill_data,
  input  logic [COUNT_BITS-1:0]    fill_stamp,
  output logic                     fill_issue,
  output logic                     slot_write,
  output logic [SLOT_BITS-1:0]     slot_wdata,
  input  logic                     bist_mode,
  input  logic                     bist_ram_enable,
  input  logic                     bist_ram_write,
  input  logic [ROW_BITS-1:0]      bist_addr,
  input  logic                     bist_value,
  output logic [CHUNK_BITS-1:0]    ram_rdata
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

  localparam int HALF_BITS = CHUNK_BITS / 2;
  localparam int WORDS     = CHUNK_BITS / 32;

  logic                     reset;
  logic                     bist_select;
  logic                     unit_clk;
  logic                     clock_enable;
  logic                     ram_enable;
  logic                     ram_write;
  logic [ROW_BITS-1:0]      ram_addr;
  logic [CHUNK_BITS-1:0]    ram_wdata;
  logic                     read_valid;
  logic [BLOCK_ID_BITS-1:0] read_block_id;
  logic [SEQ_BITS-1:0]      read_seq;
  logic [WORDS-1:0]         word_parity;

  // Unit clock gate
  assign clock_enable = rst | reset | read_issue | fill_issue | read_valid | bist_ram_enable
                      | (bist_mode ^ bist_select);

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the reset
  always_ff @(posedge unit_clk)
    reset <= rst;

  // Register the select next to the port multiplexers
  // The slice keeps a copy of its own, so that neither register drives all of the multiplexers.
  always_ff @(posedge unit_clk) begin
    if (reset)
      bist_select <= 1'b0;
    else
      bist_select <= bist_mode;
  end

  // Let the head fill go once every older read has issued
  assign fill_issue = fill_pending && (issue_count == fill_stamp);
  assign read_issue = request_valid && !fill_issue;

  // Select the macro port: memory test, fill write or read
  always_comb begin
    if (bist_select) begin
      ram_enable = bist_ram_enable;
      ram_write  = bist_ram_write;
      ram_addr   = bist_addr;
      ram_wdata  = {CHUNK_BITS{bist_value}};
    end else begin
      ram_enable = read_issue || fill_issue;
      ram_write  = fill_issue;
      ram_addr   = fill_issue ? fill_row : request_row;
      ram_wdata  = fill_data;
    end
  end

  ifu_sram_256x128 u_ram0 (
    .clk    (unit_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata[HALF_BITS-1:0]),
    .rdata  (ram_rdata[HALF_BITS-1:0])
  );

  ifu_sram_256x128 u_ram1 (
    .clk    (unit_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata[CHUNK_BITS-1:HALF_BITS]),
    .rdata  (ram_rdata[CHUNK_BITS-1:HALF_BITS])
  );

  // Carry the tags alongside the macro read
  always_ff @(posedge unit_clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_issue;
  end

  always_ff @(posedge unit_clk) begin
    if (read_issue) begin
      read_block_id <= request_block_id;
      read_seq      <= request_seq;
    end
  end

  // Form parity on the macro output and write the slot
  always_comb begin
    for (int w = 0; w < WORDS; w++)
      word_parity[w] = ^ram_rdata[32*w +: 32];
  end

  assign slot_write = read_valid;
  assign slot_wdata = {^{read_seq, read_block_id}, read_seq, read_block_id, word_parity, ram_rdata};

  // Assertions
  a_ram_enable_access: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    ram_enable |-> (bist_select ? bist_ram_enable
                                : (read_issue && request_valid) || (fill_issue && fill_pending)));

  a_ram_write_access: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    ram_write |-> ram_enable);

endmodule
