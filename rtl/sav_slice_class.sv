// Length class of a probe slice

module sav_slice_class
  import sav_pkg::*;
#(
  parameter int CLASS = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [7:0]            clear_address,
  input  logic                  lookup,
  input  logic                  configure,
  input  logic                  read,
  input  logic                  write,
  input  logic                  update_context,
  input  logic                  decrement,
  input  logic                  ipv6,
  input  logic [KEY_BITS-1:0]   key,
  input  logic [IFACE_BITS-1:0] iface,
  output logic                  hit,
  output logic                  answer,
  output logic                  saturated
);

  logic                                    config_clk;
  logic                                    family;
  logic [KEY_BITS-1:0]                     mask;

  logic                                    probe;
  logic [KEY_BITS+IFACE_BITS-1:0]          hash_input;
  logic [BANKS_PER_CLASS-1:0][11:0]        counter_index;
  logic [BANKS_PER_CLASS-1:0]              counter_nonzero;
  logic [BANKS_PER_CLASS-1:0]              counter_full;

  logic                                    probe_s5;
  logic                                    read_s5;
  logic                                    probe_s6;
  logic                                    read_s6;

  // Store the class configuration
  // The length is kept as its prefix mask, so no decoder sits in front of the hashes.
  sav_clock_gate u_config_gate (
    .clk      (clk),
    .enable   (configure | reset),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      family <= 1'b0;
      mask <= '0;
    end else begin
      family <= ipv6;
      mask <= prefix_mask(key[5:0]);
    end
  end

  // Probe keys of the class family
  assign probe = lookup & (ipv6 == family);

  // Mask the key and hash it for each bank
  assign hash_input = {iface, key & mask};

  for (genvar j = 0; j < BANKS_PER_CLASS; j++) begin : g_bank
    assign counter_index[j] = bank_hash(BANKS_PER_CLASS * CLASS + j, hash_input);

    sav_slice_bank u_bank (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .clear          (clear),
      .clear_address  (clear_address),
      .lookup         (probe),
      .read           (read),
      .write          (write),
      .update_context (update_context),
      .decrement      (decrement),
      .counter_index  (counter_index[j]),
      .counter_nonzero(counter_nonzero[j]),
      .counter_full   (counter_full[j])
    );
  end

  // Stages 5 and 6: carry probe and read
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_s5 <= 1'b0;
      read_s5 <= 1'b0;
      probe_s6 <= 1'b0;
      read_s6 <= 1'b0;
    end else begin
      probe_s5 <= probe;
      read_s5 <= read;
      probe_s6 <= probe_s5;
      read_s6 <= read_s5;
    end
  end

  // Combine the three banks
  assign hit = probe_s6 & (&counter_nonzero);
  assign answer = read_s6;
  assign saturated = read_s6 & (|counter_full);

endmodule
