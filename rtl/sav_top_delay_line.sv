// Slot delay line

module sav_top_delay_line
  import sav_pkg::*;
#(
  parameter int STAGES = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Slot in
  input  logic [2:0]            op_in,
  input  logic [KEY_BITS-1:0]   key_in,
  input  logic [IFACE_BITS-1:0] iface_in,
  input  logic [TAG_BITS-1:0]   tag_in,
  input  logic                  enable_in,
  input  logic [CLASS_BITS-1:0] class_in,
  input  logic                  context_in,
  input  logic                  delete_in,
  input  logic                  corrupt_in,

  // Slot out
  output logic [2:0]            op_out,
  output logic [KEY_BITS-1:0]   key_out,
  output logic [IFACE_BITS-1:0] iface_out,
  output logic [TAG_BITS-1:0]   tag_out,
  output logic                  enable_out,
  output logic [CLASS_BITS-1:0] class_out,
  output logic                  context_out,
  output logic                  delete_out,
  output logic                  corrupt_out
);

  localparam int FIELD_BITS = KEY_BITS + IFACE_BITS + TAG_BITS + CLASS_BITS + 4;

  logic [STAGES:0][2:0]            ops;
  logic [STAGES:0][FIELD_BITS-1:0] fields;

  assign ops[0] = op_in;
  assign fields[0] = {key_in, iface_in, tag_in, enable_in, class_in, context_in, delete_in, corrupt_in};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                  stage_load;
    logic                  stage_clk;
    logic [FIELD_BITS-1:0] stage_fields;

    // Pass the operation every cycle
    always_ff @(posedge clk) begin
      if (reset) begin
        ops[s+1] <= SLOT_IDLE;
      end else begin
        ops[s+1] <= ops[s];
      end
    end

    // Move the fields only behind a slot that carries something
    assign stage_load = ops[s] != SLOT_IDLE;

    sav_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_load),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_fields <= fields[s];
    end

    assign fields[s+1] = stage_fields;
  end

  assign op_out = ops[STAGES];
  assign {key_out, iface_out, tag_out, enable_out, class_out, context_out, delete_out, corrupt_out} = fields[STAGES];

endmodule
