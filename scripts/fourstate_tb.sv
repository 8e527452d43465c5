// Four-state reset testbench

`timescale 1ps/1ps

module fourstate_tb;

  import thermal_sensor_env::over_temp;

  localparam int CLK_PS = 800;
  localparam int RING_CLK_PS = 4000;
  localparam int RESET_PS = 40000;
  localparam int LATENCY = 15;

  // Phases in core cycles after the resets end
  localparam int QUIET_CYCLES = 320;
  localparam int KEY_CYCLES = 400;
  localparam int DRAIN_LIMIT = 800;

  // Reports beyond this many are only counted
  localparam int REPORT_LIMIT = 12;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic pkt_valid = 1'b0;
  logic [127:0] pkt_src_addr = '0;
  logic pkt_ipv6 = 1'b0;
  logic [9:0] pkt_iface = '0;
  logic [15:0] pkt_tag = '0;
  logic verdict_valid;
  logic [1:0] verdict_code;
  logic [15:0] verdict_tag;

  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready = 1'b1;

  logic alarm;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sav_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pkt_valid     (pkt_valid),
    .pkt_src_addr  (pkt_src_addr),
    .pkt_ipv6      (pkt_ipv6),
    .pkt_iface     (pkt_iface),
    .pkt_tag       (pkt_tag),
    .verdict_valid (verdict_valid),
    .verdict_code  (verdict_code),
    .verdict_tag   (verdict_tag),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_out_ready(ring_out_ready),
    .alarm         (alarm),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #(CLK_PS / 2) clk = ~clk;
  always #(RING_CLK_PS / 2) ring_clk = ~ring_clk;

  // Ring requests: enable interfaces 0 to 31, make class 0 IPv4 /24,
  // insert 10.1.2.0/24 on interface 3, then read STATUS and SENSOR_STATUS
  localparam int REQUESTS = 5;
  logic [63:0] requests [REQUESTS];
  initial begin
    requests[0] = {2'd2, 4'd0, 10'h000, 16'h0000, 32'hffff_ffff};
    requests[1] = {2'd2, 4'd0, 10'h100, 16'h0000, 32'd24};
    requests[2] = {2'd0, 4'd0, 10'd3, 24'h0a0102, 24'h000000};
    requests[3] = {2'd3, 4'd0, 10'h121, 48'h0};
    requests[4] = {2'd3, 4'd0, 10'h201, 48'h0};
  end

  bit checking = 1'b0;
  bit keys_on = 1'b0;
  int cycle = 0;
  int failures = 0;
  int verdicts = 0;
  int verdict_counts [4] = '{0, 0, 0, 0};
  int responses = 0;
  int sent = 0;
  bit offer_taken = 1'b0;
  int unknown_verdict_valid = 0;
  int unknown_verdict_fields = 0;
  int unknown_ring_in_ready = 0;
  int unknown_ring_out_valid = 0;
  int unknown_ring_out_data = 0;
  int unknown_alarm = 0;

  task automatic report(input string what, input logic [63:0] value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fourstate: error at %0.1f ns (core cycle %0d after reset): %s = %b", $realtime / 1000.0, cycle, what, value);
    end
  endtask

  // Check the core-side outputs in mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if (verdict_valid !== 1'b0 && verdict_valid !== 1'b1) begin
        unknown_verdict_valid++;
        report("verdict_valid", verdict_valid);
      end else if (verdict_valid) begin
        verdicts++;
        if (^verdict_code === 1'bx || ^verdict_tag === 1'bx) begin
          unknown_verdict_fields++;
          report("verdict_code, verdict_tag", {verdict_code, verdict_tag});
        end else begin
          verdict_counts[verdict_code]++;
        end
      end
      if (alarm !== over_temp) begin
        unknown_alarm++;
        report("alarm", alarm);
      end
    end
  end

  // Check the ring-side outputs in mid-cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) begin
        unknown_ring_in_ready++;
        report("ring_in_ready", ring_in_ready);
      end
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        unknown_ring_out_valid++;
        report("ring_out_valid", ring_out_valid);
      end else if (ring_out_valid) begin
        responses++;
        if (^ring_out_data === 1'bx) begin
          unknown_ring_out_data++;
          report("ring_out_data", ring_out_data);
        end else begin
          $display("fourstate: response %0d at %0.1f ns: %h", responses, $realtime / 1000.0, ring_out_data);
        end
      end
    end
  end

  // Offer the requests one by one on the ring
  // A word offered at a falling edge with ring_in_ready high is taken at the
  // next rising edge, so the next word goes out at the falling edge after it.
  always @(negedge ring_clk) begin
    if (checking) begin
      if (offer_taken) begin
        sent++;
      end
      ring_in_valid <= sent < REQUESTS;
      ring_in_data <= sent < REQUESTS ? requests[sent] : 64'h0;
      offer_taken <= sent < REQUESTS && ring_in_ready === 1'b1;
    end
  end

  // Drive keys with about one idle slot in four
  // Interfaces 0 to 7 are enabled, and addresses 10.1.2.x on interface 3
  // match the inserted prefix.
  always @(negedge clk) begin
    if (keys_on) begin
      pkt_valid <= ($urandom % 4) != 0;
      pkt_ipv6 <= ($urandom % 5) == 0;
      pkt_iface <= 10'($urandom % 8);
      pkt_tag <= 16'($urandom);
      pkt_src_addr <= ($urandom % 2) ? {$urandom, $urandom, $urandom, 32'h0a01_0200 | 32'($urandom % 256)}
                                      : {$urandom, $urandom, $urandom, $urandom};
    end else begin
      pkt_valid <= 1'b0;
      pkt_ipv6 <= 1'b0;
      pkt_iface <= '0;
      pkt_tag <= '0;
      pkt_src_addr <= '0;
    end
  end

  function automatic int unknowns();
    return unknown_verdict_valid + unknown_verdict_fields + unknown_ring_in_ready + unknown_ring_out_valid
           + unknown_ring_out_data + unknown_alarm;
  endfunction

  initial begin
    over_temp = 1'b0;

    // Hold both resets for the minimum length
    $display("fourstate: rst_n and ring_rst_n low for %0d ns, clk %0d ps, ring_clk %0d ps", RESET_PS / 1000, CLK_PS, RING_CLK_PS);
    #(RESET_PS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: resets released at %0.1f ns, checking the outputs from here on", $realtime / 1000.0);

    // Run without keys through the clear
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("fourstate: %0d cycles without keys, %0d unknown outputs, %0d requests taken", QUIET_CYCLES, unknowns(), sent);

    // Run with keys, and raise the sensor's over-temperature level for a while
    keys_on = 1'b1;
    repeat (KEY_CYCLES / 2) @(posedge clk);
    over_temp = 1'b1;
    repeat (KEY_CYCLES / 4) @(posedge clk);
    over_temp = 1'b0;
    repeat (KEY_CYCLES / 4) @(posedge clk);
    keys_on = 1'b0;
    $display("fourstate: %0d cycles with keys, %0d verdicts, %0d unknown outputs", KEY_CYCLES, verdicts, unknowns());

    // Drain the pipeline and wait for the last response
    repeat (LATENCY + 4) @(posedge clk);
    for (int wait_cycles = 0; wait_cycles < DRAIN_LIMIT && responses < REQUESTS; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (8) @(posedge ring_clk);

    $display("fourstate: unknown cycles: verdict_valid %0d, verdict_code or tag %0d, ring_in_ready %0d, ring_out_valid %0d, ring_out_data %0d, alarm %0d",
             unknown_verdict_valid, unknown_verdict_fields, unknown_ring_in_ready, unknown_ring_out_valid,
             unknown_ring_out_data, unknown_alarm);
    $display("fourstate: verdicts %0d (pass %0d, drop %0d, punt %0d), requests taken %0d of %0d, responses %0d",
             verdicts, verdict_counts[0], verdict_counts[1], verdict_counts[2], sent, REQUESTS, responses);

    // Fail on any unknown output, and on a run that saw no traffic
    if (failures > 0) begin
      $display("fourstate: FAIL: %0d unknown output samples after reset", failures);
    end else if (verdicts < KEY_CYCLES / 2) begin
      $display("fourstate: FAIL: only %0d verdicts for %0d cycles with keys", verdicts, KEY_CYCLES);
    end else if (sent != REQUESTS || responses != REQUESTS) begin
      $display("fourstate: FAIL: %0d requests taken and %0d responses, expected %0d", sent, responses, REQUESTS);
    end else begin
      $display("fourstate: PASS");
    end
    $finish;
  end

endmodule
