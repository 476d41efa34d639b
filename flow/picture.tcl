source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $results/$env(STAGE).def
save_image -resolution 0.1 $env(IMAGE)
