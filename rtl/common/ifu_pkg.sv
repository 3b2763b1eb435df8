// Shared sizes

package ifu_pkg;

  // Request queue depth of each bank; the splitter's request credits follow it
  localparam int REQ_QUEUE_DEPTH = 24;

  localparam int NUM_BANKS     = 8;
  localparam int ROW_BITS      = 8;
  localparam int BLOCK_ID_BITS = 6;
  localparam int SEQ_BITS      = 5;
  localparam int NUM_SLOTS     = 32;
  localparam int CHUNK_BITS    = 256;

  // Slot layout
  localparam int SLOT_BITS       = 276;
  localparam int SLOT_PARITY_LSB = 256;
  localparam int SLOT_ID_LSB     = 264;
  localparam int SLOT_SEQ_LSB    = 270;
  localparam int SLOT_TAG_PARITY = 275;

  // Window queue entry: first bank, second present, first parcel, last parcel, block ID
  localparam int WIN_BITS       = 20;
  localparam int WIN_DEPTH      = 32;
  localparam int RETURN_ENTRIES = 8;

  localparam int FILL_ENTRIES     = 8;
  localparam int BANK_FILL_SLOTS  = 2;

endpackage
