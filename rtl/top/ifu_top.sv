// Instruction fetch unit top level

module ifu_top
  import ifu_pkg::*;
(
  // Fetch target queue
  input  logic         ftq_valid,
  output logic         ftq_ready,
  input  logic [47:0]  ftq_start,
  input  logic [7:0]   ftq_len,
  input  logic [5:0]   ftq_hit_way,
  input  logic [5:0]   ftq_block_id,

  // Decode windows
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [511:0] dec_data,
  output logic [31:0]  dec_parcel_valid,
  output logic [5:0]   dec_block_id,

  // Fill link
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_bank,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  output logic         fill_credit,
  output logic         fill_link_rst,

  // Control and status
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Test and memory test
  input  logic         tst_clk,
  input  logic         tst_mode,
  input  logic         tst_scan_en,
  input  logic [15:0]  tst_scan_in,
  output logic [15:0]  tst_scan_out,
  input  logic         tst_bist_start,
  output logic         tst_bist_done,
  output logic [7:0]   tst_bist_fail,

  // Clocks and reset
  input  logic         clk,
  input  logic         clk_axi_en,
  input  logic         rst_n
);

  // Clocks and reset
  logic          core_clk;
  logic          axi_clk;
  logic [7:0]    bank_clk;
  logic          rst;
  logic [7:0]    bank_rst;

  // Requests to the banks
  logic [7:0]    bank_req_valid;
  logic [63:0]   bank_req_row;
  logic [47:0]   bank_req_block_id;
  logic [39:0]   bank_req_seq;
  logic [7:0]    bank_req_free;

  // Fills to the banks
  logic [7:0]    bank_fill_valid;
  logic [7:0]    bank_fill_row;
  logic [255:0]  bank_fill_data;
  logic [7:0]    bank_fill_free;

  // Slots from the banks
  logic [7:0]    bank_slot_written;
  logic [7:0]    bank_slot_read;
  logic [2207:0] bank_slot_rdata;

  // Memory test of the banks
  logic [7:0]    bank_bist_mode;
  logic [7:0]    bank_bist_start;
  logic [7:0]    bank_bist_done;
  logic [63:0]   bank_bist_fail;

  // Scan chains of the banks
  logic [3:0]    bank0_scan_out;
  logic [3:0]    bank1_scan_out;
  logic [3:0]    bank2_scan_out;
  logic [3:0]    bank3_scan_out;
  logic [3:0]    bank4_scan_out;
  logic [3:0]    bank5_scan_out;
  logic [3:0]    bank6_scan_out;
  logic [3:0]    bank7_scan_out;

  // Splitter, fill and reassembly
  logic [7:0]    slot_free;
  logic          win_pop;
  logic [1:0]    win_push;
  logic [59:0]   win_entry;
  logic          blk_accept;
  logic [7:0]    blk_wait_mask;
  logic [7:0]    fill_ahead_mask;
  logic          split_idle;
  logic          fill_idle;
  logic          reasm_idle;
  logic [7:0]    split_busy;
  logic [7:0]    fill_busy;
  logic [7:0]    reasm_busy;

  // Events and errors
  logic          event_window;
  logic          event_block;
  logic          event_fill;
  logic          event_error;
  logic [2:0]    error_bank;
  logic [4:0]    error_slot;

  // Memory test control
  logic          csr_bist_start;
  logic [7:0]    csr_bist_mask;
  logic          csr_lost_clear;
  logic          bist_hold;
  logic          bist_fill_drop;
  logic          bist_credit_hold;
  logic          bist_busy;
  logic          bist_done;
  logic [7:0]    bist_bank_fail;
  logic [63:0]   bist_macro_fail;
  logic          bist_cache_lost;
  logic [7:0]    bist_busy_banks;

  // Clocks and reset
  ifu_clk_rst u_clk_rst (
    .clk             (clk),
    .tst_clk         (tst_clk),
    .tst_mode        (tst_mode),
    .tst_scan_en     (tst_scan_en),
    .clk_axi_en      (clk_axi_en),
    .rst_n           (rst_n),
    .split_busy      (split_busy),
    .fill_busy       (fill_busy),
    .reasm_busy      (reasm_busy),
    .bist_busy_banks (bist_busy_banks),
    .core_clk        (core_clk),
    .axi_clk         (axi_clk),
    .bank_clk        (bank_clk),
    .rst             (rst),
    .bank_rst        (bank_rst)
  );

  // Splitter
  ifu_split u_split (
    .clk               (core_clk),
    .rst               (rst),
    .tst_scan_en       (tst_scan_en),
    .ftq_valid         (ftq_valid),
    .ftq_ready         (ftq_ready),
    .ftq_start         (ftq_start),
    .ftq_len           (ftq_len),
    .ftq_hit_way       (ftq_hit_way),
    .ftq_block_id      (ftq_block_id),
    .bank_req_valid    (bank_req_valid),
    .bank_req_row      (bank_req_row),
    .bank_req_block_id (bank_req_block_id),
    .bank_req_seq      (bank_req_seq),
    .bank_req_free     (bank_req_free),
    .slot_free         (slot_free),
    .win_pop           (win_pop),
    .win_push          (win_push),
    .win_entry         (win_entry),
    .blk_accept        (blk_accept),
    .blk_wait_mask     (blk_wait_mask),
    .fill_ahead_mask   (fill_ahead_mask),
    .bist_hold         (bist_hold),
    .split_idle        (split_idle),
    .split_busy        (split_busy),
    .event_block       (event_block)
  );

  // Fill receive
  ifu_fill u_fill (
    .clk              (core_clk),
    .rst              (rst),
    .tst_scan_en      (tst_scan_en),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_bank        (fill_bank),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_credit      (fill_credit),
    .fill_link_rst    (fill_link_rst),
    .bank_fill_valid  (bank_fill_valid),
    .bank_fill_row    (bank_fill_row),
    .bank_fill_data   (bank_fill_data),
    .bank_fill_free   (bank_fill_free),
    .blk_accept       (blk_accept),
    .blk_wait_mask    (blk_wait_mask),
    .fill_ahead_mask  (fill_ahead_mask),
    .bist_fill_drop   (bist_fill_drop),
    .bist_credit_hold (bist_credit_hold),
    .fill_idle        (fill_idle),
    .fill_busy        (fill_busy),
    .event_fill       (event_fill)
  );

  // Reassembly
  ifu_reasm u_reasm (
    .clk               (core_clk),
    .rst               (rst),
    .tst_scan_en       (tst_scan_en),
    .bank_slot_written (bank_slot_written),
    .bank_slot_rdata   (bank_slot_rdata),
    .bank_slot_read    (bank_slot_read),
    .win_push          (win_push),
    .win_entry         (win_entry),
    .win_pop           (win_pop),
    .slot_free         (slot_free),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_data          (dec_data),
    .dec_parcel_valid  (dec_parcel_valid),
    .dec_block_id      (dec_block_id),
    .reasm_idle        (reasm_idle),
    .reasm_busy        (reasm_busy),
    .event_window      (event_window),
    .event_error       (event_error),
    .error_bank        (error_bank),
    .error_slot        (error_slot)
  );

  // Memory test sequencer
  ifu_bist_ctl u_bist (
    .clk              (core_clk),
    .rst              (rst),
    .tst_scan_en      (tst_scan_en),
    .csr_bist_start   (csr_bist_start),
    .csr_bist_mask    (csr_bist_mask),
    .tst_bist_start   (tst_bist_start),
    .csr_lost_clear   (csr_lost_clear),
    .bist_hold        (bist_hold),
    .bist_fill_drop   (bist_fill_drop),
    .bist_credit_hold (bist_credit_hold),
    .split_idle       (split_idle),
    .fill_idle        (fill_idle),
    .reasm_idle       (reasm_idle),
    .bank_bist_mode   (bank_bist_mode),
    .bank_bist_start  (bank_bist_start),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_bank_fail   (bist_bank_fail),
    .bist_macro_fail  (bist_macro_fail),
    .bist_cache_lost  (bist_cache_lost),
    .bist_busy_banks  (bist_busy_banks),
    .tst_bist_done    (tst_bist_done),
    .tst_bist_fail    (tst_bist_fail)
  );

  // Control and status
  ifu_csr u_csr (
    .clk             (core_clk),
    .axi_clk         (axi_clk),
    .rst             (rst),
    .tst_scan_en     (tst_scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .event_window    (event_window),
    .event_block     (event_block),
    .event_fill      (event_fill),
    .event_error     (event_error),
    .error_bank      (error_bank),
    .error_slot      (error_slot),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_bank_fail  (bist_bank_fail),
    .bist_macro_fail (bist_macro_fail),
    .bist_cache_lost (bist_cache_lost),
    .csr_bist_start  (csr_bist_start),
    .csr_bist_mask   (csr_bist_mask),
    .csr_lost_clear  (csr_lost_clear)
  );

  // Partitions
  // Top chain 2b+c enters bank b at chain 2c, passes on to chain 2c+1 and leaves there.

  // Bank 0
  ifu_bank u_bank0 (
    .clk          (bank_clk[0]),
    .rst          (bank_rst[0]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank0_scan_out[2], tst_scan_in[1], bank0_scan_out[0], tst_scan_in[0]}),
    .tst_scan_out (bank0_scan_out),
    .req_valid    (bank_req_valid[0]),
    .req_row      (bank_req_row[7:0]),
    .req_block_id (bank_req_block_id[5:0]),
    .req_seq      (bank_req_seq[4:0]),
    .req_free     (bank_req_free[0]),
    .fill_valid   (bank_fill_valid[0]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[0]),
    .slot_written (bank_slot_written[0]),
    .slot_read    (bank_slot_read[0]),
    .slot_rdata   (bank_slot_rdata[275:0]),
    .bist_mode    (bank_bist_mode[0]),
    .bist_start   (bank_bist_start[0]),
    .bist_done    (bank_bist_done[0]),
    .bist_fail    (bank_bist_fail[7:0])
  );

  assign tst_scan_out[1:0] = {bank0_scan_out[3], bank0_scan_out[1]};

  // Bank 1
  ifu_bank u_bank1 (
    .clk          (bank_clk[1]),
    .rst          (bank_rst[1]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank1_scan_out[2], tst_scan_in[3], bank1_scan_out[0], tst_scan_in[2]}),
    .tst_scan_out (bank1_scan_out),
    .req_valid    (bank_req_valid[1]),
    .req_row      (bank_req_row[15:8]),
    .req_block_id (bank_req_block_id[11:6]),
    .req_seq      (bank_req_seq[9:5]),
    .req_free     (bank_req_free[1]),
    .fill_valid   (bank_fill_valid[1]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[1]),
    .slot_written (bank_slot_written[1]),
    .slot_read    (bank_slot_read[1]),
    .slot_rdata   (bank_slot_rdata[551:276]),
    .bist_mode    (bank_bist_mode[1]),
    .bist_start   (bank_bist_start[1]),
    .bist_done    (bank_bist_done[1]),
    .bist_fail    (bank_bist_fail[15:8])
  );

  assign tst_scan_out[3:2] = {bank1_scan_out[3], bank1_scan_out[1]};

  // Bank 2
  ifu_bank u_bank2 (
    .clk          (bank_clk[2]),
    .rst          (bank_rst[2]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank2_scan_out[2], tst_scan_in[5], bank2_scan_out[0], tst_scan_in[4]}),
    .tst_scan_out (bank2_scan_out),
    .req_valid    (bank_req_valid[2]),
    .req_row      (bank_req_row[23:16]),
    .req_block_id (bank_req_block_id[17:12]),
    .req_seq      (bank_req_seq[14:10]),
    .req_free     (bank_req_free[2]),
    .fill_valid   (bank_fill_valid[2]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[2]),
    .slot_written (bank_slot_written[2]),
    .slot_read    (bank_slot_read[2]),
    .slot_rdata   (bank_slot_rdata[827:552]),
    .bist_mode    (bank_bist_mode[2]),
    .bist_start   (bank_bist_start[2]),
    .bist_done    (bank_bist_done[2]),
    .bist_fail    (bank_bist_fail[23:16])
  );

  assign tst_scan_out[5:4] = {bank2_scan_out[3], bank2_scan_out[1]};

  // Bank 3
  ifu_bank u_bank3 (
    .clk          (bank_clk[3]),
    .rst          (bank_rst[3]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank3_scan_out[2], tst_scan_in[7], bank3_scan_out[0], tst_scan_in[6]}),
    .tst_scan_out (bank3_scan_out),
    .req_valid    (bank_req_valid[3]),
    .req_row      (bank_req_row[31:24]),
    .req_block_id (bank_req_block_id[23:18]),
    .req_seq      (bank_req_seq[19:15]),
    .req_free     (bank_req_free[3]),
    .fill_valid   (bank_fill_valid[3]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[3]),
    .slot_written (bank_slot_written[3]),
    .slot_read    (bank_slot_read[3]),
    .slot_rdata   (bank_slot_rdata[1103:828]),
    .bist_mode    (bank_bist_mode[3]),
    .bist_start   (bank_bist_start[3]),
    .bist_done    (bank_bist_done[3]),
    .bist_fail    (bank_bist_fail[31:24])
  );

  assign tst_scan_out[7:6] = {bank3_scan_out[3], bank3_scan_out[1]};

  // Bank 4
  ifu_bank u_bank4 (
    .clk          (bank_clk[4]),
    .rst          (bank_rst[4]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank4_scan_out[2], tst_scan_in[9], bank4_scan_out[0], tst_scan_in[8]}),
    .tst_scan_out (bank4_scan_out),
    .req_valid    (bank_req_valid[4]),
    .req_row      (bank_req_row[39:32]),
    .req_block_id (bank_req_block_id[29:24]),
    .req_seq      (bank_req_seq[24:20]),
    .req_free     (bank_req_free[4]),
    .fill_valid   (bank_fill_valid[4]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[4]),
    .slot_written (bank_slot_written[4]),
    .slot_read    (bank_slot_read[4]),
    .slot_rdata   (bank_slot_rdata[1379:1104]),
    .bist_mode    (bank_bist_mode[4]),
    .bist_start   (bank_bist_start[4]),
    .bist_done    (bank_bist_done[4]),
    .bist_fail    (bank_bist_fail[39:32])
  );

  assign tst_scan_out[9:8] = {bank4_scan_out[3], bank4_scan_out[1]};

  // Bank 5
  ifu_bank u_bank5 (
    .clk          (bank_clk[5]),
    .rst          (bank_rst[5]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank5_scan_out[2], tst_scan_in[11], bank5_scan_out[0], tst_scan_in[10]}),
    .tst_scan_out (bank5_scan_out),
    .req_valid    (bank_req_valid[5]),
    .req_row      (bank_req_row[47:40]),
    .req_block_id (bank_req_block_id[35:30]),
    .req_seq      (bank_req_seq[29:25]),
    .req_free     (bank_req_free[5]),
    .fill_valid   (bank_fill_valid[5]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[5]),
    .slot_written (bank_slot_written[5]),
    .slot_read    (bank_slot_read[5]),
    .slot_rdata   (bank_slot_rdata[1655:1380]),
    .bist_mode    (bank_bist_mode[5]),
    .bist_start   (bank_bist_start[5]),
    .bist_done    (bank_bist_done[5]),
    .bist_fail    (bank_bist_fail[47:40])
  );

  assign tst_scan_out[11:10] = {bank5_scan_out[3], bank5_scan_out[1]};

  // Bank 6
  ifu_bank u_bank6 (
    .clk          (bank_clk[6]),
    .rst          (bank_rst[6]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank6_scan_out[2], tst_scan_in[13], bank6_scan_out[0], tst_scan_in[12]}),
    .tst_scan_out (bank6_scan_out),
    .req_valid    (bank_req_valid[6]),
    .req_row      (bank_req_row[55:48]),
    .req_block_id (bank_req_block_id[41:36]),
    .req_seq      (bank_req_seq[34:30]),
    .req_free     (bank_req_free[6]),
    .fill_valid   (bank_fill_valid[6]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[6]),
    .slot_written (bank_slot_written[6]),
    .slot_read    (bank_slot_read[6]),
    .slot_rdata   (bank_slot_rdata[1931:1656]),
    .bist_mode    (bank_bist_mode[6]),
    .bist_start   (bank_bist_start[6]),
    .bist_done    (bank_bist_done[6]),
    .bist_fail    (bank_bist_fail[55:48])
  );

  assign tst_scan_out[13:12] = {bank6_scan_out[3], bank6_scan_out[1]};

  // Bank 7
  ifu_bank u_bank7 (
    .clk          (bank_clk[7]),
    .rst          (bank_rst[7]),
    .tst_scan_en  (tst_scan_en),
    .tst_scan_in  ({bank7_scan_out[2], tst_scan_in[15], bank7_scan_out[0], tst_scan_in[14]}),
    .tst_scan_out (bank7_scan_out),
    .req_valid    (bank_req_valid[7]),
    .req_row      (bank_req_row[63:56]),
    .req_block_id (bank_req_block_id[47:42]),
    .req_seq      (bank_req_seq[39:35]),
    .req_free     (bank_req_free[7]),
    .fill_valid   (bank_fill_valid[7]),
    .fill_row     (bank_fill_row),
    .fill_data    (bank_fill_data),
    .fill_free    (bank_fill_free[7]),
    .slot_written (bank_slot_written[7]),
    .slot_read    (bank_slot_read[7]),
    .slot_rdata   (bank_slot_rdata[2207:1932]),
    .bist_mode    (bank_bist_mode[7]),
    .bist_start   (bank_bist_start[7]),
    .bist_done    (bank_bist_done[7]),
    .bist_fail    (bank_bist_fail[63:56])
  );

  assign tst_scan_out[15:14] = {bank7_scan_out[3], bank7_scan_out[1]};

endmodule
