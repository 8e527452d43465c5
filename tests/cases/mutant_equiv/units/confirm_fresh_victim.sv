// Confirm with a fresh victim hold

// The victim hold is written by every captured READ or MOVE_READ, from the path step that the count names.
// The proof assumes that no MOVE_READ enters while the hold was last written at step MAX_MOVES or above.
module confirm_fresh_victim
  import sav_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  request_op,
  input  logic [15:0] request_tag,
  input  logic [3:0]  request_class,
  input  logic [9:0]  request_iface,
  input  logic [47:0] request_key,
  input  logic        request_enable,
  input  logic        request_hit,
  input  logic        request_other_hit,
  input  logic        request_context,
  input  logic        request_delete,
  input  logic        request_corrupt,
  output logic        response_valid,
  output logic [1:0]  response_code,
  output logic [15:0] response_tag,
  output logic        response_status_valid,
  output logic        response_present,
  output logic        response_free,
  output logic        response_movable,
  output logic        response_damaged,
  output logic [1:0][ENTRY_TAG_BITS-1:0] victim_checked
);

  logic victim_stale;

  sav_confirm u_confirm (.*);

  // Follow the step at which the victim hold was last written, and show the hold wherever it is below
  // MAX_MOVES, so that the proof compares it there. Scan mode opens the hold's clock gate in every cycle.
  always_ff @(posedge clk) begin
    if (u_confirm.u_hold.captured | scan_en) begin
      victim_stale <= u_confirm.u_hold.path_length >= 3'(MAX_MOVES);
    end
  end

  assign victim_checked = victim_stale ? '0 : u_confirm.u_hold.victim_tag_hold;

  always_comb begin
    assume (!u_confirm.input_move_read || !victim_stale);
  end

endmodule
