# A delivery credit only out of a second spare node-line credit, and
# requests free to take the last one.
s/assign dlv_grant = dlv_room & line_open;/assign dlv_grant = dlv_room \& (|line_credits[5:1]);/
s/assign request_open = .*;/assign request_open = line_open;/
