if {![info exists mode]} {
  set mode flow
}

# clock
# 1.0 GHz grade: 1.000 ns in function and capture, 10 ns scan shift
set core_period 1000
set period [expr {$mode eq "shift" ? 10000 : $core_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
# A partition's timing views are written without drivers, because the model
# would count the driving cell into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A budget is given as a share of the core period and rounded to whole ps.
proc share {fraction} {
  return [expr {round($fraction * $::core_period)}]
}

proc budget {outside delay patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# every port in shift
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.4 * $period}] [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

if {$mode eq "flow"} {
  # Only the flow leaves the test inputs free. They hold still in function
  # and capture and change only while shifting, whose 10 ns period is nine
  # clock periods, so their paths get nine cycles for setup and keep their
  # hold check at the launching edge.
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}
