s/assign join_now = second_as_third \& alloc_valid;/assign join_now = 1'b0;/
