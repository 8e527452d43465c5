# Confirm draw, survivor 12: step 1's held good bit of entry 1 stuck at 1, which the hazards run catches
s/assign step_good\[s\] = good_hold;/assign step_good[s] = good_hold | ((s == 1) ? 2'b10 : 2'b00);/
