// Request buffer between ring and core

module sav_ring_buffer (
  input  logic        ring_clk,
  input  logic        ring_link_reset,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic [6:0]  level,
  input  logic        clk,
  input  logic        core_link_reset,
  output logic        request_valid,
  output logic [63:0] request_data,
  input  logic        request_take
);

  logic [6:0] write_count;
  logic [6:0] write_count_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_in_ring;
  logic [6:0] read_count_in_ring;
  logic [6:0] read_count;
  logic [6:0] read_count_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_in_core;
  logic       head_valid;
  logic       fetch;

  // Advance the write pointer
  assign write_count_next = write_count + 7'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_link_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // Bring the read pointer into the ring domain
  sav_sync #(
    .WIDTH(7)
  ) u_read_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (read_gray),
    .data_out(read_gray_in_ring)
  );

  // Convert it and count the words held
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      read_count_in_ring[bit_index] = ^(read_gray_in_ring >> bit_index);
    end
  end

  assign level = write_count - read_count_in_ring;

  // Bring the write pointer into the core domain
  sav_sync #(
    .WIDTH(7)
  ) u_write_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (write_gray),
    .data_out(write_gray_in_core)
  );

  // Fetch a word once the head register is empty
  // The slot is freed at the fetch, because the word then stays in the
  // macro's read register until the next read.
  assign fetch = ~core_link_reset & ~head_valid & (read_gray != write_gray_in_core);
  assign read_count_next = read_count + 7'd1;

  always_ff @(posedge clk) begin
    if (core_link_reset) begin
      read_count <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (fetch) begin
        read_count <= read_count_next;
        read_gray <= read_count_next ^ (read_count_next >> 1);
      end
      head_valid <= fetch | (head_valid & ~request_take);
    end
  end

  assign request_valid = head_valid & ~core_link_reset;

  // Store the words
  sav_ram_64x64_2clk u_ram (
    .write_clk    (ring_clk),
    .write_enable (write_valid),
    .write_address(write_count[5:0]),
    .write_data   (write_data),
    .read_clk     (clk),
    .read_enable  (fetch),
    .read_address (read_count[5:0]),
    .read_data    (request_data)
  );

endmodule
