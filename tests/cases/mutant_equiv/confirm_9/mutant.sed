# Confirm draw, survivor 9: path_word[0][63] inverted in '~path_word[j][63]' of path_free_entry
s/assign path_free_entry\[j\] = ~(path_good\[j\]\[0\] & ~path_word\[j\]\[63\]);/assign path_free_entry[j] = ~(path_good[j][0] \& ~(path_word[j][63] ^ (j == 0)));/
