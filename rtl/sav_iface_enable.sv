// Interface enable store

module sav_iface_enable
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Engine write and group read
  input  logic                  write,
  input  logic [4:0]            write_group,
  input  logic [31:0]           write_data,
  input  logic [4:0]            read_group,
  output logic [31:0]           read_data,

  // Lookup read
  input  logic [IFACE_BITS-1:0] key_iface,
  output logic                  key_enable
);

  localparam int GROUPS = IFACES / 32;

  logic [GROUPS-1:0][31:0] groups;
  logic [31:0]             key_group;

  // Hold each group behind its own clock gate
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_load;
    logic        group_clk;
    logic [31:0] word;

    // Open the gate on reset too, since the clear needs an edge
    assign group_load = reset | (write & (write_group == 5'(g)));

    sav_clock_gate u_gate (
      .clk      (clk),
      .enable   (group_load),
      .scan_en  (scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign groups[g] = word;
  end

  // Read the group for the engine
  always_ff @(posedge clk) begin
    read_data <= groups[read_group];
  end

  // Read the key's bit, group first and then bit
  assign key_group = groups[key_iface[IFACE_BITS-1:5]];

  always_ff @(posedge clk) begin
    key_enable <= key_group[key_iface[4:0]];
  end

endmodule
