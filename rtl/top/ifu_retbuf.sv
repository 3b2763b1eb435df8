// Return buffer

module ifu_retbuf
  import ifu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     tst_scan_en,
  input  logic                     window_valid,
  input  logic [2*CHUNK_BITS-1:0]  window_data,
  input  logic [31:0]              window_parcel_valid,
  input  logic [BLOCK_ID_BITS-1:0] window_block_id,
  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [2*CHUNK_BITS-1:0]  dec_data,
  output logic [31:0]              dec_parcel_valid,
  output logic [BLOCK_ID_BITS-1:0] dec_block_id,
  output logic                     taken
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

  localparam int ENTRY_BITS = 2 * CHUNK_BITS + 32 + BLOCK_ID_BITS;

  // The output register is the eighth entry
  localparam int STORE_ENTRIES = RETURN_ENTRIES - 1;

  logic                  buffer_clk;
  logic [ENTRY_BITS-1:0] window;
  logic [ENTRY_BITS-1:0] store [STORE_ENTRIES];
  logic [ENTRY_BITS-1:0] output_entry;
  logic [ENTRY_BITS-1:0] store_head;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            store_count;
  logic                  store_empty;
  logic                  output_valid;
  logic                  output_next;
  logic                  output_load;
  logic                  store_write;
  logic                  store_read;
  logic [2:0]            count_after_write;

  function automatic logic [2:0] next_entry(input logic [2:0] pointer);
    next_entry = (pointer == 3'(STORE_ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign window      = {window_block_id, window_parcel_valid, window_data};
  assign store_empty = store_count == 3'd0;

  // Move the output on when it is empty or taken, from the store first
  assign output_next = ~store_empty | window_valid;
  assign output_load = (~output_valid | dec_ready) & output_next;

  // Mask the output with the reset itself, so that decode takes nothing from the first cycle of
  // the reset, before the register has cleared
  assign dec_valid = output_valid & ~rst;
  assign taken     = dec_valid & dec_ready;

  // Store every window that finds the output register full
  // The store write ignores dec_ready, which arrives late, and a window that goes straight
  // through to the output is dropped from the store in the same cycle.
  assign store_write       = window_valid & output_valid;
  assign store_read        = taken & output_next;
  assign count_after_write = store_count + 3'(store_write);

  // Gate the buffer on arrivals and takes
  ifu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | window_valid | taken),
    .test_enable (tst_scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      if (store_write && write_pointer == 3'(i))
        store[i] <= window;
    end
  end

  // Select the oldest stored window
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_ENTRIES; i++) begin
      if (read_pointer == 3'(i))
        store_head = store[i];
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (output_load)
      output_entry <= store_empty ? window : store_head;
  end

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      output_valid  <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      store_count   <= '0;
    end else begin
      if (~output_valid | dec_ready)
        output_valid <= output_next;
      if (store_write)
        write_pointer <= next_entry(write_pointer);
      if (store_read)
        read_pointer <= next_entry(read_pointer);
      store_count <= store_read ? count_after_write - 3'd1 : count_after_write;
    end
  end

  assign dec_data         = output_entry[2*CHUNK_BITS-1:0];
  assign dec_parcel_valid = output_entry[2*CHUNK_BITS +: 32];
  assign dec_block_id     = output_entry[2*CHUNK_BITS+32 +: BLOCK_ID_BITS];

  // Check capacity and the output handshake
  store_overflow: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    store_write |-> (store_count < 3'(STORE_ENTRIES)) || store_read);

  output_held: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1)
    dec_valid && !dec_ready |=> dec_valid && $stable(output_entry));

endmodule
