// Update answer path

module sav_top_answer
  import sav_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Slice answers at edge 7
  input  logic [SLICES-1:0] slice_status_valid,
  input  logic [SLICES-1:0] slice_status_saturated,

  // Confirm answer and verdict at edge 14
  input  logic              response_valid,
  input  logic              response_status_valid,
  input  logic              response_present,
  input  logic              response_free,
  input  logic              response_movable,
  input  logic              response_damaged,

  // Answer beside the engine at edge 16
  output logic              answer_valid,
  output logic              answer_present,
  output logic              answer_free,
  output logic              answer_movable,
  output logic              answer_damaged,
  output logic              answer_saturated,
  output logic              lookup_damaged
);

  // Slice answer delay from edge 8 to edge 14
  localparam int SATURATED_STAGES = 7;

  logic [SATURATED_STAGES-1:0] saturated_delay;
  logic                        center_valid;
  logic                        center_present;
  logic                        center_free;
  logic                        center_movable;
  logic                        center_damaged;
  logic                        center_saturated;
  logic                        center_lookup_damaged;

  // Delay the slice answer to meet the confirm answer
  always_ff @(posedge clk) begin
    saturated_delay <= {saturated_delay[SATURATED_STAGES-2:0], |(slice_status_valid & slice_status_saturated)};
  end

  // Register the answer at the center
  always_ff @(posedge clk) begin
    if (reset) begin
      center_valid <= 1'b0;
      center_lookup_damaged <= 1'b0;
    end else begin
      center_valid <= response_status_valid;
      center_lookup_damaged <= response_valid & response_damaged;
    end
  end

  always_ff @(posedge clk) begin
    center_present <= response_present;
    center_free <= response_free;
    center_movable <= response_movable;
    center_damaged <= response_damaged;
    center_saturated <= saturated_delay[SATURATED_STAGES-1];
  end

  // Register it again beside the engine
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      lookup_damaged <= 1'b0;
    end else begin
      answer_valid <= center_valid;
      lookup_damaged <= center_lookup_damaged;
    end
  end

  always_ff @(posedge clk) begin
    answer_present <= center_present;
    answer_free <= center_free;
    answer_movable <= center_movable;
    answer_damaged <= center_damaged;
    answer_saturated <= center_saturated;
  end

endmodule
