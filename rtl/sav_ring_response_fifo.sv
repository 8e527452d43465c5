// Response FIFO from core to ring

module sav_ring_response_fifo (
  input  logic        clk,
  input  logic        core_link_reset,
  input  logic        push_valid,
  input  logic [55:0] push_data,
  output logic        push_ready,
  input  logic        ring_clk,
  input  logic        ring_link_reset,
  output logic        pop_valid,
  output logic [55:0] pop_data,
  input  logic        pop
);

  logic [55:0] store [8];
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_in_core;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_in_ring;
  logic       full;
  logic       push;
  logic       take;

  // Push on the core side
  assign full = write_gray == {~read_gray_in_core[3:2], read_gray_in_core[1:0]};
  assign push_ready = ~core_link_reset & ~full;
  assign push = push_valid & push_ready;
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge clk) begin
    if (core_link_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_count[2:0]] <= push_data;
    end
  end

  // Exchange the pointers
  sav_sync #(
    .WIDTH(4)
  ) u_read_sync (
    .clk     (clk),
    .reset   (1'b0),
    .data_in (read_gray),
    .data_out(read_gray_in_core)
  );

  sav_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (write_gray),
    .data_out(write_gray_in_ring)
  );

  // Pop on the ring side
  assign pop_valid = ~ring_link_reset & (read_gray != write_gray_in_ring);
  assign pop_data = store[read_count[2:0]];
  assign take = pop & pop_valid;
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge ring_clk) begin
    if (ring_link_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
