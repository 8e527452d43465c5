// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [127:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [127:0] memory [0:255];
  integer index;

  // Write with plain overwrite, read the old word
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      // Corrupt every word on an unknown enable or address, as a real array may write anywhere
      for (index = 0; index < 256; index = index + 1) begin
        memory[index] <= 128'bx;
      end
      rd_out <= 128'bx;
    end
  end

endmodule
