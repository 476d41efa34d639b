# deliberate test bug: a gate before a flop's data pin takes another function
read_db $env(SOURCE)
set db [ord::get_db]
set block [ord::get_db_block]

# Each pair has the same pins, so the swap leaves every net in place.
set twins {NAND2 NOR2 NOR2 NAND2 AND2 OR2 OR2 AND2 AND3 OR3 OR3 AND3
  XOR2 XNOR2 XNOR2 XOR2 AOI21 OAI21 OAI21 AOI21 AOI22 OAI22 OAI22 AOI22}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}

set changed {}
foreach entry [lsort -index 0 $flops] {
  set net [[[lindex $entry 1] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set gate [$iterm getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^([A-Z]+\d+)(x\w+)$} $master -> function rest] || ![dict exists $twins $function]} {
      continue
    }
    set twin [$db findMaster [dict get $twins $function]$rest]
    if {$twin ne "NULL" && [$gate swapMaster $twin]} {
      set changed "[$gate getName] $master [$twin getName]"
      break
    }
  }
  if {$changed ne ""} {
    break
  }
}

if {$changed eq ""} {
  error "no gate before a data pin has a twin of the same pins"
}
puts "changed: $changed"
write_db $env(TARGET)
