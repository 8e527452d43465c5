// Input stage and slot scheduler

module sav_input_stage
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Packet ports
  input  logic                  pkt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]          pkt_src_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  pkt_ipv6,
  input  logic [IFACE_BITS-1:0] pkt_iface,
  input  logic [TAG_BITS-1:0]   pkt_tag,

  // Update engine issue
  input  logic                  issue_valid,
  input  logic [2:0]            issue_op,
  input  logic [CLASS_BITS-1:0] issue_class,
  input  logic                  issue_context,
  input  logic                  issue_delete,
  input  logic                  issue_corrupt,
  input  logic [KEY_BITS-1:0]   issue_key,
  input  logic [IFACE_BITS-1:0] issue_iface,
  input  logic                  issue_ipv6,
  output logic                  issue_taken,

  // Interface of the key at edge 1
  output logic [IFACE_BITS-1:0] key_iface,

  // Stage-2 slot
  output logic [2:0]            slot_op,
  output logic [KEY_BITS-1:0]   slot_key,
  output logic [IFACE_BITS-1:0] slot_iface,
  output logic                  slot_ipv6,
  output logic [TAG_BITS-1:0]   slot_tag,
  output logic [CLASS_BITS-1:0] slot_class,
  output logic                  slot_context,
  output logic                  slot_delete,
  output logic                  slot_corrupt
);

  logic                  input_valid;
  logic [KEY_BITS-1:0]   input_addr_high;
  logic [23:0]           input_addr_low;
  logic                  input_ipv6;
  logic [IFACE_BITS-1:0] input_iface;
  logic [TAG_BITS-1:0]   input_tag;
  logic [KEY_BITS-1:0]   folded_key;
  logic [2:0]            next_op;
  logic                  slot_load;
  logic                  slot_clk;

  // Register the packet ports
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_addr_high <= pkt_src_addr[127:80];
    input_addr_low <= pkt_src_addr[31:8];
    input_ipv6 <= pkt_ipv6;
    input_iface <= pkt_iface;
    input_tag <= pkt_tag;
  end

  assign key_iface = input_iface;

  // Fold the address
  assign folded_key = input_ipv6 ? input_addr_high : {input_addr_low, 24'b0};

  // Give an idle slot to the engine
  assign issue_taken = issue_valid & ~input_valid;

  always_comb begin
    if (input_valid) begin
      next_op = SLOT_LOOKUP;
    end else if (issue_valid) begin
      next_op = issue_op;
    end else begin
      next_op = SLOT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_op <= SLOT_IDLE;
    end else begin
      slot_op <= next_op;
    end
  end

  // Load the slot fields only when the slot carries something
  assign slot_load = input_valid | issue_valid;

  sav_clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (slot_load),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (input_valid) begin
      slot_key <= folded_key;
      slot_iface <= input_iface;
      slot_ipv6 <= input_ipv6;
    end else begin
      slot_key <= issue_key;
      slot_iface <= issue_iface;
      slot_ipv6 <= issue_ipv6;
    end
    slot_tag <= input_tag;
    slot_class <= issue_class;
    slot_context <= issue_context;
    slot_delete <= issue_delete;
    slot_corrupt <= issue_corrupt;
  end

endmodule
