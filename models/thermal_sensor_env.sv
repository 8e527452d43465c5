// Thermal sensor stimulus

package thermal_sensor_env;

  // Code given for each select value
  logic [11:0] code [4] = '{12'h000, 12'h000, 12'h000, 12'h000};

  // Over-temperature level
  logic over_temp = 1'b0;

endpackage
