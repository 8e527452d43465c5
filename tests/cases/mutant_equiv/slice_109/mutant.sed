# Slice draw, control survivor 109: '|class_answer' stuck at 1 in the slice's update_status_valid
s/update_status_valid <= |class_answer;/update_status_valid <= 1'b1;/
