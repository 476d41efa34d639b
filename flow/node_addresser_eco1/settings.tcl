# The ECO level is the Release 1.1 top with spares wired in, so it keeps the
# top's settings and constraints.
set base_design node_addresser
source $flow_dir/$base_design/settings.tcl
