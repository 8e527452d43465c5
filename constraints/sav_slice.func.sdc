# Slice timing, function mode

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it carries twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan shift is off in function mode, so the scan inputs of the flops and
# clock gates are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slot inputs, hits and answers
# Every port is registered on both sides of the boundary. A crossing spends one
# top register, a top wire and the slice's own pin-to-register path, so each
# side gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
