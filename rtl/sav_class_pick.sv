// Class pick and confirm request

module sav_class_pick
  import sav_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Slice hits at edge 7
  input  logic [CLASSES-1:0]             slice_hit,

  // Slot at edge 8
  input  logic [2:0]                     op,
  input  logic [KEY_BITS-1:0]            key,
  input  logic [IFACE_BITS-1:0]          iface,
  input  logic [TAG_BITS-1:0]            tag,
  input  logic                           enable,
  input  logic [CLASS_BITS-1:0]          class_index,
  input  logic                           context_index,
  input  logic                           delete,
  input  logic                           corrupt,

  // Confirm request
  output logic [2:0]                     request_op,
  output logic [TAG_BITS-1:0]            request_tag,
  output logic [CLASS_BITS-1:0]          request_class,
  output logic [IFACE_BITS-1:0]          request_iface,
  output logic [KEY_BITS-1:0]            request_key,
  output logic                           request_enable,
  output logic                           request_hit,
  output logic                           request_other_hit,
  output logic                           request_context,
  output logic                           request_delete,
  output logic                           request_corrupt
);

  logic [CLASSES-1:0][5:0] class_length;
  logic [CLASSES-1:0]    hits;
  logic [CLASSES-1:0]    picked;
  logic [CLASS_BITS-1:0] picked_class;
  logic [KEY_BITS-1:0]   picked_mask;
  logic                  lookup;
  logic                  load;
  logic                  request_clk;

  // Keep each class's length as the slices do
  // A CONFIG slot carries its class in the class field and the length in the
  // low bits of the key. It reaches the pick behind every lookup that the
  // slices probed with the old length and ahead of every one probed with the
  // new. Read from the update engine's registers instead, the lengths and the
  // masks made from them took about 190 of the 324 nets that cross the
  // sensor's east edge at the crossing, where too few tracks run east and
  // west (run cross-late-top).
  always_ff @(posedge clk) begin
    if (reset) begin
      class_length <= '0;
    end else if (op == SLOT_CONFIG) begin
      class_length[class_index] <= key[5:0];
    end
  end

  // Collect the hits of all slices
  always_ff @(posedge clk) begin
    hits <= slice_hit;
  end

  // Pick the highest class that hits
  always_comb begin
    logic higher;
    higher = 1'b0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      picked[c] = hits[c] & ~higher;
      higher = higher | hits[c];
    end
  end

  always_comb begin
    picked_class = '0;
    picked_mask = '0;
    for (int c = 0; c < CLASSES; c++) begin
      if (picked[c]) begin
        picked_class = picked_class | CLASS_BITS'(c);
        picked_mask = picked_mask | prefix_mask(class_length[c]);
      end
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_op <= SLOT_IDLE;
    end else begin
      request_op <= op;
    end
  end

  assign lookup = op == SLOT_LOOKUP;
  assign load = op != SLOT_IDLE;

  sav_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (lookup) begin
      request_class <= picked_class;
      request_key <= key & picked_mask;
    end else begin
      request_class <= class_index;
      request_key <= key;
    end
    request_tag <= tag;
    request_iface <= iface;
    request_enable <= enable;
    request_hit <= |hits;
    request_other_hit <= |(hits & ~picked);
    request_context <= context_index;
    request_delete <= delete;
    request_corrupt <= corrupt;
  end

endmodule
