#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="write a DEF of a layout's outline, rows, macros and pins only")
parser.add_argument("source", help="a final or floorplan DEF")
parser.add_argument("out")
parser.add_argument("--title", required=True, help="what the pins are, for the file's first line")
args = parser.parse_args()

text = open(args.source).read()
kept = []
for key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS DISTANCE MICRONS", "DIEAREA"):
    match = re.search(rf"^{key} .*;$", text, re.M)
    if not match:
        sys.exit(f"{args.source}: no {key} line")
    kept.append(match.group(0))
rows = re.findall(r"^ROW .*;$", text, re.M)
if not rows:
    sys.exit(f"{args.source}: no ROW lines")
components = re.search(r"^COMPONENTS \d+ ;$.*?^END COMPONENTS$", text, re.M | re.S)
if not components:
    sys.exit(f"{args.source}: no COMPONENTS section")
macros = [line for line in components.group(0).splitlines()
          if re.match(r"^    - \S+ (traversal_slice|fakeram\S*) ", line)]
pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
if not pins:
    sys.exit(f"{args.source}: no PINS section")
count = int(pins.group(0).split()[1])
found = len(re.findall(r"^    - ", pins.group(0), re.M))
if found != count:
    sys.exit(f"{args.source}: PINS says {count}, {found} found")

with open(args.out, "w") as out:
    out.write(f"# {args.title}\n")
    out.write("# written by scripts/pins_def.py from the layout's DEF: outline, rows, macros and pins only\n")
    out.write("\n".join(kept[:5]) + "\n\n" + kept[5] + "\n\n" + "\n".join(rows) + "\n\n")
    out.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\n\n")
    out.write(pins.group(0) + "\n\nEND DESIGN\n")
print(f"{args.out}: {len(macros)} macros, {count} pins")
