// Simulation model of thermal_sensor

module thermal_sensor (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  select,
  output logic [11:0] code,
  output logic        code_valid,
  output logic        over_temp
);

  logic [3:0] phase;
  logic       pulse;

  // Count sixteen cycles while enabled
  always_ff @(posedge clk) begin
    if (!enable) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Give one code in every sixteen cycles
  always_ff @(posedge clk) begin
    pulse <= enable && phase == 4'd15;
    if (enable && phase == 4'd15) begin
      code <= thermal_sensor_env::code[select];
    end
  end

  // Drop a pending pulse as soon as the sensor is disabled
  assign code_valid = pulse & enable;
  assign over_temp = thermal_sensor_env::over_temp;

endmodule
