# Top draw, survivor 4. The step count differs only once four steps have been read, and then only the
# step number of a fifth MOVE_READ, which the engine never sends.
unit=confirm_in_order
units=tests/cases/mutant_equiv/units/confirm_in_order.sv
file=rtl/sav_confirm_hold.sv
blacklist="u_confirm.u_hold.move_step u_confirm.move_step u_confirm.address_step u_confirm.access_step
           u_confirm.u_hold.capture_step u_confirm.u_hold.revisit_next u_confirm.revisit u_confirm.u_hold.revisit
           u_confirm.u_verdict.revisit"
