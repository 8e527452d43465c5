// Ring side of the validator

module sav_ring_bridge
  import sav_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        core_link_reset,
  input  logic        ring_reset,
  input  logic        ring_link_reset,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        request_valid,
  output logic [63:0] request_data,
  input  logic        request_take,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  output logic        response_ready,
  output logic        sensor_enable,
  output logic [1:0]  sensor_select,
  input  logic [11:0] sensor_code,
  input  logic        sensor_code_valid,
  input  logic        sensor_over_temp
);

  logic        input_ready;
  logic        input_valid;
  logic [63:0] input_word;
  logic        accept;
  logic        input_valid_next;
  logic [63:0] input_word_next;
  logic        input_for_sensor;
  logic        next_for_sensor;
  logic        to_buffer;
  logic        to_sensor;
  logic [6:0]  buffer_level;
  logic [7:0]  level_next;
  logic        room_next;
  logic        sensor_busy_next;
  logic        sensor_ready;
  logic        sensor_response_valid;
  logic [63:0] sensor_response_data;
  logic        fifo_valid;
  logic [55:0] fifo_data;
  logic        output_valid;
  logic [63:0] output_word;
  logic        output_free;
  logic        take_sensor;
  logic        take_fifo;

  // Decode sensor register requests
  function automatic logic for_sensor(input logic [63:0] word);
    return word[63] & (word[57:49] == REG_SENSOR_CONTROL[9:1]);
  endfunction

  assign input_for_sensor = for_sensor(input_word);

  // Route the registered request word
  assign to_buffer = ~ring_link_reset & input_valid & ~input_for_sensor;
  assign to_sensor = ~ring_link_reset & input_valid & input_for_sensor & sensor_ready;

  // Take a word from the ring
  assign ring_in_ready = input_ready & ~ring_link_reset;
  assign accept = ring_in_valid & ring_in_ready;
  assign input_valid_next = accept | (input_valid & ~to_buffer & ~to_sensor);
  assign input_word_next = accept ? ring_in_data : input_word;
  assign next_for_sensor = for_sensor(input_word_next);

  // Offer the next cycle only if both the word then held and a new one fit
  // The level counts a word until its read has crossed into the ring domain,
  // so it is never low. A sensor request waits while an earlier sensor
  // response is still held.
  assign level_next = {1'b0, buffer_level} + {7'd0, to_buffer} + {7'd0, input_valid_next & ~next_for_sensor};
  assign room_next = level_next < 8'd64;
  assign sensor_busy_next = to_sensor | (sensor_response_valid & ~take_sensor);

  always_ff @(posedge ring_clk) begin
    if (ring_link_reset) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      input_ready <= room_next & ~(input_valid_next & next_for_sensor & sensor_busy_next);
    end
  end

  always_ff @(posedge ring_clk) begin
    input_word <= input_word_next;
  end

  // Buffer requests for the core
  sav_ring_buffer u_buffer (
    .ring_clk       (ring_clk),
    .ring_link_reset(ring_link_reset),
    .write_valid    (to_buffer),
    .write_data     (input_word),
    .level          (buffer_level),
    .clk            (clk),
    .core_link_reset(core_link_reset),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_take   (request_take)
  );

  // Answer sensor requests on the ring side
  sav_ring_sensor u_sensor_registers (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .ring_link_reset  (ring_link_reset),
    .request_valid    (to_sensor),
    .request_data     (input_word),
    .request_ready    (sensor_ready),
    .response_valid   (sensor_response_valid),
    .response_data    (sensor_response_data),
    .response_take    (take_sensor),
    .sensor_enable    (sensor_enable),
    .sensor_select    (sensor_select),
    .sensor_code      (sensor_code),
    .sensor_code_valid(sensor_code_valid),
    .sensor_over_temp (sensor_over_temp)
  );

  // Carry core responses to the ring side
  // Bits 39:32 of a response are always zero, so they are not stored.
  sav_ring_response_fifo u_responses (
    .clk            (clk),
    .core_link_reset(core_link_reset),
    .push_valid     (response_valid),
    .push_data      ({response_data[63:40], response_data[31:0]}),
    .push_ready     (response_ready),
    .ring_clk       (ring_clk),
    .ring_link_reset(ring_link_reset),
    .pop_valid      (fifo_valid),
    .pop_data       (fifo_data),
    .pop            (take_fifo)
  );

  // Load the output register, sensor responses first
  assign output_free = ~ring_link_reset & (~output_valid | ring_out_ready);
  assign take_sensor = output_free & sensor_response_valid;
  assign take_fifo = output_free & ~sensor_response_valid & fifo_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_link_reset) begin
      output_valid <= 1'b0;
      output_word <= '0;
    end else begin
      output_valid <= take_sensor | take_fifo | (output_valid & ~ring_out_ready);
      if (take_sensor) begin
        output_word <= sensor_response_data;
      end else if (take_fifo) begin
        output_word <= {fifo_data[55:32], 8'h00, fifo_data[31:0]};
      end
    end
  end

  assign ring_out_valid = output_valid & ~ring_link_reset;
  assign ring_out_data = output_word;

endmodule
