# Confirm draw, survivor 13. Step 4's victim is the tag of a fifth step, which the engine never reads, but
# its register keeps it until the next READ is captured. The proof cannot see that a MOVE_READ comes
# WRITE_DELAY or more cycles after that READ, and it fails.
unit=confirm_in_order
units=tests/cases/mutant_equiv/units/confirm_in_order.sv
file=rtl/sav_confirm_hold.sv
blacklist="u_confirm.u_hold.step_victim u_confirm.u_hold.next_victim_tag u_confirm.u_hold.victim_tag_hold
           u_confirm.u_hold.victim_tag u_confirm.victim_tag u_confirm.u_address.victim_tag"
