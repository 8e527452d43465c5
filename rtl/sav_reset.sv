// Reset synchronizers

module sav_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic core_link_reset,
  output logic ring_reset,
  output logic ring_link_reset
);

  logic core_running;
  logic ring_running;
  logic core_running_in_ring;
  logic ring_running_in_core;

  // Synchronize each reset pin in its own domain
  sav_sync u_core_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (rst_n),
    .data_out(core_running)
  );

  sav_sync u_ring_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (ring_rst_n),
    .data_out(ring_running)
  );

  // Pass each synchronized reset to the other domain
  // The other side samples the synchronized level, never the pin. A domain's
  // link reset clears its pointers one edge after this level changes, so the
  // other side sees the reset no later than it sees the pointers jump to zero.
  sav_sync u_core_to_ring (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (core_running),
    .data_out(core_running_in_ring)
  );

  sav_sync u_ring_to_core (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (ring_running),
    .data_out(ring_running_in_core)
  );

  // Combine
  assign core_reset = ~core_running;
  assign core_link_reset = ~core_running | ~ring_running_in_core;
  assign ring_reset = ~ring_running;
  assign ring_link_reset = ~ring_running | ~core_running_in_ring;

endmodule
