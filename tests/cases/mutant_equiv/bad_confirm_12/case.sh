# Confirm draw, survivor 12, which the hazards run catches. With the mutated bit and the signals that copy
# it left free, as for the equivalent cases, the proof still fails where a damaged entry becomes a victim.
unit=confirm_in_order
units=tests/cases/mutant_equiv/units/confirm_in_order.sv
file=rtl/sav_confirm_hold.sv
blacklist="u_confirm.u_hold.step_good u_confirm.u_hold.path_good u_confirm.u_hold.step_victim_entry
           u_confirm.u_hold.path_victim_entry"
