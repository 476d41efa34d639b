set top $env(TOP)
set build_dir $env(BUILD_DIR)
file mkdir $build_dir

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or THREADS 4]

# libraries
# the first file sets the time unit, so the standard cells (ps) are read ahead
# of the macro views (ns).
read_liberty {*}$env(LIBERTY_FILES)
if {[env_or MACRO_LIBERTY_FILES ""] ne ""} {
  read_liberty {*}$env(MACRO_LIBERTY_FILES)
}
read_lef {*}$env(LEF_FILES)

# only flops with a scan twin may be used, so the scan swap can replace each
# one by SDFH or SDFL. DFFHQx4 and DFFLQx4 drive Q where the scan cells drive
# QN, and DFFASRHQNx1 has asynchronous pins that no scan cell offers.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources
foreach dir [env_or RTL_INCLUDE ""] {
  read_rtl -include $dir
}
foreach define [env_or RTL_DEFINES ""] {
  read_rtl -define $define
}
foreach module [env_or BLACKBOXES ""] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(RTL_FILES)

# registers keep their names, values and polarity so that the sign-off RTL
# check and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# instantiated clock gates
# one that is always enabled would otherwise be removed.
set gates [get_cells -hierarchical -filter "defined(liberty_cell) && ref_name =~ ICGx*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# a higher leak_price (0.04 by default) moves cells from SLVT to LVT and RVT
if {[env_or SYNTH_FIGURES ""] ne ""} {
  set_layout_estimate -figures $env(SYNTH_FIGURES)
}

synthesize -stages $build_dir/stages

report_results > $build_dir/results.txt
report_cell_usage -flat > $build_dir/cells.txt
report_estimate > $build_dir/estimate.txt
report_checks -path_count 20 > $build_dir/paths.txt
report_self_check > $build_dir/self_check.txt

# threshold mix
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [llength [get_cells *]]
set share [open $build_dir/vt_share.txt w]
dict for {vt count} $counts {
  puts $share [format "%-6s %7d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $share

write_netlist $env(NETLIST)
