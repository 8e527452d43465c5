// Confirm entry compare

module sav_confirm_compare
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0][127:0]         read_data,
  input  logic [3:0]                select,
  input  logic [ENTRY_TAG_BITS-1:0] entry_tag,
  output logic [127:0]              word,
  output logic [1:0]                entry_good,
  output logic [1:0]                entry_equal,
  output logic [1:0]                compare_good,
  output logic [1:0]                compare_equal,
  output logic [1:0]                compare_valid
);

  // Pick the word of the SRAM that was read, by its enable
  always_comb begin
    word = '0;
    for (int i = 0; i < 4; i++) begin
      word = word | (read_data[i] & {128{select[i]}});
    end
  end

  // Check parity and compare the tag of each entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_good[e] = ~^word[64*e +: 64];
    assign entry_equal[e] = word[64*e +: ENTRY_TAG_BITS] == entry_tag;
  end

  // Register the entry flags (edge 13)
  always_ff @(posedge clk) begin
    compare_good <= entry_good;
    compare_equal <= entry_equal;
    compare_valid <= {word[127], word[63]};
  end

endmodule
