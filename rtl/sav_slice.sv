// Probe slice

module sav_slice
  import sav_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out,
  input  logic [2:0]                   slot_op,
  input  logic                         slot_select,
  input  logic [1:0]                   slot_class,
  input  logic                         slot_context,
  input  logic                         slot_delete,
  input  logic                         slot_ipv6,
  input  logic [KEY_BITS-1:0]          slot_key,
  input  logic [IFACE_BITS-1:0]        slot_iface,
  output logic [CLASSES_PER_SLICE-1:0] hit,
  output logic                         update_status_valid,
  output logic                         update_status_saturated
);

  logic                         reset;
  logic                         clearing;
  logic [7:0]                   clear_address;

  slot_op_t                     op_s4;
  logic                         select_s4;
  logic [1:0]                   class_s4;
  logic                         context_s4;
  logic                         delete_s4;
  logic                         ipv6_s4;
  logic [KEY_BITS-1:0]          key_s4;
  logic [IFACE_BITS-1:0]        iface_s4;

  logic                         lookup;
  logic [CLASSES_PER_SLICE-1:0] configure;
  logic [CLASSES_PER_SLICE-1:0] read;
  logic [CLASSES_PER_SLICE-1:0] write;

  logic [CLASSES_PER_SLICE-1:0] class_hit;
  logic [CLASSES_PER_SLICE-1:0] class_answer;
  logic [CLASSES_PER_SLICE-1:0] class_saturated;

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Clear every bank after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 8'hFF;
      clear_address <= clear_address + 8'd1;
    end
  end

  // Stage 4: take the slot in
  // Slots that arrive during the clear become idle.
  always_ff @(posedge clk) begin
    if (reset || clearing) begin
      op_s4 <= SLOT_IDLE;
    end else begin
      op_s4 <= slot_op_t'(slot_op);
    end
  end

  always_ff @(posedge clk) begin
    select_s4 <= slot_select;
    class_s4 <= slot_class;
    context_s4 <= slot_context;
    delete_s4 <= slot_delete;
    ipv6_s4 <= slot_ipv6;
    key_s4 <= slot_key;
    iface_s4 <= slot_iface;
  end

  // Decode the slot for each class
  assign lookup = op_s4 == SLOT_LOOKUP;

  for (genvar c = 0; c < CLASSES_PER_SLICE; c++) begin : g_class
    logic target;

    assign target = select_s4 && class_s4 == 2'(c);
    assign configure[c] = target && op_s4 == SLOT_CONFIG;
    assign read[c] = target && op_s4 == SLOT_READ;
    assign write[c] = target && op_s4 == SLOT_WRITE;

    sav_slice_class #(
      .CLASS         (c)
    ) u_class (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .clear         (clearing),
      .clear_address (clear_address),
      .lookup        (lookup),
      .configure     (configure[c]),
      .read          (read[c]),
      .write         (write[c]),
      .update_context(context_s4),
      .decrement     (delete_s4),
      .ipv6          (ipv6_s4),
      .key           (key_s4),
      .iface         (iface_s4),
      .hit           (class_hit[c]),
      .answer        (class_answer[c]),
      .saturated     (class_saturated[c])
    );
  end

  // Stage 7: register hits and read answer
  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= '0;
      update_status_valid <= 1'b0;
      update_status_saturated <= 1'b0;
    end else begin
      hit <= class_hit;
      update_status_valid <= |class_answer;
      update_status_saturated <= |class_saturated;
    end
  end

  // Leave scan chains to the flow
  assign scan_out = '0;

endmodule
