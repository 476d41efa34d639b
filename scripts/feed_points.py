#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
FIRST_BUMP = 25.0
# Pad side assumed for every bump, in um. The package fixes only the pitch.
PAD = 18.0
MINIMUM_STRAPS = 2


class Failure(Exception):
    pass


# bump straps from the grid's DEF
def read_straps(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(
        r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    start = text.find("\nSPECIALNETS")
    if start < 0:
        raise Failure(f"{path} has no SPECIALNETS")
    body = text[start:text.index("\nEND SPECIALNETS", start)]
    straps = {}
    for chunk in re.split(r"\n\s*- ", body)[1:]:
        net = chunk.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", chunk):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            half_width = int(width) / units / 2
            if layer == "M9":
                straps.setdefault((net, layer), []).append((x0, half_width, min(y0, y1), max(y0, y1)))
            else:
                straps.setdefault((net, layer), []).append((y0, half_width, min(x0, x1), max(x0, x1)))
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            if (net, layer) not in straps:
                raise Failure(f"{path} has no {layer} straps on {net}")
    return die, straps


# crossings of a bump's own M9 and M8 straps wholly under its pad
def feed_points(die, straps, pad):
    half = pad / 2
    sources = {"VDD": [], "VSS": []}
    i = 0
    while FIRST_BUMP + BUMP_PITCH * i + half <= die[2]:
        j = 0
        while FIRST_BUMP + BUMP_PITCH * j + half <= die[3]:
            x = FIRST_BUMP + BUMP_PITCH * i
            y = FIRST_BUMP + BUMP_PITCH * j
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            columns = sorted({position for position, half_width, low, high in straps[(net, "M9")]
                              if abs(position - x) + half_width <= half and low <= y - half and high >= y + half})
            rows = sorted({position for position, half_width, low, high in straps[(net, "M8")]
                           if abs(position - y) + half_width <= half and low <= x - half and high >= x + half})
            if len(columns) < MINIMUM_STRAPS or len(rows) < MINIMUM_STRAPS:
                raise Failure(f"the {net} bump at ({x:g}, {y:g}) covers {len(columns)} M9 and {len(rows)} M8 straps "
                              f"of its net, fewer than {MINIMUM_STRAPS}")
            sources[net] += [(column, row) for column in columns for row in rows]
            j += 1
        i += 1
    return sources


def toml_lists(sources):
    lines = []
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:g}, {y:g}]' for x, y in sources[net]]
        rows = [", ".join(points[start:start + 4]) for start in range(0, len(points), 4)]
        lines.append(f"sources.{net} = [\n  " + ",\n  ".join(rows) + "\n]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="bump feed points of the top's grid for the sign-off configuration")
    parser.add_argument("def_file", help="a DEF of the top that holds its grid (the floorplan's will do)")
    parser.add_argument("--pad", type=float, default=PAD, help=f"pad side in um (default {PAD:g})")
    parser.add_argument("--write", metavar="TOML", help="replace the sources lists in this configuration")
    args = parser.parse_args()
    try:
        die, straps = read_straps(args.def_file)
        sources = feed_points(die, straps, args.pad)
        text = toml_lists(sources)
        if args.write:
            config = Path(args.write)
            old = config.read_text()
            new, count = re.subn(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", lambda match: text,
                                 old, flags=re.M | re.S)
            if count != 1:
                raise Failure(f"{config} holds no sources.VDD list followed by sources.VSS")
            config.write_text(new)
        else:
            sys.stdout.write(text)
        bumps = {net: len({(round((x - FIRST_BUMP) / BUMP_PITCH), round((y - FIRST_BUMP) / BUMP_PITCH))
                           for x, y in points}) for net, points in sources.items()}
        print(f"feed points: VDD {len(sources['VDD'])} under {bumps['VDD']} bumps, "
              f"VSS {len(sources['VSS'])} under {bumps['VSS']} bumps, pad {args.pad:g} um", file=sys.stderr)
        return 0
    except (Failure, OSError, ValueError, AttributeError) as error:
        print(f"feed points: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
