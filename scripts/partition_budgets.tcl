# What each side of a partition crossing takes, on placed layouts with ideal
# clocks. On the top (with the slices' views): for a slice input the latest
# arrival at the slice pin, for a slice output the time from the pin to the
# top's capturing flop, setup included. On the slice: for an input the time
# from the port to its flop, setup included, for an output the arrival at
# the port.
source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "5_detail_place"}]
read_libraries
read_db $results/$stage.odb
read_constraints
estimate_parasitics -placement

set groups {
  bt_* {bt_*}
  req {req_valid req_line* req_slot*}
  bank {bank_hit_* miss_* bank_valid bank_src* bank_slot* bank_data*}
  lookup {lk_*}
  return {ret_*}
  delivery {dlv_valid dlv_entry*}
  other_in {rst_n link_up start_valid start_ray* start_treelet* start_root* done_credit leaf_credit
    tl_req_credit tl_rsp_* req_credit* mrsp_* inv_start}
  other_out {start_credit done_valid done_ray* done_status* leaf_valid leaf_ray* leaf_line* leaf_count*
    tl_req_valid tl_req_treelet* tl_req_slot* dlv_credit inv_busy overflow_event}
}

set period [expr {$::core_period}]
set window [expr {$period - 30.0}]
set out [open $env(BUDGETS_FILE) w]
set pins_out [open $env(BUDGETS_FILE).pins w]
set slice_level [expr {[llength [get_cells -quiet u_slice0]] == 0}]
set side [expr {$slice_level ? "slice" : "top"}]
puts $out "group\tdirection\tpins\t${side}_worst_ps\t${side}_worst_pin\t${side}_share_percent"
foreach {group patterns} $groups {
  if {$slice_level} {
    foreach direction {input output} {
      set worst -1e9
      set worst_pin {}
      set count 0
      foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
          if {[get_property $port direction] ne $direction} continue
          incr count
          if {$direction eq "input"} {
            set slack [get_property $port slack_max]
            set arrival [get_property $port arrival_max]
            if {$slack eq "" || abs($slack) > 1e6} continue
            set used [expr {$window - $arrival - $slack}]
          } else {
            set used [get_property $port arrival_max]
            if {$used eq "" || abs($used) > 1e6} continue
          }
          puts $pins_out "$group\t[get_full_name $port]\t$used"
          if {$used > $worst} {
            set worst $used
            set worst_pin [get_full_name $port]
          }
        }
      }
      if {$count == 0} continue
      if {$worst_pin eq {}} {
        error "$group $direction: no timed port among $count"
      }
      puts $out [format "%s\t%s\t%d\t%.1f\t%s\t%.1f" $group $direction $count $worst $worst_pin \
        [expr {100.0 * $worst / $period}]]
    }
    continue
  }
  foreach direction {input output} {
    set worst -1e9
    set worst_pin {}
    set count 0
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $slice/$pattern] {
          if {[get_property $pin direction] ne $direction} continue
          incr count
          if {$direction eq "input"} {
            set used [get_property $pin arrival_max]
          } else {
            set required [get_property $pin required_max]
            if {$required eq "" || $required == 1e30 || abs($required) > 1e6} continue
            set used [expr {$window - $required}]
          }
          if {$used ne "" && abs($used) < 1e6} {
            puts $pins_out "$group\t[string range [get_full_name $pin] [string length $slice/] end]\t$used"
          }
          if {$used ne "" && abs($used) < 1e6 && $used > $worst} {
            set worst $used
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
    if {$count == 0} continue
    if {$worst_pin eq {}} {
      error "$group $direction: no timed pin among $count"
    }
    puts $out [format "%s\t%s\t%d\t%.1f\t%s\t%.1f" $group $direction $count $worst $worst_pin \
      [expr {100.0 * $worst / $period}]]
  }
}
close $out
close $pins_out
