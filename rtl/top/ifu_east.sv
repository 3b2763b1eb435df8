// East-end stages

module ifu_east
  import ifu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           tst_scan_en,
  input  logic                           issue,
  input  logic [WIN_BITS-1:0]            issue_entry,
  input  logic [SEQ_BITS-1:0]            issue_tag_even,
  input  logic [SEQ_BITS-1:0]            issue_tag_odd,
  input  logic                           issued,
  input  logic [NUM_BANKS-1:0]           issued_reads,
  input  logic [NUM_BANKS*SLOT_BITS-1:0] bank_slot_rdata,
  output logic [NUM_BANKS-1:0]           reads_pending,
  output logic                           window_valid,
  output logic [2*CHUNK_BITS-1:0]        window_data,
  output logic [31:0]                    window_parcel_valid,
  output logic [BLOCK_ID_BITS-1:0]       window_block_id,
  output logic                           event_error,
  output logic [2:0]                     error_bank,
  output logic [SEQ_BITS-1:0]            error_slot
);

  // Window entry, then the expected tags of the even and the odd bank
  localparam int META_BITS = WIN_BITS + 2 * SEQ_BITS;

  logic                     east_clk;
  logic                     bus_clk;
  logic [META_BITS-1:0]     meta [4];
  logic [META_BITS-1:0]     east_meta;
  logic [4:1]               valid;
  logic [NUM_BANKS-1:0]     reads [1:3];
  logic [SLOT_BITS-1:0]     even_bus;
  logic [SLOT_BITS-1:0]     odd_bus;
  logic [SLOT_BITS-1:0]     even_slot;
  logic [SLOT_BITS-1:0]     odd_slot;
  logic [2:0]               first_bank;
  logic                     second_present;
  logic [4:0]               first_parcel;
  logic [4:0]               last_parcel;
  logic [BLOCK_ID_BITS-1:0] block_id;
  logic [SEQ_BITS-1:0]      tag_even;
  logic [SEQ_BITS-1:0]      tag_odd;
  logic                     first_odd;
  logic                     even_fault;
  logic                     odd_fault;
  logic                     first_fault;
  logic                     failing_odd;
  logic                     window_fault;

  function automatic logic slot_fault(
    input logic [SLOT_BITS-1:0]     slot,
    input logic [BLOCK_ID_BITS-1:0] expected_id,
    input logic [SEQ_BITS-1:0]      expected_tag
  );
    logic fault;
    fault = ^slot[SLOT_TAG_PARITY:SLOT_ID_LSB];
    for (int w = 0; w < 8; w++)
      fault = fault | ((^slot[32*w +: 32]) ^ slot[SLOT_PARITY_LSB + w]);
    fault = fault | (slot[SLOT_SEQ_LSB-1:SLOT_ID_LSB] != expected_id);
    fault = fault | (slot[SLOT_TAG_PARITY-1:SLOT_SEQ_LSB] != expected_tag);
    return fault;
  endfunction

  // Gate the delay line and the bus register
  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | issue | issued | (|valid) | event_error),
    .test_enable (tst_scan_en),
    .gated_clk   (east_clk)
  );

  ifu_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (tst_scan_en),
    .gated_clk   (bus_clk)
  );

  // Carry each window along with its slot reads
  always_ff @(posedge east_clk) begin
    if (rst) begin
      valid    <= '0;
      reads[1] <= '0;
      reads[2] <= '0;
      reads[3] <= '0;
    end else begin
      valid    <= {valid[3:1], issued};
      reads[1] <= issued_reads;
      reads[2] <= reads[1];
      reads[3] <= reads[2];
    end
  end

  always_ff @(posedge east_clk) begin
    if (issue)
      meta[0] <= {issue_tag_odd, issue_tag_even, issue_entry};
    if (issued)
      meta[1] <= meta[0];
    if (valid[1])
      meta[2] <= meta[1];
    if (valid[2])
      meta[3] <= meta[2];
  end

  assign reads_pending = reads[1] | reads[2] | reads[3];

  // Qualify each bank with its own read and merge the buses column by column
  // Each column's merge is a module that synthesis keeps, so that the buses
  // stay chains running east along the spine. Flattened, the ORs became
  // trees whose partial buses crossed the cut between columns 2 and 3 twice.
  logic [SLOT_BITS-1:0] even_chain [4];
  logic [SLOT_BITS-1:0] odd_chain [4];

  assign even_chain[0] = bank_slot_rdata[0 +: SLOT_BITS] & {SLOT_BITS{reads[3][0]}};
  assign odd_chain[0]  = bank_slot_rdata[SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{reads[3][1]}};

  for (genvar column = 1; column < 4; column++) begin : g_column
    ifu_slot_merge u_even_merge (
      .bus_in  (even_chain[column-1]),
      .slot    (bank_slot_rdata[SLOT_BITS*2*column +: SLOT_BITS]),
      .read    (reads[3][2*column]),
      .bus_out (even_chain[column])
    );

    ifu_slot_merge u_odd_merge (
      .bus_in  (odd_chain[column-1]),
      .slot    (bank_slot_rdata[SLOT_BITS*(2*column+1) +: SLOT_BITS]),
      .read    (reads[3][2*column+1]),
      .bus_out (odd_chain[column])
    );
  end

  assign even_bus = even_chain[3];
  assign odd_bus  = odd_chain[3];

  // Register the buses at the east end
  always_ff @(posedge bus_clk) begin
    even_slot <= even_bus;
    odd_slot  <= odd_bus;
    east_meta <= meta[3];
  end

  assign first_bank     = east_meta[2:0];
  assign second_present = east_meta[3];
  assign first_parcel   = east_meta[8:4];
  assign last_parcel    = east_meta[13:9];
  assign block_id       = east_meta[19:14];
  assign tag_even       = east_meta[WIN_BITS +: SEQ_BITS];
  assign tag_odd        = east_meta[WIN_BITS+SEQ_BITS +: SEQ_BITS];
  assign first_odd      = first_bank[0];

  // Check every present chunk
  assign even_fault   = (~first_odd | second_present) & slot_fault(even_slot, block_id, tag_even);
  assign odd_fault    = (first_odd | second_present) & slot_fault(odd_slot, block_id, tag_odd);
  assign first_fault  = first_odd ? odd_fault : even_fault;
  assign failing_odd  = first_fault ? first_odd : ~first_odd;
  assign window_fault = even_fault | odd_fault;

  // Put chunk 2k in the lower half
  // An absent second chunk was never read, so its half of the bus is already zero.
  assign window_data = first_odd ? {even_slot[CHUNK_BITS-1:0], odd_slot[CHUNK_BITS-1:0]}
                                 : {odd_slot[CHUNK_BITS-1:0], even_slot[CHUNK_BITS-1:0]};

  // Mark the parcels from first to last
  always_comb begin
    for (int p = 0; p < 32; p++)
      window_parcel_valid[p] = (5'(p) >= first_parcel) & (5'(p) <= last_parcel);
  end

  assign window_valid    = valid[4];
  assign window_block_id = block_id;

  // Report the first failing chunk of a window
  always_ff @(posedge east_clk) begin
    if (rst) begin
      event_error <= 1'b0;
      error_bank  <= '0;
      error_slot  <= '0;
    end else begin
      event_error <= valid[4] & window_fault;
      if (valid[4] & window_fault) begin
        error_bank <= first_fault ? first_bank : first_bank + 3'd1;
        error_slot <= failing_odd ? tag_odd : tag_even;
      end
    end
  end

endmodule
