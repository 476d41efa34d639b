s/assign held = .*;/assign held = 64'd0;/
