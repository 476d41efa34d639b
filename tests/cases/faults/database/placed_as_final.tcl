# deliberate test bug: the placed slice (49% before its clock tree and hold
# buffers) handed in as the final database, which must fail the final window
read_db [file join [file dirname $env(SOURCE)] 5_detail_place.odb]
write_db $env(TARGET)
