# Slice draw, control survivor 109, compared through the top's answer path
unit=slice_with_answer
units=tests/cases/mutant_equiv/units/slice_with_answer.sv
file=rtl/sav_slice.sv
blacklist="u_slice.update_status_valid status_valid u_answer.slice_status_valid"
