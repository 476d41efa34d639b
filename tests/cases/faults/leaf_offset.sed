s/assign below\[5\] = below\[4\] + {3'd0, lines\[4\]};/assign below[5] = below[4] + {3'd0, lines[4]} + 5'd1;/
