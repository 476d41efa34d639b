#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE = "traversal_slice"
TOP = "node_addresser"
SUPPLY_VOLTS = 0.7
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
ENVELOPE = "envelope"
# The SRAMs' powers are the grade's, read from each level's limits: an SRAM
# of a slice copy takes the slice's figure, one of the top the top's.
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}
STRAP_UM = 2.0
PIXEL_UM = 2.0
ZOOM = 2
CELL_POWER = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")

# the east end of the spine: the AXI read manager, the fill buffer and its
# two SRAMs, by their instance names in the top
REGION = re.compile(r"^u_(axi|fill|fill_lo|fill_hi)[./]")
REGION_SHARE = 0.02

# whether x and whether y is mirrored
ORIENTATIONS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
NAMES = {flips: name for name, flips in ORIENTATIONS.items()}


class Failure(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def read_masters(lefs):
    masters = {}
    for lef in lefs:
        text = read(lef)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise Failure(f"{lef}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    return masters


def section(text, name, path):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


# DEF reading
def read_def(path):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    vias = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+(.*?);", section(text, "VIAS", path), re.M | re.S):
        vias[name] = " ".join(body.split())
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?)\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)(.*?);", re.M | re.S)
    body = section(text, "COMPONENTS", path)
    for match in pattern.finditer(body):
        name, master, _, status, x, y, orientation, _ = match.groups()
        components.append((name, master, status, int(x), int(y), orientation))
    if len(components) != body.count(";"):
        raise Failure(f"{path}: {body.count(';') - len(components)} components are not placed or not read")
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+(.*?);", section(text, "SPECIALNETS", path), re.M | re.S):
        header, _, wiring = body.partition("+ ROUTED")
        if "+ FIXED" in header or "+ COVER" in header or "+ POLYGON" in body or "+ RECT" in body:
            raise Failure(f"{path}: special net {name} holds wiring that is not read")
        nets[name] = [line.strip() for line in ("+ ROUTED" + wiring).splitlines() if line.strip()]
    return units, die, vias, components, nets


# placement of a slice copy
def transform(point, origin, size, flips):
    x, y = point
    return (origin[0] + (size[0] - x if flips[0] else x), origin[1] + (size[1] - y if flips[1] else y))


def check_symmetric(name, definition):
    if re.search(r"\+\s*(OFFSET|ORIGIN|PATTERN|MASK)\b", definition):
        raise Failure(f"via {name} is offset or patterned, so a mirrored copy would move it")
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition)
    shapes = {(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in rects}
    for layer, x0, y0, x1, y1 in shapes:
        if (layer, -x1, y0, -x0, y1) not in shapes or (layer, x0, -y1, x1, -y0) not in shapes:
            raise Failure(f"via {name} is not symmetric, so a mirrored copy would move it")


def copy_wiring(lines, origin, size, flips, via_prefix, own_vias):
    copied = []
    for line in lines:
        line = re.sub(r"^\+ ROUTED\s+", "NEW ", line)
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if re.search(r"\(\s*[^()]*\*", line) or re.search(r"\(\s*-?\d+\s+-?\d+\s+-?\d+\s*\)", line):
            raise Failure(f"special wiring not read: {line}")
        head = line.split("(")[0]
        moved = [transform((int(x), int(y)), origin, size, flips) for x, y in points]
        tail = line.rsplit(")", 1)[1].strip()
        via = f" {via_prefix}{tail}" if tail in own_vias else f" {tail}" if tail else ""
        copied.append(head + " ".join(f"( {x} {y} )" for x, y in moved) + via)
    return copied


def build_flat_def(build, top_level, masters, path):
    top_units, top_die, top_vias, top_components, top_nets = read_def(build / top_level / "layout" / "final.def")
    slice_units, slice_die, slice_vias, slice_components, slice_nets = read_def(build / SLICE / "layout" / "final.def")
    if top_units != slice_units:
        raise Failure("the slice and the top differ in DEF units")
    slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
    if slice_die[0] or slice_die[1]:
        raise Failure("the slice's die does not start at its origin")
    for name, definition in slice_vias.items():
        check_symmetric(name, definition)

    components = []
    copies = []
    for name, master, status, x, y, orientation in top_components:
        if master == SLICE:
            if orientation not in ORIENTATIONS:
                raise Failure(f"{name} is placed {orientation}, which is not read")
            copies.append((name, (x, y), ORIENTATIONS[orientation]))
            continue
        if master not in masters:
            raise Failure(f"no LEF gives {master}")
        if masters[master][2] in PHYSICAL_CLASSES:
            continue
        components.append(f"- {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    if len(copies) != 4:
        raise Failure(f"{len(copies)} slice copies in the top, not 4")

    units = top_units
    wiring = {net: list(lines) for net, lines in top_nets.items()}
    for copy, origin, flips in copies:
        for name, master, status, x, y, orientation in slice_components:
            if master not in masters:
                raise Failure(f"no LEF gives {master}")
            width, height, kind = masters[master]
            if kind in PHYSICAL_CLASSES:
                continue
            if orientation not in ORIENTATIONS:
                raise Failure(f"{name} is placed {orientation}, which is not read")
            corners = [transform(corner, origin, slice_size, flips)
                       for corner in ((x, y), (x + round(width * units), y + round(height * units)))]
            lower = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]))
            cell_flips = ORIENTATIONS[orientation]
            turned = NAMES[(cell_flips[0] ^ flips[0], cell_flips[1] ^ flips[1])]
            components.append(f"- {copy}/{name} {master} + {status} ( {lower[0]} {lower[1]} ) {turned} ;")
        for net, lines in slice_nets.items():
            if net not in wiring:
                raise Failure(f"the top has no special net {net}")
            wiring[net] += copy_wiring(lines, origin, slice_size, flips, f"{copy}_", slice_vias)

    vias = [f"- {name} {definition} ;" for name, definition in top_vias.items()]
    for copy, origin, flips in copies:
        vias += [f"- {copy}_{name} {definition} ;" for name, definition in slice_vias.items()]

    uses = {"VDD": "POWER", "VSS": "GROUND"}
    with open(path, "w") as out:
        out.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        out.write(f"DESIGN {TOP} ;\nUNITS DISTANCE MICRONS {units} ;\n")
        out.write(f"DIEAREA ( {top_die[0]} {top_die[1]} ) ( {top_die[2]} {top_die[3]} ) ;\n")
        out.write(f"VIAS {len(vias)} ;\n" + "\n".join(vias) + "\nEND VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"SPECIALNETS {len(wiring)} ;\n")
        for net, lines in wiring.items():
            if net not in uses:
                raise Failure(f"special net {net} is not a supply of the block")
            out.write(f"- {net} ( * {net} ) + USE {uses[net]}\n  + ROUTED " + lines[0][len("+ ROUTED"):].strip() + "\n")
            out.write("\n".join(f"  {line}" for line in lines[1:]) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    return units, top_die, [copy for copy, origin, flips in copies], top_components, slice_components


# power
# Each slice copy draws the power of the one that the workload names, cell
# by cell. The SRAMs draw fixed estimates, since their views have no power
# model.
def power_folder(build, level, workload, default):
    return build / "signoff" / (level if workload == default else f"{level}_{workload}")


# A table is taken only from a power run of the named workload on the layout
# that is analysed, and must add up to the cell power that its run reported.
def read_power(folder, workload, components, masters, level, layout):
    path = folder / "power" / "instances.tsv"
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: not a table of instance power")
    table = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            table[fields[0]] = float(fields[5])
        except ValueError:
            raise Failure(f"{path}: cannot read {line}")

    report_path = folder / "report.json"
    try:
        report = json.loads(read(report_path))
        check = report["checks"]["power"]
        total = next(item["text"] for item in check["items"] if item["name"] == "total")
        cell_mw = sum(report["figures"][name] for name in CELL_POWER)
        layout_hash = report["inputs"][f"build/{level}/layout/final.def"]
        window = next(note for note in check["notes"] if note.startswith("activity is counted from"))
    except (ValueError, KeyError, TypeError, StopIteration):
        raise Failure(f"{report_path} gives no power total, cell power, window or layout")
    if f" on the run test={workload}," not in total:
        raise Failure(f"{path} is not of the workload test={workload}: {total}")
    if hashlib.sha256(layout.read_bytes()).hexdigest() != layout_hash:
        raise Failure(f"{path} was made on another layout than {layout}")
    table_mw = sum(table.values()) * 1e3
    if abs(table_mw - cell_mw) > 1e-3 * cell_mw:
        raise Failure(f"{path} adds up to {table_mw:.2f} mW, but its run reported {cell_mw:.2f} mW")

    logic = {plain(name) for name, master, *_ in components
             if master in masters and masters[master][2] not in PHYSICAL_CLASSES and masters[master][2] != "BLOCK"}
    missing = logic - table.keys()
    if missing:
        raise Failure(f"{path} has no power for {len(missing)} cells of the {level} layout (first {sorted(missing)[0]}); it is older than the layout")
    return table, window.removeprefix("activity is counted ")


def write_power(path, top_components, slice_components, copies, masters, top_power, slice_power, sram_mw):
    rows = []
    sram_watts = 0.0
    cell_watts = 0.0
    for prefix, level, components, table in [("", TOP, top_components, top_power)] + \
            [(f"{copy}/", SLICE, slice_components, slice_power) for copy in copies]:
        for name, master, *_ in components:
            if master == SLICE or masters[master][2] in PHYSICAL_CLASSES:
                continue
            if master.startswith("fakeram"):
                if master not in sram_mw[level]:
                    raise Failure(f"the {level} limits give no power for the SRAM {master}")
                watts = sram_mw[level][master] / 1e3
                sram_watts += watts
            else:
                watts = table[plain(name)]
                cell_watts += watts
            rows.append(f"{prefix}{plain(name)}\t{watts * POWER_SCALE:.6e}")
    Path(path).write_text("\n".join(rows) + "\n")
    return cell_watts, sram_watts


# sign-off configurations
# A configuration and the files that it includes add up, and none may give
# a key that another gives, so each setting is taken from the one file of
# the chain that holds it.
def configuration_chain(name):
    files = []
    pending = [name]
    while pending:
        current = pending.pop(0)
        if current in (path for path, data in files):
            raise Failure(f"{current} is included twice from {name}")
        try:
            data = tomllib.loads(read(ROOT / current))
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{current}: {error}")
        files.append((current, data))
        included = data.get("include", [])
        pending += [included] if isinstance(included, str) else included
    return files


def setting(files, keys):
    found = []
    for path, data in files:
        value = data
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                break
            value = value[key]
        else:
            found.append((path, value))
    if not found:
        raise Failure(f"{files[0][0]} and the files that it includes give no {'.'.join(keys)}")
    if len(found) > 1:
        raise Failure(f"{'.'.join(keys)} is given by both {found[0][0]} and {found[1][0]}")
    return found[0]


# A table that several files of the chain add to, such as power.macro_mw:
# their entries add up, and none may give an entry that another gives.
def merged(files, keys):
    entries = {}
    origin = {}
    for path, data in files:
        value = data
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                break
            value = value[key]
        else:
            if not isinstance(value, dict):
                raise Failure(f"{path}: {'.'.join(keys)} is not a table")
            for name, entry in value.items():
                if name in entries:
                    raise Failure(f"{'.'.join(keys)}.{name} is given by both {origin[name]} and {path}")
                entries[name] = entry
                origin[name] = path
    if not entries:
        raise Failure(f"{files[0][0]} and the files that it includes give no {'.'.join(keys)}")
    return entries, sorted(set(origin.values()))


# feed points
def write_sources(files, net, path):
    config, sources = setting(files, ("power", "sources", net))
    # Each feed point is a square of the M9 strap width at the crossing.
    lines = []
    for layer, x, y in sources:
        if layer != "M9":
            raise Failure(f"{config}: a source of {net} on {layer}, not on the M9 bump straps")
        lines.append(f"{x}, {y}, {STRAP_UM}, {0.0 if net == 'VSS' else SUPPLY_VOLTS}")
    Path(path).write_text("\n".join(lines) + "\n")
    return [(x, y) for layer, x, y in sources], config


# IR maps
# Each pixel holds the worst drop of the cells in it, on a scale from none
# to the limit, so that the two rails and later runs read alike.
def colour(fraction):
    stops = [(0.0, (20, 40, 140)), (0.35, (30, 160, 200)), (0.6, (90, 190, 60)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_voltages(path, net):
    text = read(path)
    lines = text.splitlines()
    if not lines or not lines[0].startswith("Instance,Terminal,Layer,X location,Y location,Voltage"):
        raise Failure(f"{path}: not a voltage file")
    drops = []
    for line in lines[1:]:
        parts = line.rsplit(",", 5)
        if len(parts) != 6:
            raise Failure(f"{path}: cannot read {line}")
        instance, terminal, layer, x, y, volts = parts
        try:
            drop = SUPPLY_VOLTS - float(volts) if net == "VDD" else float(volts)
            drops.append((drop, plain(instance), float(x), float(y)))
        except ValueError:
            raise Failure(f"{path}: cannot read {line}")
    if not drops:
        raise Failure(f"{path} holds no voltages")
    return drops


# 5 x 7 glyphs for the scale's labels, a row of five bits a line
GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11110", "00001", "00001", "01110", "00001", "00001", "11110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    "%": ("11000", "11001", "00010", "00100", "01000", "10011", "00011"),
    "m": ("00000", "00000", "11010", "10101", "10101", "10101", "10101"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    " ": ("00000",) * 7,
}
BAR_PIXELS = 14
LABEL_PIXELS = 6 * 14 + 8
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def text(canvas, width, column, row, label, ink):
    for offset, char in enumerate(label):
        for line, bits in enumerate(GLYPHS[char]):
            for bit, value in enumerate(bits):
                if value == "1":
                    canvas[(row + line) * width + column + 6 * offset + bit] = ink


# The map, then a colour bar in mV and in percent of the supply, with the
# net's bumps as white squares ringed in black and the fill and AXI region
# outlined in white.
def draw(drops, die_um, limit, bumps, region, path):
    columns = int(die_um[0] / PIXEL_UM) + 1
    rows = int(die_um[1] / PIXEL_UM) + 1
    worst = [None] * (columns * rows)
    for drop, instance, x, y in drops:
        column = min(int(x / PIXEL_UM), columns - 1)
        row = rows - 1 - min(int(y / PIXEL_UM), rows - 1)
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    map_width = columns * ZOOM
    height = rows * ZOOM
    width = map_width + 8 + BAR_PIXELS + LABEL_PIXELS
    canvas = [WHITE] * (width * height)
    for index, value in enumerate(worst):
        pixel = (40, 40, 40) if value is None else colour(value / limit)
        row, column = divmod(index, columns)
        for dy in range(ZOOM):
            start = (row * ZOOM + dy) * width + column * ZOOM
            canvas[start:start + ZOOM] = [pixel] * ZOOM

    left, right = (int(value / PIXEL_UM * ZOOM) for value in (region[0], region[2]))
    upper, lower = (height - 1 - int(value / PIXEL_UM * ZOOM) for value in (region[3], region[1]))
    for column in range(left, right + 1):
        canvas[upper * width + column] = canvas[lower * width + column] = WHITE
    for row in range(upper, lower + 1):
        canvas[row * width + left] = canvas[row * width + right] = WHITE

    for x, y in bumps:
        centre = (int(x / PIXEL_UM * ZOOM), height - 1 - int(y / PIXEL_UM * ZOOM))
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                column, row = centre[0] + dx, centre[1] + dy
                if 0 <= column < map_width and 0 <= row < height:
                    canvas[row * width + column] = BLACK if max(abs(dx), abs(dy)) == 2 else WHITE

    bar = map_width + 8
    top, bottom = 4, height - 5
    for row in range(top, bottom + 1):
        shade = colour((bottom - row) / (bottom - top))
        canvas[row * width + bar:row * width + bar + BAR_PIXELS] = [shade] * BAR_PIXELS
    ticks = 6
    for tick in range(ticks + 1):
        volts = limit * tick / ticks
        row = bottom - round((bottom - top) * tick / ticks)
        canvas[row * width + bar + BAR_PIXELS:row * width + bar + BAR_PIXELS + 3] = [BLACK] * 3
        label = f"{volts * 1e3:4.1f} mV {100 * volts / SUPPLY_VOLTS:4.2f}%"
        text(canvas, width, bar + BAR_PIXELS + 5, min(max(row - 3, 0), height - 7), label, BLACK)

    write_png(path, width, height, canvas)
    return width, height


# The region is the box from the 2nd to the 98th percentile of the outlines
# of its cells on each axis, widened to hold its SRAMs whole, so that the few
# cells placed out at the crossbar do not stretch it over the spine.
def region_box(components, masters, units):
    cells, macros = [], []
    for name, master, status, x, y, orientation in components:
        if not REGION.match(plain(name)):
            continue
        if master not in masters:
            raise Failure(f"no LEF gives {master}")
        width, height, kind = masters[master]
        if kind in PHYSICAL_CLASSES:
            continue
        if orientation not in ORIENTATIONS:
            raise Failure(f"{name} is placed {orientation}, which is not read")
        box = (x / units, y / units, x / units + width, y / units + height)
        (macros if kind == "BLOCK" else cells).append(box)
    if not cells or len(macros) != 2:
        raise Failure(f"the top holds {len(cells)} cells and {len(macros)} SRAMs of the fill buffer and AXI read manager, not some and 2")

    def share(side, fraction):
        values = sorted(box[side] for box in cells)
        return values[round(fraction * (len(values) - 1))]

    return (min([share(0, REGION_SHARE)] + [box[0] for box in macros]),
            min([share(1, REGION_SHARE)] + [box[1] for box in macros]),
            max([share(2, 1 - REGION_SHARE)] + [box[2] for box in macros]),
            max([share(3, 1 - REGION_SHARE)] + [box[3] for box in macros])), len(cells)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def per_cell(drops):
    worst = {}
    for drop, instance, x, y in drops:
        if instance not in worst or drop > worst[instance][0]:
            worst[instance] = (drop, x, y)
    return worst


def main():
    parser = argparse.ArgumentParser(description="flat static IR of the block through the slices")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", str(ROOT / "build")))
    parser.add_argument("--top-level", default=os.environ.get("TOP_LEVEL", TOP),
                        help=f"folder of the top's layout, {TOP} or an ECO of it")
    parser.add_argument("--mix", action="append", dest="mixes",
                        help="testbench run whose power is analysed and compared with the sign-off workload's "
                             "(default: fill_virus)")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    # An ECO of the top, in a folder such as node_addresser_eco1, keeps the
    # module name and writes to flat_ir_eco1.
    top_level = args.top_level
    if top_level != TOP and not top_level.startswith(f"{TOP}_"):
        print(f"FLAT IR FAIL: {top_level} is not a folder of the top {TOP}")
        return 1
    work = build / f"flat_ir{top_level[len(TOP):]}"
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.iterdir():
        if stale.is_dir() and not stale.is_symlink():
            shutil.rmtree(stale)
        else:
            stale.unlink()

    try:
        layout_tool = os.environ.get("PNR")
        if not layout_tool:
            raise Failure("PNR must name the layout tool")
        lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [platform / "lef" / f"{sram}.lef" for sram in SRAMS]
        masters = read_masters(lefs)
        chains = {level: configuration_chain(f"signoff/{level}.toml") for level in (SLICE, top_level)}
        sram_mw = {}
        for level, files in chains.items():
            figures, configs = merged(files, ("power", "macro_mw"))
            figures = {name: value for name, value in figures.items() if name in SRAMS}
            if not figures or not all(isinstance(value, (int, float)) and value > 0 for value in figures.values()):
                raise Failure(f"{', '.join(configs)}: power.macro_mw gives no positive SRAM figures")
            sram_mw[TOP if level == top_level else SLICE] = figures
            print(f"{level}: SRAM powers from {', '.join(configs)}: "
                  + ", ".join(f"{name} {value} mW" for name, value in sorted(figures.items())))
        defaults = set()
        for level, files in chains.items():
            config, workload = setting(files, ("vars", "workload"))
            print(f"{level}: sign-off workload {workload} from {config}")
            defaults.add(workload)
        if len(defaults) != 1:
            raise Failure(f"the two levels are signed off under different workloads: {sorted(defaults)}")
        default = defaults.pop()
        workloads = [default] + (args.mixes or ["fill_virus"])
        if len(set(workloads)) != len(workloads):
            raise Failure("a workload is named twice")

        slice_def = build / SLICE / "layout" / "final.def"
        top_def = build / top_level / "layout" / "final.def"
        if slice_def.exists() and top_def.exists() and slice_def.stat().st_mtime > top_def.stat().st_mtime:
            print(f"note: {slice_def} is newer than {top_def}, so the top may have been laid out on an earlier slice")
        start = time.time()
        units, die, copies, top_components, slice_components = build_flat_def(build, top_level, masters, work / "flat.def")
        print(f"flat layout: {len(copies)} slice copies merged into the top in {time.time() - start:.0f} s")
        region, region_cells = region_box(top_components, masters, units)
        print(f"fill and AXI region: ({region[0]:.1f}, {region[1]:.1f}) to ({region[2]:.1f}, {region[3]:.1f}) um, "
              f"from {region_cells} cells and the 2 fill-buffer SRAMs")

        bumps = {}
        for net in ("VDD", "VSS"):
            bumps[net], config = write_sources(chains[top_level], net, work / f"{net}.vsrc")
            print(f"{net}: {len(bumps[net])} feed points from {config}")

        # every table is read before the first analysis, so that a bad one fails at once
        tables = {}
        for workload in workloads:
            folder = work / workload
            folder.mkdir()
            slice_power, slice_window = read_power(power_folder(build, SLICE, workload, default), workload,
                                                   slice_components, masters, SLICE, slice_def)
            top_power, top_window = read_power(power_folder(build, top_level, workload, default), workload,
                                               top_components, masters, top_level, top_def)
            print(f"{workload}: slice activity {slice_window}, top activity {top_window}")
            tables[workload] = (top_power, slice_power)

        # The power virus is the worse of the workloads at each cell, so the
        # envelope takes each cell's largest power over them.
        envelope = tuple({name: max(tables[workload][side].get(name, 0.0) for workload in workloads)
                          for name in tables[default][side]} for side in (0, 1))
        tables[ENVELOPE] = envelope
        workloads.append(ENVELOPE)
        (work / ENVELOPE).mkdir()
        for workload in workloads:
            top_power, slice_power = tables[workload]
            cell_watts, sram_watts = write_power(work / workload / "power.tsv", top_components, slice_components,
                                                 copies, masters, top_power, slice_power, sram_mw)
            print(f"{workload}: cells {cell_watts * 1e3:.1f} mW, SRAMs {sram_watts * 1e3:.1f} mW, "
                  f"analysed at {POWER_SCALE} times: {(cell_watts + sram_watts) * POWER_SCALE * 1e3:.1f} mW")

        # one analysis for each workload, on the same flat layout
        limit = LIMIT_PCT / 100 * SUPPLY_VOLTS
        die_um = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        failed = False
        rows = []
        found = {}
        for workload in workloads:
            folder = work / workload
            (folder / "flat.def").symlink_to(work / "flat.def")
            for net in ("VDD", "VSS"):
                shutil.copy(work / f"{net}.vsrc", folder / f"{net}.vsrc")

            command = shlex.split(layout_tool) + [str(ROOT / "scripts" / "flat_ir.tcl")]
            environment = dict(os.environ, FLAT_IR_DIR=str(folder), SUPPLY_VOLTS=str(SUPPLY_VOLTS))
            start = time.time()
            with open(folder / "analysis.log", "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
            print(f"{workload}: analysis exit {result.returncode} in {time.time() - start:.0f} s ({folder / 'analysis.log'})")
            if result.returncode != 0:
                raise Failure(f"the analysis of {workload} did not finish: " + " / ".join(read(folder / "analysis.log").splitlines()[-3:]))

            for net in ("VDD", "VSS"):
                drops = read_voltages(folder / f"{net}.csv", net)
                drop, instance, x, y = max(drops)
                local = [entry for entry in drops if inside(region, entry[2], entry[3])]
                if not local:
                    raise Failure(f"{workload} {net}: no cell pin in the fill and AXI region")
                region_drop, region_instance, region_x, region_y = max(local)
                found[workload, net] = (drop, region_drop, per_cell(drops))
                image = work / f"ir_{workload}_{net}.png"
                width, height = draw(drops, die_um, limit, bumps[net], region, image)
                percent = 100 * drop / SUPPLY_VOLTS
                verdict = "pass" if percent <= LIMIT_PCT else "FAIL"
                failed |= verdict != "pass"
                rows.append(f"| {workload} | {net} | {len(drops)} | {drop * 1e3:.2f} mV | {percent:.2f}% "
                            f"| {instance} ({x:.1f}, {y:.1f}) | {region_drop * 1e3:.2f} mV "
                            f"| {100 * region_drop / SUPPLY_VOLTS:.2f}% | {region_instance} ({region_x:.1f}, {region_y:.1f}) "
                            f"| {LIMIT_PCT:.1f}% | {verdict}")
                print(f"{workload} {net}: map {image} ({width} x {height} pixels, {PIXEL_UM} um a square, "
                      f"full scale {limit * 1e3:.0f} mV)")

        summary = ["| workload | rail | cell pins | worst drop | of 0.7 V | where | fill and AXI region | of 0.7 V | where "
                   "| limit | result"] + rows

        # each further workload against the first, rail by rail
        reference = workloads[0]
        for workload in workloads[1:-1]:
            for net in ("VDD", "VSS"):
                drop, region_drop, cells = found[workload, net]
                base_drop, base_region, base_cells = found[reference, net]
                if cells.keys() != base_cells.keys():
                    raise Failure(f"the {net} analyses of {workload} and {reference} hold different cells")
                rises = [(value[0] - base_cells[name][0], name) for name, value in cells.items()
                         if value[0] > base_cells[name][0]]
                exceeds = drop > base_drop or region_drop > base_region or rises
                line = (f"{workload} against {reference} on {net}: block {drop * 1e3:.2f} against {base_drop * 1e3:.2f} mV, "
                        f"region {region_drop * 1e3:.2f} against {base_region * 1e3:.2f} mV, "
                        f"{100 * len(rises) / len(cells):.1f}% of {len(cells)} cells drop more")
                if rises:
                    rise, name = max(rises)
                    line += f", by up to {rise * 1e3:.2f} mV at {name} ({cells[name][1]:.1f}, {cells[name][2]:.1f})"
                summary.append(f"{line}: {'exceeds' if exceeds else 'within'} the {reference}")
        (work / "summary.txt").write_text("\n".join(summary) + "\n")
        print("\n".join(summary))
        print(f"FLAT IR {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0
    except Failure as error:
        print(f"FLAT IR FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
