#!/bin/bash
# usage: patch_synth.sh TOP NETLIST "CELLS" SOURCE
# Maps a small patch onto the named cells alone, for an ECO on spare cells.
set -euo pipefail

top=$1
netlist=$2
keep=$3
source=$4

args=()
for lib in $LIBERTY_FILES; do
  args+=(--lib "$lib")
  for cell in $(zcat -f "$lib" | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'); do
    case " $keep " in
      *" $cell "*) ;;
      *) args+=(--dont-use "$cell") ;;
    esac
  done
done

gatesyn --top "$top" --threads 1 --same-polarity "${args[@]}" -o "$netlist" "$source"
