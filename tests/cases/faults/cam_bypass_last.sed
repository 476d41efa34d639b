s/assign join_last = second_after_last;/assign join_last = 1'b0;/
