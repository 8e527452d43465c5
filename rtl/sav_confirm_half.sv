// Confirm table half

module sav_confirm_half
  import sav_pkg::*;
(
  input  logic                      clk,
  input  logic [3:0]                ram_enable,
  input  logic                      ram_write,
  input  logic [7:0]                ram_address,
  input  logic [127:0]              ram_data,
  input  logic [3:0]                select,
  input  logic [ENTRY_TAG_BITS-1:0] entry_tag,
  output logic [127:0]              word,
  output logic [1:0]                entry_good,
  output logic [1:0]                entry_equal,
  output logic [1:0]                compare_good,
  output logic [1:0]                compare_equal,
  output logic [1:0]                compare_valid
);

  logic [3:0][127:0] read_data;

  // Table SRAMs, one column pair on each side of the compare
  for (genvar i = 0; i < 4; i++) begin : g_ram
    sav_ram_256x128 u_ram (
      .clk       (clk),
      .enable    (ram_enable[i]),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_data),
      .read_data (read_data[i])
    );
  end

  sav_confirm_compare u_compare (
    .clk          (clk),
    .read_data    (read_data),
    .select       (select),
    .entry_tag    (entry_tag),
    .word         (word),
    .entry_good   (entry_good),
    .entry_equal  (entry_equal),
    .compare_good (compare_good),
    .compare_equal(compare_equal),
    .compare_valid(compare_valid)
  );

endmodule
