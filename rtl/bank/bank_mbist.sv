// Bank memory test

module bank_mbist
  import ifu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tst_scan_en,
  input  logic                  bist_start,
  output logic                  bist_done,
  output logic [7:0]            bist_fail,
  output logic                  bist_ram_enable,
  output logic                  bist_ram_write,
  output logic                  bist_rf_read,
  output logic                  bist_rf_write,
  output logic [ROW_BITS-1:0]   bist_addr,
  output logic                  bist_value,
  input  logic [CHUNK_BITS-1:0] ram_rdata,
  input  logic [SLOT_BITS-1:0]  rf_rdata
);

  localparam int         HALF_BITS    = CHUNK_BITS / 2;
  localparam int         RF_WORD_BITS = SLOT_BITS / 6;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                reset;
  logic                unit_clk;
  logic                clock_enable;
  logic                start_request;
  logic                running;
  logic [2:0]          element;
  logic [ROW_BITS-1:0] address;
  logic                write_phase;
  logic                has_read;
  logic                read_value;
  logic                has_write;
  logic                write_value;
  logic                descending;
  logic                do_read;
  logic                do_write;
  logic                last_address;
  logic                rf_range;
  logic                check_ram;
  logic                check_rf;
  logic                expected;
  logic [7:0]          mismatch;

  // Unit clock gate
  assign clock_enable = rst | reset | bist_start | start_request | running | check_ram;

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (tst_scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the reset
  always_ff @(posedge unit_clk)
    reset <= rst;

  // Start register
  always_ff @(posedge unit_clk) begin
    if (reset)
      start_request <= 1'b0;
    else
      start_request <= bist_start;
  end

  // March C- elements
  always_comb begin
    case (element)
      3'd0:    {has_read, read_value, has_write, write_value, descending} = 5'b00100;
      3'd1:    {has_read, read_value, has_write, write_value, descending} = 5'b10110;
      3'd2:    {has_read, read_value, has_write, write_value, descending} = 5'b11100;
      3'd3:    {has_read, read_value, has_write, write_value, descending} = 5'b10111;
      3'd4:    {has_read, read_value, has_write, write_value, descending} = 5'b11101;
      default: {has_read, read_value, has_write, write_value, descending} = 5'b10000;
    endcase
  end

  // Read first, then write the same address in the next cycle
  assign do_read      = running && has_read && !write_phase;
  assign do_write     = running && has_write && (write_phase || !has_read);
  assign last_address = descending ? (address == '0) : (address == '1);

  // Step through addresses and elements
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      running     <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (start_request) begin
      running     <= 1'b1;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (do_read && has_write) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  // Drive the macro ports
  // The register files take part only in the lowest 32 addresses of each sweep.
  assign rf_range        = address[ROW_BITS-1:5] == '0;
  assign bist_ram_enable = do_read || do_write;
  assign bist_ram_write  = do_write;
  assign bist_rf_read    = do_read && rf_range;
  assign bist_rf_write   = do_write && rf_range;
  assign bist_addr       = address;
  assign bist_value      = write_value;

  // Compare in the cycle after the read
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      check_ram <= 1'b0;
      check_rf  <= 1'b0;
    end else begin
      check_ram <= do_read;
      check_rf  <= do_read && rf_range;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (do_read)
      expected <= read_value;
  end

  always_comb begin
    mismatch[0] = |(ram_rdata[HALF_BITS-1:0] ^ {HALF_BITS{expected}});
    mismatch[1] = |(ram_rdata[CHUNK_BITS-1:HALF_BITS] ^ {HALF_BITS{expected}});
    for (int i = 0; i < 6; i++)
      mismatch[2+i] = |(rf_rdata[RF_WORD_BITS*i +: RF_WORD_BITS] ^ {RF_WORD_BITS{expected}});
  end

  // Sticky fail bits and done
  always_ff @(posedge unit_clk) begin
    if (reset || start_request) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      if (check_ram)
        bist_fail[1:0] <= bist_fail[1:0] | mismatch[1:0];
      if (check_rf)
        bist_fail[7:2] <= bist_fail[7:2] | mismatch[7:2];
      if (check_ram && !running)
        bist_done <= 1'b1;
    end
  end

endmodule
