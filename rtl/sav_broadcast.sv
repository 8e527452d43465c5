// Slot broadcast to one slice

module sav_broadcast
  import sav_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Stage-2 slot
  input  logic [2:0]            op,
  input  logic [CLASS_BITS-1:0] class_index,
  input  logic                  context_index,
  input  logic                  delete,
  input  logic                  ipv6,
  input  logic [KEY_BITS-1:0]   key,
  input  logic [IFACE_BITS-1:0] iface,

  // Slice slot
  output logic [2:0]            slot_op,
  output logic                  slot_select,
  output logic [1:0]            slot_class,
  output logic                  slot_context,
  output logic                  slot_delete,
  output logic                  slot_ipv6,
  output logic [KEY_BITS-1:0]   slot_key,
  output logic [IFACE_BITS-1:0] slot_iface
);

  logic targets_slice;
  logic select;
  logic load;
  logic copy_clk;

  // Decode the target slice of an update
  assign targets_slice = (class_index / CLASS_BITS'(CLASSES_PER_SLICE)) == CLASS_BITS'(SLICE);
  assign select = targets_slice & ((op == SLOT_READ) | (op == SLOT_WRITE) | (op == SLOT_CONFIG));

  // Keep every copy, so that each one can be placed beside its own slice
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_op <= SLOT_IDLE;
      slot_select <= 1'b0;
    end else begin
      slot_op <= op;
      slot_select <= select;
    end
  end

  assign load = op != SLOT_IDLE;

  sav_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  (* keep *)
  always_ff @(posedge copy_clk) begin
    slot_class <= 2'(class_index % CLASS_BITS'(CLASSES_PER_SLICE));
    slot_context <= context_index;
    slot_delete <= delete;
    slot_ipv6 <= ipv6;
    slot_key <= key;
    slot_iface <= iface;
  end

endmodule
