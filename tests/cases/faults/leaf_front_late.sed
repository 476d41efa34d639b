s/assign front_free = ~front_valid | (fire & group_done);/assign front_free = ~front_valid;/
s/assign others = |count\[4:1\];/assign others = |count;/
s/stored\[head + 4'd1\]/stored[head]/
s/front_valid <= others | add;/front_valid <= others | add; if (fire \&\& group_done) front_valid <= 1'b0;/
