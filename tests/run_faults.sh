#!/bin/bash
# usage: run_faults.sh NAME SCRIPT LEVEL STAGE INPUT EXPECTED
# The check runs in a copy of the project's root with one input broken, and
# passes here only if it fails with a line that contains EXPECTED. Its own
# scripts are linked, so the copy runs exactly the checks of the project.
set -u
name=$1
script=$2
level=$3
stage=$4
input=$5
expected=$6

project=$(pwd)
build=$(cd -P "${BUILD_DIR:-build}" && pwd)
root=$build/faults/$name
database=$build/$level/layout/$stage.odb
rm -rf "$root"
mkdir -p "$root/flow" "$root/build/$level/layout"
cp -r constraints "$root/"
cp -r "flow/$level" "$root/flow/"
ln -s "$project/flow/common.tcl" "$project/flow/$script.tcl" "$root/flow/"
for views in "$build"/*/views; do
  [ -d "$views" ] || continue
  mkdir -p "$root/build/$(basename "$(dirname "$views")")"
  ln -s "$views" "$root/build/$(basename "$(dirname "$views")")/views"
done

# broken input
case $input in
  database/*)
    if ! SOURCE=$database TARGET=$root/build/$level/layout/$stage.odb $PNR "tests/cases/faults/$input" \
        > "$root/input.log" 2>&1; then
      tail -5 "$root/input.log"
      echo "$name: $input did not run"
      exit 1
    fi
    ;;
  constraints/*)
    ln -s "$database" "$root/build/$level/layout/"
    cat "tests/cases/faults/$input" >> "$root/constraints/${level}_func.sdc"
    ;;
  settings/*)
    ln -s "$database" "$root/build/$level/layout/"
    cat "tests/cases/faults/$input" >> "$root/flow/$level/settings.tcl"
    ;;
  *)
    echo "$name: no kind of input for $input"
    exit 1
    ;;
esac

(cd "$root" && DESIGN=$level STAGE=$stage BUILD_DIR=build $PNR "flow/$script.tcl") > "$root/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "$name: $script.tcl passed a broken input ($input)"
  exit 1
fi
if ! grep -E '^(MISS|FAULT) ' "$root/check.log" | grep -F -q -- "$expected"; then
  tail -5 "$root/check.log"
  echo "$name: $script.tcl failed (exit $status) without a line containing '$expected'"
  exit 1
fi
echo "$name: $script.tcl failed as expected: $(grep -E '^(MISS|FAULT) ' "$root/check.log" | grep -F -m 1 -- "$expected")"
