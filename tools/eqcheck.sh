#!/bin/bash
# usage: eqcheck.sh TOP NETLIST WORK_DIR RTL_FILES...
set -euo pipefail

top=$1
netlist=$2
work=$3
shift 3

# the checker refuses paths through a symbolic link, and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

libs=$(realpath $LIBERTY_FILES ${MACRO_LIBERTY_FILES:-})

# reference
ref_args=()
for dir in ${RTL_INCLUDE:-}; do ref_args+=(-I "$dir"); done
for define in ${RTL_DEFINES:-}; do ref_args+=(-D "$define"); done
for module in ${BLACKBOXES:-}; do ref_args+=(--blackbox "$module"); done
for port in ${REMOVE_PORTS:-}; do ref_args+=(--remove-port "$port"); done
for lib in $libs; do ref_args+=(--lib "$lib"); done
gatesyn ref --top "$top" --threads "${THREADS:-4}" "${ref_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"

# register polarity
# Every ASAP7 flop of the flow stores the complement of D (its state is read
# out on QN). Left to find that polarity register by register, the checker
# gives no answer on the slice, so each register of the reference is made to
# store the complement too, with D inverted on the way in and Q on the way
# out. Its function stays as it was, and registers then pair by name alone.
if [ "${MODE:-paired}" = "paired" ]; then
  tclsh /dev/stdin "$work/in/ref.v" <<'EOF'
lassign $argv path
set file [open $path]
set lines [split [read $file] "\n"]
close $file

set kept {}
set wires {}
set assigns {}
set cell {}
foreach line $lines {
  if {[regexp {^\s*\\\$(\w+)\s} $line -> kind] && $kind ne "dff" && [regexp -nocase {dff|dlatch|^sr$|^ff$|^mem} $kind]} {
    error "the reference holds a \$$kind cell, which the polarity rewrite does not know"
  }
  if {[regexp {^\s*\\\$dff\s} $line]} {
    set cell [list $line]
    continue
  }
  if {[llength $cell] == 0} {
    if {[string match "endmodule*" $line]} {
      lappend kept {*}$assigns
    }
    lappend kept $line
    continue
  }
  lappend cell $line
  if {![regexp {^\s*\);\s*$} $line]} {
    continue
  }

  set body [join $cell "\n"]
  if {![regexp {\.WIDTH\(32'd(\d+)\)} $body -> width]
      || ![regexp {\n\s*\.D\(([^\n]*)\),\n} $body -> data]
      || ![regexp {\.Q\((\\\S+ |[A-Za-z_][\w$]*)\)} $body -> output]} {
    error "a register of the reference could not be read:\n$body"
  }
  set name [string trim [string trimleft $output "\\"]]
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend wires "  wire $range\\$name\$stored ;" "  wire $range\\$name\$load ;"
  lappend assigns "  assign \\$name\$load = ~$data ;" "  assign \\$name = ~\\$name\$stored ;"
  lappend kept {*}[split [string map [list ".D($data)," ".D(\\$name\$load )," \
    ".Q($output)" ".Q(\\$name\$stored )"] $body] "\n"]
  set cell {}
}

set header [lsearch -regexp $kept {^module\s}]
set kept [linsert $kept [expr {$header + 1}] {*}$wires]
set file [open $path w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "reference: [expr {[llength $wires] / 2}] registers store the complement"
EOF
fi

# candidate
# scan outputs leave the reference above, so they leave the netlist too and
# stay behind as plain wires.
tclsh /dev/stdin "$netlist" "$work/in/netlist.v" "$top" ${REMOVE_PORTS:-} <<'EOF'
lassign $argv source target top
set ports [lrange $argv 3 end]
set file [open $source]
set text [read $file]
close $file
regexp -indices "\\mmodule\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text header list
set kept {}
foreach name [split [string range $text {*}$list] ","] {
  if {[string trim $name] ni $ports} {
    lappend kept [string trim $name]
  }
}
set text [string replace $text {*}$list [join $kept ", "]]
foreach port $ports {
  regsub -all "\\moutput(\[^;\]*\\s$port\\s*;)" $text {wire\1} text
}
set file [open $target w]
puts -nonewline $file $text
close $file
EOF

# The synthesis stages guide the search for registers that were moved or
# joined. With registers paired by name they only send the checker round a
# detour first (18 s against 8 s on the placed slice), so they are left out.
hints=""
if [ "${MODE:-paired}" != "paired" ] && [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# registers
# Stitched chains join flops of differently gated clocks, which the control
# rule takes for crossings that the RTL lacks, so the rule is dropped for such
# a netlist. The scan enable is held low, a live new path would still differ
# at a paired data pin, and plain controls allow only buffers and clock gates
# on a clock.
registers="controls: plain"
if [ "${MODE:-paired}" != "paired" ]; then
  registers="mode: $MODE"
elif grep -q '\.SI(' "$work/in/netlist.v"; then
  registers="$registers
control_rule: off"
fi

quoted_libs=$(printf "'%s', " $libs)
clocks=$(printf "'%s', " ${CLOCKS:-clk})
constants=""
if [ -n "${CONSTANTS:-}" ]; then
  constants="constants: {$(echo "$CONSTANTS" | sed 's/=/: /g; s/ \([^ :]*:\)/, \1/g')}"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
coarse_cells: true
golden_x: ${GOLDEN_X:-free}
clock: [${clocks%, }]
$registers
$constants
$hints
threads: ${THREADS:-4}
budget_wall_s: ${BUDGET_WALL_S:-3600}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
