# Confirm draw, survivor 13: bit 22 of step 4's victim stuck at 0
s/assign step_victim\[s\] = step_victim_entry\[s\] ? step_word\[s\]\[127:64\] : step_word\[s\]\[63:0\];/assign step_victim[s] = (step_victim_entry[s] ? step_word[s][127:64] : step_word[s][63:0]) \& ~((s == 4) ? (64'(1) << 22) : 64'd0);/
