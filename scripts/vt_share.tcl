set design $env(DESIGN)
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists env(BUILD_DIR)]} {
  set build [file normalize $env(BUILD_DIR)]
} else {
  set build $root/build
}
set slice traversal_slice

set database $build/$design/layout/final.odb
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database

# cell count by threshold
# Fillers, taps and other physical cells carry no logic and stay out, as
# do the macros and the slice copies.
set counts [dict create R 0 L 0 SL 0]
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $slice} {
    incr copies
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "$name [$inst getName] is not placed"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    error "no threshold in the name of $name"
  }
  dict incr counts $threshold
}

proc share {counts} {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    error "no cells counted"
  }
  list $total [expr {100.0 * [dict get $counts SL] / $total}]
}

# the top under check, whose suffix (_eco1) the results folder takes
set top node_addresser
set top_level $top
if {[info exists env(TOP_LEVEL)]} {
  set top_level $env(TOP_LEVEL)
}
if {$top_level ne $top && ![string match ${top}_* $top_level]} {
  error "$top_level is not a folder of the top $top"
}
set results $build/vt_share[string range $top_level [string length $top] end]
file mkdir $results
set report [open $results/$design.txt w]
lassign [share $counts] total percent
set line [format "%-16s %8d cells  RVT %6d  LVT %6d  SLVT %6d  SLVT share %5.2f%%" $design $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $percent]
puts $line
puts $report $line

# whole block
# The slice's own count is read back from its run and added once for each
# copy placed in the top.
set limit 32.0
set status 0
if {$copies > 0} {
  set slice_file $results/$slice.txt
  if {![file readable $slice_file]} {
    error "cannot read $slice_file: run the slice first"
  }
  set channel [open $slice_file]
  set slice_line [gets $channel]
  close $channel
  if {![regexp {RVT +(\d+) +LVT +(\d+) +SLVT +(\d+)} $slice_line -> slice_r slice_l slice_sl]} {
    error "cannot read the counts in $slice_file"
  }
  set block [dict create R [expr {[dict get $counts R] + $copies * $slice_r}] \
    L [expr {[dict get $counts L] + $copies * $slice_l}] SL [expr {[dict get $counts SL] + $copies * $slice_sl}]]
  lassign [share $block] total percent
  set line [format "%-16s %8d cells  RVT %6d  LVT %6d  SLVT %6d  SLVT share %5.2f%% (%d slices and the top)" block $total \
    [dict get $block R] [dict get $block L] [dict get $block SL] $percent $copies]
  puts $line
  puts $report $line
  if {$percent > $limit} {
    puts "FAIL: SLVT share of the block $percent% is over $limit%"
    set status 1
  } else {
    puts "PASS: SLVT share of the block within $limit%"
  }
}
close $report
exit $status
