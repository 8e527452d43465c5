// Confirm verdict and answer

module sav_confirm_verdict
  import sav_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            lookup,
  input  logic            table_lookup,
  input  logic            lookup_miss,
  input  logic            other_hit,
  input  logic            table_read,
  input  logic            move_read,
  input  logic            move_half,
  input  logic            revisit,
  input  logic [15:0]     packet_tag,
  input  logic [1:0][1:0] entry_good,
  input  logic [1:0][1:0] entry_equal,
  input  logic [1:0][1:0] entry_valid,
  output logic            response_valid,
  output logic [1:0]      response_code,
  output logic [15:0]     response_tag,
  output logic            response_status_valid,
  output logic            response_present,
  output logic            response_free,
  output logic            response_movable,
  output logic            response_damaged
);

  logic [1:0]      read_half;
  logic [1:0][1:0] occupied;
  logic [1:0][1:0] free;
  logic [1:0][1:0] damaged;
  logic            found;
  logic            free_seen;
  logic            occupied_seen;
  logic            damaged_seen;
  logic            move_free;
  logic            move_movable;
  logic [1:0]      code;

  // Ignore the half that a relocation step did not read
  assign read_half[0] = ~move_read | ~move_half;
  assign read_half[1] = ~move_read | move_half;

  // Classify the entries
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign occupied[h] = {2{read_half[h]}} & entry_good[h] & entry_valid[h];
    assign free[h] = {2{read_half[h]}} & entry_good[h] & ~entry_valid[h];
    assign damaged[h] = {2{read_half[h]}} & ~entry_good[h];
  end

  assign found = |(occupied & entry_equal);
  assign free_seen = |free;
  assign occupied_seen = |occupied;
  assign damaged_seen = |damaged;

  // Answer a relocation step: nothing when its word is already on the path
  assign move_free = move_read & ~revisit & free_seen;
  assign move_movable = move_read & ~revisit & ~free_seen & occupied_seen;

  // Take the first verdict row that applies
  always_comb begin
    if (table_lookup) begin
      code = found ? VERDICT_PASS : (damaged_seen | other_hit) ? VERDICT_PUNT : VERDICT_DROP;
    end else begin
      code = lookup_miss ? VERDICT_DROP : VERDICT_PASS;
    end
  end

  // Register the verdict and the answer (edge 14)
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_status_valid <= 1'b0;
    end else begin
      response_valid <= lookup;
      response_status_valid <= table_read | move_read;
    end
  end

  always_ff @(posedge clk) begin
    response_code <= code;
    response_tag <= packet_tag;
    response_present <= table_read & found;
    response_free <= (table_read & free_seen) | move_free;
    response_movable <= (table_read & |occupied[0]) | move_movable;
    response_damaged <= (table_lookup | table_read | move_read) & damaged_seen;
  end

endmodule
