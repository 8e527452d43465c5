// Slice with the top's answer path

// The top reads a slice's update_status_valid only through sav_top_answer, so the slice is compared there.
// The other three slices' answers are free inputs.
module slice_with_answer
  import sav_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  input  logic [2:0]                   slot_op,
  input  logic                         slot_select,
  input  logic [1:0]                   slot_class,
  input  logic                         slot_context,
  input  logic                         slot_delete,
  input  logic                         slot_ipv6,
  input  logic [KEY_BITS-1:0]          slot_key,
  input  logic [IFACE_BITS-1:0]        slot_iface,
  input  logic [SLICES-1:1]            other_valid,
  input  logic [SLICES-1:1]            other_saturated,
  input  logic                         response_valid,
  input  logic                         response_status_valid,
  input  logic                         response_present,
  input  logic                         response_free,
  input  logic                         response_movable,
  input  logic                         response_damaged,
  output logic [1:0]                   scan_out,
  output logic [CLASSES_PER_SLICE-1:0] hit,
  output logic                         answer_valid,
  output logic                         answer_present,
  output logic                         answer_free,
  output logic                         answer_movable,
  output logic                         answer_damaged,
  output logic                         answer_saturated,
  output logic                         lookup_damaged
);

  logic status_valid;
  logic status_saturated;

  sav_slice u_slice (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .slot_op                (slot_op),
    .slot_select            (slot_select),
    .slot_class             (slot_class),
    .slot_context           (slot_context),
    .slot_delete            (slot_delete),
    .slot_ipv6              (slot_ipv6),
    .slot_key               (slot_key),
    .slot_iface             (slot_iface),
    .hit                    (hit),
    .update_status_valid    (status_valid),
    .update_status_saturated(status_saturated)
  );

  sav_top_answer u_answer (
    .clk                   (clk),
    .reset                 (reset),
    .slice_status_valid    ({other_valid, status_valid}),
    .slice_status_saturated({other_saturated, status_saturated}),
    .response_valid        (response_valid),
    .response_status_valid (response_status_valid),
    .response_present      (response_present),
    .response_free         (response_free),
    .response_movable      (response_movable),
    .response_damaged      (response_damaged),
    .answer_valid          (answer_valid),
    .answer_present        (answer_present),
    .answer_free           (answer_free),
    .answer_movable        (answer_movable),
    .answer_damaged        (answer_damaged),
    .answer_saturated      (answer_saturated),
    .lookup_damaged        (lookup_damaged)
  );

endmodule
