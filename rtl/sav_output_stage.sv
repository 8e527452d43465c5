// Verdict output stage

module sav_output_stage
  import sav_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Confirm verdict at edge 14
  input  logic                response_valid,
  input  logic [1:0]          response_code,
  input  logic [TAG_BITS-1:0] response_tag,

  // Verdict ports
  output logic                verdict_valid,
  output logic [1:0]          verdict_code,
  output logic [TAG_BITS-1:0] verdict_tag,

  // Verdict counts
  output logic [31:0]         pass_count,
  output logic [31:0]         drop_count,
  output logic [31:0]         punt_count
);

  // Register the verdict ports
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_code <= response_code;
    verdict_tag <= response_tag;
  end

  // Count the verdicts
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count <= '0;
      drop_count <= '0;
      punt_count <= '0;
    end else if (verdict_valid) begin
      if (verdict_code == VERDICT_PASS) begin
        pass_count <= pass_count + 32'd1;
      end
      if (verdict_code == VERDICT_DROP) begin
        drop_count <= drop_count + 32'd1;
      end
      if (verdict_code == VERDICT_PUNT) begin
        punt_count <= punt_count + 32'd1;
      end
    end
  end

endmodule
