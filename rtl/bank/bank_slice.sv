// Bank reassembly slice

module bank_slice
  import ifu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tst_scan_en,
  input  logic                 slot_write,
  input  logic [SLOT_BITS-1:0] slot_wdata,
  output logic                 slot_written,
  input  logic                 slot_read,
  output logic [SLOT_BITS-1:0] slot_rdata,
  input  logic                 bist_mode,
  input  logic                 bist_rf_read,
  input  logic                 bist_rf_write,
  input  logic [4:0]           bist_addr,
  input  logic                 bist_value,
  output logic [SLOT_BITS-1:0] rf_rdata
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

  logic                 reset;
  logic                 bist_select;
  logic                 unit_clk;
  logic                 clock_enable;
  logic [4:0]           write_pointer;
  logic [4:0]           read_pointer;
  logic                 read_request;
  logic                 read_pending;
  logic                 rdata_loaded;
  logic                 rf_read;
  logic                 rf_write;
  logic [4:0]           rf_raddr;
  logic [4:0]           rf_waddr;
  logic [SLOT_BITS-1:0] rf_wdata;

  // Unit clock gate
  // The gate stays open one cycle after a loaded slot so that the output register loads zero.
  assign clock_enable = rst | reset | slot_write | slot_written | slot_read | read_request
                      | read_pending | rdata_loaded | bist_rf_read | bist_rf_write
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
  always_ff @(posedge unit_clk) begin
    if (reset)
      bist_select <= 1'b0;
    else
      bist_select <= bist_mode;
  end

  // Pointers and pulses
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      slot_written  <= 1'b0;
      read_request  <= 1'b0;
      read_pending  <= 1'b0;
      rdata_loaded  <= 1'b1;
    end else begin
      if (slot_write)
        write_pointer <= write_pointer + 1'b1;
      if (read_request)
        read_pointer <= read_pointer + 1'b1;
      slot_written <= slot_write;
      read_request <= slot_read;
      read_pending <= read_request;
      rdata_loaded <= read_pending;
    end
  end

  // Select the macro ports: memory test or slot traffic
  always_comb begin
    if (bist_select) begin
      rf_read  = bist_rf_read;
      rf_raddr = bist_addr;
      rf_write = bist_rf_write;
      rf_waddr = bist_addr;
      rf_wdata = {SLOT_BITS{bist_value}};
    end else begin
      rf_read  = read_request;
      rf_raddr = read_pointer;
      rf_write = slot_write;
      rf_waddr = write_pointer;
      rf_wdata = slot_wdata;
    end
  end

  ifu_rf_32x46 u_rf0 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[45:0]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[45:0])
  );

  ifu_rf_32x46 u_rf1 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[91:46]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[91:46])
  );

  ifu_rf_32x46 u_rf2 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[137:92]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[137:92])
  );

  ifu_rf_32x46 u_rf3 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[183:138]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[183:138])
  );

  ifu_rf_32x46 u_rf4 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[229:184]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[229:184])
  );

  ifu_rf_32x46 u_rf5 (
    .clk          (unit_clk),
    .read_enable  (rf_read),
    .read_addr    (rf_raddr),
    .read_data    (rf_rdata[275:230]),
    .write_enable (rf_write),
    .write_addr   (rf_waddr),
    .write_data   (rf_wdata[275:230])
  );

  // Load the slot after a read, and zero in the cycle after
  // The loaded flag resets to 1 so that the register is cleared during reset without a reset term.
  always_ff @(posedge unit_clk) begin
    if (read_pending || rdata_loaded)
      slot_rdata <= rf_rdata & {SLOT_BITS{read_pending}};
  end

  // Assertions
  // Count slots written and not yet read, for the checks alone.
  logic [5:0] written_slots;

  always_ff @(posedge clk) begin
    if (reset)
      written_slots <= '0;
    else
      written_slots <= written_slots + 6'(slot_write) - 6'(read_request);
  end

  a_rf_read_access: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    rf_read |-> (bist_select ? bist_rf_read : read_request));

  a_rf_write_access: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    rf_write |-> (bist_select ? bist_rf_write : slot_write));

  a_read_written_slot: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    slot_read |-> written_slots + 6'(slot_write) > 6'(read_request));

  a_rdata_after_read: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    slot_rdata != '0 |-> $past(slot_read, 3));

  a_bist_rise_empty: assert property (@(posedge clk) disable iff (rst || reset || assert_armed !== 1'b1)
    $rose(bist_select) |-> written_slots == '0 && !slot_write && !read_request && !read_pending
                           && !rdata_loaded);

endmodule
