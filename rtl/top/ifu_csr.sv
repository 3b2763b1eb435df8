// Control and status registers

module ifu_csr
  import ifu_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst,
  input  logic        tst_scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        event_window,
  input  logic        event_block,
  input  logic        event_fill,
  input  logic        event_error,
  input  logic [2:0]  error_bank,
  input  logic [4:0]  error_slot,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_bank_fail,
  input  logic [63:0] bist_macro_fail,
  input  logic        bist_cache_lost,
  output logic        csr_bist_start,
  output logic [7:0]  csr_bist_mask,
  output logic        csr_lost_clear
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

  // Register map, as word addresses
  localparam logic [9:0] ID_WORD        = 10'h000;
  localparam logic [9:0] BIST_CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD    = 10'h002;
  localparam logic [9:0] BANKFAIL_WORD  = 10'h003;
  localparam logic [9:0] FAIL_LO_WORD   = 10'h004;
  localparam logic [9:0] FAIL_HI_WORD   = 10'h005;
  localparam logic [9:0] ERR_INFO_WORD  = 10'h006;
  localparam logic [9:0] WINDOWS_WORD   = 10'h008;
  localparam logic [9:0] BLOCKS_WORD    = 10'h009;
  localparam logic [9:0] FILLS_WORD     = 10'h00A;
  localparam logic [9:0] ERRORS_WORD    = 10'h00B;

  localparam logic [23:0] ID_BASE      = 24'h4D57_01;
  localparam logic [7:0]  MASK_RESET   = 8'hFF;

  // Metal revision, ID[7:0]
  // Each bit has a tie-high and a tie-low cell side by side, kept through
  // synthesis and layout, so that a later revision moves only wires. The
  // base layout connects every bit to its tie-low cell (revision 0).
  logic [7:0] metal_rev;
  logic [7:0] metal_rev_high;
  logic [7:0] metal_rev_low;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_rev
    (* dont_touch *) TIEHIx1_ASAP7_75t_R u_rev_hi (.H(metal_rev_high[bit_index]));
    (* dont_touch *) TIELOx1_ASAP7_75t_R u_rev_lo (.L(metal_rev_low[bit_index]));
  end

  // Read the tie-high outputs nowhere, as in the base revision
  logic unused_rev_high;
  assign unused_rev_high = ^metal_rev_high;
  assign metal_rev = metal_rev_low;

  function automatic logic word_mapped(input logic [9:0] word);
    word_mapped = (word <= ERR_INFO_WORD) || ((word >= WINDOWS_WORD) && (word <= ERRORS_WORD));
  endfunction

  logic        write_ready;
  logic        write_ready_reg;
  logic        write_response_reg;
  logic        read_ready_reg;
  logic        read_response_reg;
  logic        write_error;
  logic        read_error;
  logic        write_fire;
  logic [9:0]  write_word;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic [7:0]  bist_mask;
  logic        start_request;
  logic        lost_clear_request;
  logic        error_clear_request;
  logic        start_seen;
  logic        lost_clear_seen;
  logic        error_clear_seen;
  logic        error_clear;
  logic        count_enable;
  logic        count_clk;
  logic [31:0] window_count;
  logic [31:0] block_count;
  logic [31:0] fill_count;
  logic [31:0] error_count;
  logic [31:0] window_count_next;
  logic [31:0] block_count_next;
  logic [31:0] fill_count_next;
  logic [31:0] error_count_next;
  logic        error_valid;
  logic [2:0]  error_first_bank;
  logic [4:0]  error_first_slot;
  logic        unused_axi_bits;

  // AXI side on axi_clk
  // The readys and valids are masked with the reset itself, because their registers clear only
  // at an AXI edge, up to two core cycles into the reset, and no transfer may be taken or
  // answered once the reset has begun.

  // Accept address and data together
  always_ff @(posedge axi_clk) begin
    if (rst)
      write_ready_reg <= 1'b0;
    else
      write_ready_reg <= ~write_ready_reg & axi_awvalid & axi_wvalid & ~write_response_reg;
  end

  assign write_ready = write_ready_reg & ~rst;
  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign write_fire  = write_ready & axi_awvalid & axi_wvalid;
  assign write_word  = axi_awaddr[11:2];

  // Answer the write
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_response_reg <= 1'b0;
      write_error        <= 1'b0;
    end
    else if (write_fire) begin
      write_response_reg <= 1'b1;
      write_error        <= ~word_mapped(write_word);
    end
    else if (axi_bready) begin
      write_response_reg <= 1'b0;
    end
  end

  assign axi_bvalid = write_response_reg & ~rst;

  // Answer OKAY or SLVERR
  assign axi_bresp = {write_error, 1'b0};

  // Write the bank mask
  always_ff @(posedge axi_clk) begin
    if (rst)
      bist_mask <= MASK_RESET;
    else if (write_fire && (write_word == BIST_CTRL_WORD) && axi_wstrb[0])
      bist_mask <= axi_wdata[7:0];
  end

  assign csr_bist_mask = bist_mask;

  // Raise the start and W1C requests for one AXI cycle
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      start_request       <= 1'b0;
      lost_clear_request  <= 1'b0;
      error_clear_request <= 1'b0;
    end
    else begin
      start_request       <= write_fire & (write_word == BIST_CTRL_WORD) & axi_wstrb[3] & axi_wdata[31];
      lost_clear_request  <= write_fire & (write_word == STATUS_WORD) & axi_wstrb[0] & axi_wdata[2];
      error_clear_request <= write_fire & (write_word == STATUS_WORD) & axi_wstrb[0] & axi_wdata[3];
    end
  end

  // Take a read while no response waits
  assign axi_arready = read_ready_reg & ~rst;
  assign axi_rvalid  = read_response_reg & ~rst;
  assign read_fire   = axi_arready & axi_arvalid;
  assign read_word   = axi_araddr[11:2];

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      read_ready_reg    <= 1'b0;
      read_response_reg <= 1'b0;
      read_error        <= 1'b0;
    end
    else begin
      read_ready_reg <= ~(read_fire | (read_response_reg & ~axi_rready));
      if (read_fire) begin
        read_response_reg <= 1'b1;
        read_error        <= ~word_mapped(read_word);
      end
      else if (axi_rready) begin
        read_response_reg <= 1'b0;
      end
    end
  end

  // Ignore the byte offsets and the data bits that no register holds
  assign unused_axi_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[30:8], axi_wstrb[2:1]};

  // Select the read data
  // Counters, ERR_INFO and the test results are core-clock flops. They are read here over
  // ordinary single-cycle paths, because every AXI edge is also a core edge. The counters are
  // read at their next value, so that an event pulse in the cycle before the accepting edge
  // is counted in spite of the register at its source.
  always_comb begin
    read_value = 32'd0;
    case (read_word)
      ID_WORD:        read_value = {ID_BASE, metal_rev};
      BIST_CTRL_WORD: read_value = {24'd0, bist_mask};
      STATUS_WORD:    read_value = {28'd0, error_valid, bist_cache_lost, bist_done, bist_busy};
      BANKFAIL_WORD:  read_value = {24'd0, bist_bank_fail};
      FAIL_LO_WORD:   read_value = bist_macro_fail[31:0];
      FAIL_HI_WORD:   read_value = bist_macro_fail[63:32];
      ERR_INFO_WORD:  read_value = {error_valid, 20'd0, error_first_bank, 3'd0, error_first_slot};
      WINDOWS_WORD:   read_value = window_count_next;
      BLOCKS_WORD:    read_value = block_count_next;
      FILLS_WORD:     read_value = fill_count_next;
      ERRORS_WORD:    read_value = error_count_next;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire)
      axi_rdata <= read_value;
  end

  assign axi_rresp = {read_error, 1'b0};

  // Core side on clk

  // Turn each request into one core-cycle pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen       <= 1'b0;
      lost_clear_seen  <= 1'b0;
      error_clear_seen <= 1'b0;
    end
    else begin
      start_seen       <= start_request;
      lost_clear_seen  <= lost_clear_request;
      error_clear_seen <= error_clear_request;
    end
  end

  assign csr_bist_start = start_request & ~start_seen;
  assign csr_lost_clear = lost_clear_request & ~lost_clear_seen;
  assign error_clear    = error_clear_request & ~error_clear_seen;

  // Gate the counter clock
  assign count_enable = rst | event_window | event_block | event_fill | event_error | error_clear;

  ifu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (count_clk)
  );

  // Count the events
  assign window_count_next = window_count + {31'd0, event_window};
  assign block_count_next  = block_count + {31'd0, event_block};
  assign fill_count_next   = fill_count + {31'd0, event_fill};
  assign error_count_next  = error_count + {31'd0, event_error};

  always_ff @(posedge count_clk) begin
    if (rst) begin
      window_count <= 32'd0;
      block_count  <= 32'd0;
      fill_count   <= 32'd0;
      error_count  <= 32'd0;
    end
    else begin
      window_count <= window_count_next;
      block_count  <= block_count_next;
      fill_count   <= fill_count_next;
      error_count  <= error_count_next;
    end
  end

  // Keep the first error
  // An error in the cycle of the clear is kept as the new first error, because it comes after
  // every error that the clear was written for.
  always_ff @(posedge count_clk) begin
    if (rst) begin
      error_valid      <= 1'b0;
      error_first_bank <= 3'd0;
      error_first_slot <= 5'd0;
    end
    else if (event_error && (!error_valid || error_clear)) begin
      error_valid      <= 1'b1;
      error_first_bank <= error_bank;
      error_first_slot <= error_slot;
    end
    else if (error_clear) begin
      error_valid      <= 1'b0;
      error_first_bank <= 3'd0;
      error_first_slot <= 5'd0;
    end
  end

  // Assertions

  // Check the core strobes
  start_one_cycle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1) csr_bist_start |=> !csr_bist_start);
  lost_clear_one_cycle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1) csr_lost_clear |=> !csr_lost_clear);
  error_clear_one_cycle: assert property (@(posedge clk) disable iff (rst || assert_armed !== 1'b1) error_clear |=> !error_clear);

  // Check the AXI handshakes
  write_ready_without_response: assert property (@(posedge axi_clk) disable iff (rst || assert_armed !== 1'b1) axi_awready |-> !axi_bvalid);
  write_response_held: assert property (@(posedge axi_clk) disable iff (rst || assert_armed !== 1'b1)
    axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp));
  read_response_held: assert property (@(posedge axi_clk) disable iff (rst || assert_armed !== 1'b1)
    axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp));

endmodule
