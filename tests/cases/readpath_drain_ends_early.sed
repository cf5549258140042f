# the deskew sees no write pointer, so during a drain the lane's second_valid, unused there then, carries a new shown word
s/assign second_valid = word_valid && write_gray_core != second_code;/assign second_valid = draining ? from_gray(write_gray_core) != write_pointer_core : word_valid \&\& write_gray_core != second_code;/
s/visible_q\[lane\] <= word_valid\[lane\];/visible_q[lane] <= draining[SUB] ? second_valid[lane] : word_valid[lane];/
