set work $env(FLAT_IR_DIR)
set volts $env(SUPPLY_VOLTS)
if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $work/flat.def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# wire and via resistance
# The platform's RC table is in kilohms for a micron of wire or for a cut.
# No Liberty sets those units here, so the table is not sourced but turned
# into ohms a square and a cut on the layers themselves. It stops at M7, so
# M8 and M9 take the sheet resistance of M7, whose straps are of the same
# kind.
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set rc [open $platform/setRC.tcl]
set rc_text [read $rc]
close $rc
foreach {line kind layer kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set found [$tech findLayer $layer]
  if {$kind eq "layer"} {
    set ohms [expr {$kilohms * 1000.0 * [$found getWidth] / $microns}]
  } else {
    set ohms [expr {$kilohms * 1000.0}]
  }
  $found setResistance $ohms
  set sheet($layer) $ohms
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheet(M7)
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "%s %.4g ohm" $layer [[$tech findLayer $layer] getResistance]]
}

# No Liberty is read, so each instance draws exactly the power given to it.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# The database may keep the escapes of the DEF's names, so instances are
# matched by their plain names.
set table [open $work/power.tsv]
set watts [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name power
  dict set watts $name $power
}
close $table
set count 0
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
    incr count
  }
}
if {$count != [dict size $watts]} {
  error "[expr {[dict size $watts] - $count}] instances of the power table are not in the flat layout"
}
puts [format "power of %d instances: %.2f mW" $count [expr {$total * 1e3}]]

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.csv
}
