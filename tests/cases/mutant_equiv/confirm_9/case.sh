# Confirm draw, survivor 9. P0's free entry is read only when a MOVE_WRITE comes with no step read.
unit=confirm_in_order
units=tests/cases/mutant_equiv/units/confirm_in_order.sv
file=rtl/sav_confirm_hold.sv
blacklist="u_confirm.u_hold.path_free_entry u_confirm.u_hold.move_entry"
