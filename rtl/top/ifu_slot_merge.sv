// Slot bus merge of one column

module ifu_slot_merge
  import ifu_pkg::*;
(
  input  logic [SLOT_BITS-1:0] bus_in,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic                 read,
  output logic [SLOT_BITS-1:0] bus_out
);

  assign bus_out = bus_in | (slot & {SLOT_BITS{read}});

endmodule
