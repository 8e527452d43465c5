// Sensor registers

module sav_ring_sensor
  import sav_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_link_reset,
  input  logic        request_valid,
  input  logic [63:0] request_data,
  output logic        request_ready,
  output logic        response_valid,
  output logic [63:0] response_data,
  input  logic        response_take,
  output logic        sensor_enable,
  output logic [1:0]  sensor_select,
  input  logic [11:0] sensor_code,
  input  logic        sensor_code_valid,
  input  logic        sensor_over_temp
);

  logic        accept;
  logic        request_write;
  logic        request_status;
  logic [13:0] read_data;
  logic [11:0] last_code;
  logic        code_seen;
  logic        over_temp_level;
  logic [1:0]  response_operation;
  logic [3:0]  response_field;
  logic        response_status;
  logic        response_refused;
  logic [13:0] response_read_data;

  // Decode the request
  assign request_ready = ~response_valid | response_take;
  assign accept = ~ring_link_reset & request_valid & request_ready;
  assign request_write = request_data[63:62] == RING_WRITE;
  assign request_status = request_data[57:48] == REG_SENSOR_STATUS;

  // Write the control register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      sensor_enable <= 1'b0;
      sensor_select <= 2'd0;
    end else if (accept & request_write & ~request_status) begin
      sensor_enable <= request_data[0];
      sensor_select <= request_data[2:1];
    end
  end

  // Capture the sensor's code
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      last_code <= '0;
      code_seen <= 1'b0;
    end else if (sensor_code_valid) begin
      last_code <= sensor_code;
      code_seen <= 1'b1;
    end
  end

  sav_sync u_over_temp_sync (
    .clk     (ring_clk),
    .reset   (1'b0),
    .data_in (sensor_over_temp),
    .data_out(over_temp_level)
  );

  // Select the read data
  always_comb begin
    read_data = '0;
    if (~request_write) begin
      if (request_status) begin
        read_data = {over_temp_level, code_seen, last_code};
      end else begin
        read_data = {11'd0, sensor_select, sensor_enable};
      end
    end
  end

  // Hold the response until the ring output takes it
  always_ff @(posedge ring_clk) begin
    if (ring_link_reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= accept | (response_valid & ~response_take);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      response_operation <= request_data[63:62];
      response_field <= request_data[61:58];
      response_status <= request_status;
      response_refused <= request_write & request_status;
      response_read_data <= read_data;
    end
  end

  // Assemble the response word
  assign response_data = {
    response_operation,
    response_field,
    REG_SENSOR_CONTROL[9:1],
    response_status,
    response_refused ? STATUS_BAD_REQUEST : STATUS_DONE,
    8'h00,
    18'd0,
    response_read_data
  };

endmodule
