// Confirm word address stage

module sav_confirm_address
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      clearing,
  input  logic [7:0]                clear_address,
  input  logic                      compare_read,
  input  logic                      move_read,
  input  logic                      move_select,
  input  logic                      move_half,
  input  logic [ENTRY_TAG_BITS-1:0] entry_tag,
  input  logic [ENTRY_TAG_BITS-1:0] victim_tag,
  input  logic [1:0]                write_enable,
  input  logic [1:0][9:0]           write_index,
  output logic [1:0][3:0]           ram_enable,
  output logic [1:0]                ram_write,
  output logic [1:0][7:0]           ram_address,
  output logic [1:0][3:0]           access_select,
  output logic [1:0][9:0]           access_index
);

  logic [ENTRY_TAG_BITS-1:0] hash_tag;
  logic [1:0][9:0]           read_index;
  logic [1:0][9:0]           next_index;
  logic [1:0]                read;
  logic [1:0]                access;
  logic [1:0][3:0]           decoded;
  logic [1:0][1:0]           select;

  // Hash the request tag, or the victim's tag on a relocation step
  assign hash_tag = move_select ? victim_tag : entry_tag;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign read_index[h] = table_hash(h, hash_tag);

    // Read both halves for a compare, one half for a relocation step
    assign read[h] = compare_read | (move_read & (move_half == 1'(h)));

    // Take the held word's index when this half is written
    assign next_index[h] = write_enable[h] ? write_index[h] : read_index[h];
    assign access[h] = read[h] | write_enable[h];

    // Enable only the addressed SRAM of the half
    assign decoded[h] = access[h] ? 4'(1) << next_index[h][9:8] : 4'd0;
  end

  // Register the SRAM controls (edge 11)
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else if (clearing) begin
      ram_enable <= '1;
      ram_write <= '1;
    end else begin
      ram_enable <= decoded;
      ram_write <= write_enable;
    end
  end

  // Register the word addresses (edge 11) and keep them for the hold buffers (edge 12)
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      ram_address[h] <= clearing ? clear_address : next_index[h][7:0];
      select[h] <= next_index[h][9:8];
      access_index[h] <= {select[h], ram_address[h]};
    end
  end

  // Keep the enables as the read word select (edge 12)
  always_ff @(posedge clk) begin
    access_select <= ram_enable;
  end

endmodule
