# Top timing, function mode

# Core and ring clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two-clock buffer has only a typical view, and the sensor's views repeat
# one set of figures at every corner, so both carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */thermal_sensor}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */thermal_sensor}]

# Scan shift is off in function mode, so the scan inputs of the flops and
# clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Parser inputs and forwarding outputs
set_input_delay {*}$core -max 320 [get_ports pkt_*]
set_input_delay {*}$core -min 0 [get_ports pkt_*]
set_output_delay {*}$core -max 360 [get_ports verdict_*]
set_output_delay {*}$core -min 0 [get_ports verdict_*]

# Ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports
# Chains 0 to 14 run on clk and chain 15 on ring_clk. The ports carry nothing
# in function mode. Chains 0 to 9 pass straight to partition pins that keep
# 400 ps of their own, so the top's core scan ports get 100 ps.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input [get_ports {scan_in[15]}]
set ring_scan_output [get_ports {scan_out[15]}]
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 2000 $ring_scan_input
set_input_delay {*}$ring -min 0 $ring_scan_input
set_output_delay {*}$ring -max 2000 $ring_scan_output
set_output_delay {*}$ring -min 0 $ring_scan_output

# Reset pins
# rst_n and ring_rst_n are asynchronous and reach only the first stages of
# their own domain's reset synchronizers. Each is referred to its own clock,
# so that the bound below has a start, and the bound of one core period keeps
# the pin-to-stage wire short. Hold is meaningless for an asynchronous level.
set core_reset_stage [get_pins -of_objects [get_cells u_reset.u_core_sync.first_stage*] -filter "lib_pin_name == D"]
set ring_reset_stage [get_pins -of_objects [get_cells u_reset.u_ring_sync.first_stage*] -filter "lib_pin_name == D"]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stage
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stage

# Synchronizer first stages between the clocks
# Every level that crosses between clk and ring_clk (a synchronized reset or a
# Gray-coded pointer) enters the first stage of a sav_sync instance. The bound
# of one core period keeps the bits of a pointer within one cycle of each
# other, and the asynchronous capture has no hold relation.
set core_sync_stages [get_pins -filter "lib_pin_name == D" -of_objects [get_cells {
  u_reset.u_ring_to_core.first_stage*
  u_ring.u_buffer.u_write_sync.first_stage*
  u_ring.u_responses.u_read_sync.first_stage*
}]]
set ring_sync_stages [get_pins -filter "lib_pin_name == D" -of_objects [get_cells {
  u_reset.u_core_to_ring.first_stage*
  u_ring.u_buffer.u_read_sync.first_stage*
  u_ring.u_responses.u_write_sync.first_stage*
}]]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_stages
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync_stages
set_false_path -hold -from [get_clocks clk] -to $ring_sync_stages

# Response FIFO words
# A word is written on clk and read on ring_clk only after its write pointer
# has passed the ring side's synchronizer, so it is stable for two ring cycles
# when read. The bound of one core period keeps it well inside that.
set response_words [get_cells u_ring.u_responses.store*]
set_max_delay 800 -ignore_clock_latency -from $response_words -to [get_clocks ring_clk]
set_false_path -hold -from $response_words -to [get_clocks ring_clk]

# Sensor alarm
# over_temp is an asynchronous level. It drives the alarm port directly and
# the first stage of the ring side's synchronizer, and the bounds keep both
# wires short. The port's delay only makes it an endpoint of its bound.
set over_temp [get_pins u_sensor/over_temp]
set alarm_stage [get_pins -of_objects [get_cells u_ring.u_sensor_registers.u_over_temp_sync.first_stage*] -filter "lib_pin_name == D"]
set_output_delay {*}$ring 0 [get_ports alarm]
set_max_delay 1000 -ignore_clock_latency -from $over_temp -to [get_ports alarm]
set_false_path -hold -from $over_temp -to [get_ports alarm]
set_max_delay 1000 -ignore_clock_latency -from $over_temp -to $alarm_stage
set_false_path -hold -from $over_temp -to $alarm_stage
