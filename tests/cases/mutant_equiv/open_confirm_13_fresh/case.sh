# Confirm draw, survivor 13, with the victim hold compared wherever it was last written below step
# MAX_MOVES. It passes under the assumption of unit confirm_fresh_victim, which scripts/victim_order.sh has
# not decided on the top, so the case stays open.
unit=confirm_fresh_victim
units=tests/cases/mutant_equiv/units/confirm_fresh_victim.sv
file=rtl/sav_confirm_hold.sv
blacklist="u_confirm.u_hold.step_victim u_confirm.u_hold.next_victim_tag u_confirm.u_hold.victim_tag_hold
           u_confirm.u_hold.victim_tag u_confirm.victim_tag u_confirm.u_address.victim_tag"
