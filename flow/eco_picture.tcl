source [file join [file dirname [info script]] common.tcl]

# the change's region, its nets highlighted, without the supply meshes
read_libraries
read_def $results/final.def

set channel [open $results/eco.nets]
set nets [split [string trim [read $channel]] "\n"]
close $channel
foreach name $nets {
  gui::highlight_net $name 0
}

save_image -resolution $env(RESOLUTION) -area $env(AREA) -display_option {Nets/Power false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Ground false} $env(IMAGE)
