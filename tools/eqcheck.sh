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

hints=""
if [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Registers are free by default (mode replace), because the layout's scan
# swap and repair keep no one-to-one pairing that the checker can follow on
# the slice. MODE=paired pairs them by name instead: the ASAP7 flops store
# the complement of D, so that needs polarity either and plain controls.
registers="mode: ${MODE:-replace}"
if [ "${MODE:-}" = "paired" ]; then
  registers="polarity: either
controls: plain"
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
