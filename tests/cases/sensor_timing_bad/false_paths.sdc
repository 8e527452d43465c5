# One sensor input and one output out of the timing

set_false_path -through [get_pins {u_sensor/select[0]}]
set_false_path -through [get_pins u_sensor/code_valid]
