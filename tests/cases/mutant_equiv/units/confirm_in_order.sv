// Confirm under the engine's slot order

// The engine issues at most MAX_MOVES MOVE_READ slots after a READ, and MOVE_WRITE slots only once a walk
// of two or more steps has found its end (Specification, Relocation). The proof assumes both, read through
// the confirm's own count of steps since the READ.
module confirm_in_order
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
  output logic        response_damaged
);

  sav_confirm u_confirm (.*);

  always_comb begin
    assume (!u_confirm.input_move_read || u_confirm.u_hold.path_length < 3'(MAX_MOVES));
    assume (!u_confirm.input_move_write || u_confirm.u_hold.path_length >= 3'd2);
  end

endmodule
