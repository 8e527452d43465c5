# Top draw, survivor 4: path_length[2] stuck at 0 in 'path_length + 3'd1'
s/assign move_step = path_length + 3'd1;/assign move_step = {1'b0, path_length[1:0]} + 3'd1;/
