set design $env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
if {[info exists env(BUILD_DIR)]} {
  set build [file normalize $env(BUILD_DIR)]
} else {
  set build $root/build
}
set results $build/$design/layout
file mkdir $results

if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}

source $flow_dir/$design/settings.tcl

# libraries
# Through placement every stage times at the slow corner (SS, 0.63 V, 100 C).
# The SRAM views are typical only and stand in at every corner.
proc read_libraries {{corner slow}} {
  global platform build block_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
  }
  foreach block $block_views {
    read_lef $build/$block/views/$block.lef
  }

  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  foreach block $block_views {
    read_liberty $build/$block/views/${block}_$corner.lib
  }
}

proc read_constraints {} {
  global root design platform
  read_sdc $root/constraints/$design.sdc
  source $platform/setRC.tcl

  # The kit's weak and odd-sized cells stay out as in its own flow, and
  # repairs may bring back no plain flop.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}
}

proc load_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
  read_constraints
}

# Cells added by placement and repair join the supplies here, before each
# save.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  global results
  connect_supplies
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc report_stage {name} {
  global results
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $results/$name.paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $results/$name.hold.rpt
  report_worst_slack -max -digits 1 > $results/$name.summary.rpt
  report_tns -digits 1 >> $results/$name.summary.rpt
  report_design_area >> $results/$name.summary.rpt
}

# floorplan queries
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] {lindex $entry 1}
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
