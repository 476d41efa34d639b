source [file join [file dirname [info script]] common.tcl]

# A resolution in um a pixel; about 0.75 gives the small pictures of runs/.
set resolution 0.1
if {[info exists env(RESOLUTION)]} {
  set resolution $env(RESOLUTION)
}
read_libraries
read_def $results/$env(STAGE).def

# The supply meshes cover the whole die, so they are left out.
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $env(IMAGE)
