// Counter bank with its read-modify-write

module sav_slice_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  clear_address,
  input  logic        lookup,
  input  logic        read,
  input  logic        write,
  input  logic        update_context,
  input  logic        decrement,
  input  logic [11:0] counter_index,
  output logic        counter_nonzero,
  output logic        counter_full
);

  // Step a saturating counter
  function automatic logic [3:0] step(input logic [3:0] value, input logic down);
    if (value == 4'd15) begin
      return value;
    end
    if (down) begin
      return (value == 4'd0) ? value : value - 4'd1;
    end
    return value + 4'd1;
  endfunction

  logic [1:0][7:0]  hold_address;
  logic [1:0][3:0]  hold_index;
  logic [1:0][63:0] hold_word;
  logic [1:0][3:0]  hold_counter;

  logic [7:0]       address_s5;
  logic [3:0]       index_s5;
  logic [3:0]       counter_s5;
  logic             enable_s5;
  logic             write_s5;
  logic [1:0]       capture_s5;
  logic [1:0]       commit_s5;

  logic [3:0]       index_s6;
  logic [1:0]       capture_s6;

  logic [63:0]      commit_word;
  logic [63:0]      write_data;
  logic [63:0]      read_data;
  logic [3:0]       counter;

  // Stage 5: register the access
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_s5 <= 1'b0;
      write_s5 <= 1'b0;
      capture_s5 <= '0;
      commit_s5 <= '0;
    end else begin
      enable_s5 <= clear | lookup | read | write;
      write_s5 <= clear | write;
      capture_s5 <= {read & update_context, read & ~update_context};
      commit_s5 <= {write & update_context, write & ~update_context};
    end
  end

  // Stage 5: select word address and counter
  always_ff @(posedge clk) begin
    if (clear) begin
      address_s5 <= clear_address;
    end else if (write) begin
      address_s5 <= hold_address[update_context];
    end else begin
      address_s5 <= counter_index[11:4];
    end
    // Hold the index at 0 in the clear, since the unwritten key would leave it unknown
    if (clear) begin
      index_s5 <= 4'd0;
    end else if (write) begin
      index_s5 <= hold_index[update_context];
    end else begin
      index_s5 <= counter_index[3:0];
    end
    counter_s5 <= write ? step(hold_counter[update_context], decrement) : 4'd0;
  end

  // Merge the new counter into the held word
  // A clear commits neither context, so the word and its counter are both zero.
  assign commit_word = ({64{commit_s5[0]}} & hold_word[0]) | ({64{commit_s5[1]}} & hold_word[1]);

  // Put the new counter in its nibble
  // Each nibble has its own compare, because Yosys reads a variable part-select on the
  // left as a negative shift, which Verilator puts at bit 0 for every index.
  always_comb begin
    write_data = commit_word;
    for (int k = 0; k < 16; k++) begin
      if (index_s5 == 4'(k)) begin
        write_data[4 * k +: 4] = counter_s5;
      end
    end
  end

  sav_ram_256x64 u_ram (
    .clk       (clk),
    .enable    (enable_s5),
    .write     (write_s5),
    .address   (address_s5),
    .write_data(write_data),
    .read_data (read_data)
  );

  // Stage 6: carry counter index and capture
  always_ff @(posedge clk) begin
    index_s6 <= index_s5;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_s6 <= '0;
    end else begin
      capture_s6 <= capture_s5;
    end
  end

  // Keep one hold buffer per update context
  // The indexed counter is kept beside its word, so a commit needs no counter select.
  for (genvar x = 0; x < 2; x++) begin : g_hold
    logic        address_clk;
    logic        word_clk;
    logic [7:0]  address;
    logic [3:0]  index;
    logic [63:0] word;
    logic [3:0]  word_counter;

    // Hold address and index as the read reaches the array
    sav_clock_gate u_address_gate (
      .clk      (clk),
      .enable   (capture_s5[x]),
      .scan_en  (scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= address_s5;
      index <= index_s5;
    end

    // Hold the word as it returns
    sav_clock_gate u_word_gate (
      .clk      (clk),
      .enable   (capture_s6[x]),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
      word_counter <= counter;
    end

    assign hold_address[x] = address;
    assign hold_index[x] = index;
    assign hold_word[x] = word;
    assign hold_counter[x] = word_counter;
  end

  // Select the indexed counter
  assign counter = read_data[4 * index_s6 +: 4];
  assign counter_nonzero = |counter;
  assign counter_full = &counter;

endmodule
