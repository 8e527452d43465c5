# The confirm counts four path steps for every MOVE_READ, so its victim hold is stale after the first step
s/assign move_step = path_length + 3'd1;/assign move_step = path_length + 3'd4;/
