// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int WALK_END = 32;
  localparam int ALTERNATE_END = 96;
  localparam int RANDOM_BITS = 160;
  localparam int MIN_WINDOW = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk     (clk),
    .ring_clk(ring_clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz
  // The ring clock runs a quarter period late, so each domain shifts alone.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  int used [CHAINS];
  int on_ring [CHAINS];
  int expected [CHAINS];
  logic stream [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;
  int longest;

  // Read the expected chains: index, clock (0 clk, 1 ring_clk), length
  initial begin
    string file_name;
    int file;
    int index;
    int clock;
    int length;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift: FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL: cannot open %s", file_name);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, clock, length) == 3) begin
      used[index] = 1;
      on_ring[index] = clock;
      expected[index] = length;
      if (length > longest) longest = length;
    end
    $fclose(file);
  end

  // Build each chain's input stream
  // A walking one at a place of its own, an alternating run and pseudo-random
  // bits from a seed of its own, so a crossed chain shows whose input it carries.
  task automatic build_streams();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1111 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < WALK_END) begin
          stream[chain][cycle] = (cycle == 4 + chain);
        end else if (cycle < ALTERNATE_END) begin
          stream[chain][cycle] = cycle[0];
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stream[chain][cycle] = lfsr[0];
        end
      end
    end
  endtask

  // Compare a chain's output with a source's input delayed and maybe inverted
  function automatic int mismatches(int chain, int source, int delay, logic invert, int limit);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (stream[source][cycle - delay] ^ invert)) begin
        count++;
        if (count >= limit) return count;
      end
    end
    return count;
  endfunction

  // Shift one bit into every chain per rising edge of its clock
  // Inputs change and outputs are sampled at the falling edge.
  task automatic shift_domain(input int ring);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (ring) @(negedge ring_clk);
      else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (used[chain] && on_ring[chain] == ring) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = stream[chain][cycle];
        end
      end
      if (!ring && cycle % 256 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end
  endtask

  initial begin
    int failures;
    int errors;
    int found_source;
    int found_delay;
    logic found_invert;
    string lengths;
    string clock_name;
    string parity_name;
    string verdict;
    #1;
    cycles = longest + ALTERNATE_END + RANDOM_BITS;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL: longest expected chain %0d is out of range", longest);
      $finish;
    end
    build_streams();
    $display("scan_shift: shifting %0d cycles, longest chain %0d", cycles, longest);
    fork
      shift_domain(0);
      shift_domain(1);
    join

    // Check every chain, and on a mismatch find what its output carries
    failures = 0;
    lengths = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!used[chain]) continue;
      errors = mismatches(chain, chain, expected[chain], expected[chain] % 2, cycles);
      if (errors == 0) begin
        clock_name = on_ring[chain] ? "ring_clk" : "clk";
        parity_name = expected[chain] % 2 ? "inverting" : "not inverting";
        $display("scan_shift: chain %0d on %0s: %0d flops, %0s, pattern through: ok", chain, clock_name,
                 expected[chain], parity_name);
        lengths = {lengths, $sformatf(" %0d:%0d", chain, expected[chain])};
        continue;
      end
      failures++;
      found_source = -1;
      for (int delay = 1; delay <= cycles - MIN_WINDOW && found_source < 0; delay++) begin
        for (int source = 0; source < CHAINS && found_source < 0; source++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (used[source] && mismatches(chain, source, delay, invert, 1) == 0) begin
              found_source = source;
              found_delay = delay;
              found_invert = invert;
              break;
            end
          end
        end
      end
      if (found_source < 0) begin
        $display("scan_shift: chain %0d: broken, scan_out[%0d] follows no scan input (%0d of %0d bits wrong, %0d unknown)",
                 chain, chain, errors, cycles - expected[chain], unknown_bits(chain));
      end else if (found_source != chain) begin
        $display("scan_shift: chain %0d: crossed, scan_out[%0d] carries scan_in[%0d] after %0d cycles",
                 chain, chain, found_source, found_delay);
      end else if (found_delay != expected[chain]) begin
        verdict = found_delay < expected[chain] ? "short" : "long";
        $display("scan_shift: chain %0d: %0s, %0d flops where %0d are expected", chain, verdict,
                 found_delay, expected[chain]);
      end else begin
        verdict = found_invert ? "inverted" : "not inverted";
        $display("scan_shift: chain %0d: %0d flops but the output is %0s, against the chain's parity", chain,
                 found_delay, verdict);
      end
    end

    if (failures) begin
      $display("scan_shift: FAIL (%0d chains wrong)", failures);
    end else begin
      $display("scan_shift: lengths%s", lengths);
      $display("scan_shift: PASS");
    end
    $finish;
  end

  function automatic int unknown_bits(int chain);
    int count = 0;
    for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] === 1'bx || observed[chain][cycle] === 1'bz) count++;
    end
    return count;
  endfunction

endmodule
