# An error answer neither gives its node-line credit back nor closes the
# delivery credit that it spent.
s/ + {5'd0, wait_failed}//
s/ - {1'b0, delivery} - {1'b0, wait_failed}/ - {1'b0, delivery}/
