#!/bin/bash
# usage: eqcheck_points.sh WORK_DIR [full]
# Compares WORK_DIR/in/golden.v with WORK_DIR/in/candidate.v, two gate
# netlists of the top with registers paired by name, and writes
# WORK_DIR/report.json. Without "full" it only lists the points that differ.
set -euo pipefail

work=$(cd -P "$1" && pwd)
search=""
if [ "${2:-}" != "full" ]; then
  search="search: points"
fi

libs=$(realpath $LIBERTY_FILES $MACRO_LIBERTY_FILES)
quoted_libs=$(printf "'%s', " $libs)

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '${TOP:-node_addresser}'
verilog_design2_top: '${TOP:-node_addresser}'
liberty_files: [${quoted_libs%, }]
clock: ['clk']
registers: paired
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$search
threads: ${THREADS:-4}
budget_wall_s: ${BUDGET_WALL_S:-900}
max_reported_differences: 1000
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
rm -f report.json
eqcheck --config job.yaml > run.log 2>&1 || true
test -s report.json
