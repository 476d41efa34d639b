source [file join [file dirname [info script]] common.tcl]

if {[info exists env(STAGE)]} {
  set stage $env(STAGE)
} else {
  set stage 4_scan_stitch
}
read_libraries
read_db $results/$stage.odb
set faults {}

# constraints
# Each mode's file is read after the flow's own, and every name in them must
# match something.
foreach file [list $design.sdc ${design}_func.sdc ${design}_capture.sdc ${design}_shift.sdc] {
  tee -variable text -quiet [list read_sdc $root/constraints/$file]
  foreach line [split $text \n] {
    if {[regexp {not found|does nothing} $line]} {
      lappend faults "$file: $line"
    }
  }
  if {$file eq "$design.sdc"} {
    tee -variable text -quiet {check_setup -verbose}
    foreach line [split $text \n] {
      if {[string match "Warning: *" $line]} {
        lappend faults $line
      }
    }
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is turned [$inst getOrient], off its pins' preferred direction"
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "$stage of $design: [llength $faults] faults"
}
puts "$stage of $design: constraints, macros and supplies clean"
