// Top with the confirm's victim order

// Once the confirm has been reset, no MOVE_READ may enter it while its victim hold was last written at step
// MAX_MOVES or above. This is the assumption of unit confirm_fresh_victim, asserted here on the whole top.
module top_victim_order
  import sav_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pkt_valid,
  input  logic [127:0]          pkt_src_addr,
  input  logic                  pkt_ipv6,
  input  logic [IFACE_BITS-1:0] pkt_iface,
  input  logic [TAG_BITS-1:0]   pkt_tag,
  output logic                  verdict_valid,
  output logic [1:0]            verdict_code,
  output logic [TAG_BITS-1:0]   verdict_tag,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic [63:0]           ring_in_data,
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic [63:0]           ring_out_data,
  input  logic                  ring_out_ready,
  output logic                  alarm,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  logic core_reset_seen = 1'b0;
  logic armed = 1'b0;
  logic victim_stale;

  sav_top u_top (.*);

  // Judge from the confirm's first reset after a core reset, since the flops start free
  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset_seen | u_top.core_reset;
    armed <= armed | (core_reset_seen & u_top.u_confirm.reset);
  end

  // Follow the step at which the victim hold was last written
  always_ff @(posedge clk) begin
    if (u_top.u_confirm.u_hold.captured | scan_en) begin
      victim_stale <= u_top.u_confirm.u_hold.path_length >= 3'(MAX_MOVES);
    end
  end

  always_comb begin
    assume (!scan_en);
    if (armed) begin
      assert (!u_top.u_confirm.input_move_read || !victim_stale);
    end
  end

endmodule
