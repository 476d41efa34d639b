s/offset = 5'd0;/offset = 5'd1;/
