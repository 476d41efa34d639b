#!/usr/bin/env python3
"""Layer by layer comparison of a metal-only ECO's DEF with its start.

Shapes may change only on the layers of --layers and on the nets listed in
--nets. Exit 0 is a pass, 1 a change outside those, and 2 a file that can't
be read or holds a statement that is not understood.
"""

import argparse
import collections
import os
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class DefError(Exception):
    pass


def read_lef_layers(path):
    """Routing and cut layers of a technology LEF in order, and its vias."""
    layers = []
    kinds = {}
    vias = {}
    current = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if via is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif words[0] == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and len(words) == 2:
                current = words[1]
            elif current and words[0] == "TYPE" and current not in kinds:
                kind = words[1].rstrip(";")
                if kind in ("ROUTING", "CUT"):
                    kinds[current] = kind
                    layers.append(current)
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    if not layers:
        raise DefError(f"{path}: no routing or cut layer")
    return layers, kinds, vias


def layer_range(layers, text):
    first, _, last = text.partition("-")
    last = last or first
    for name in (first, last):
        if name not in layers:
            raise DefError(f"--layers: no layer {name}")
    low, high = layers.index(first), layers.index(last)
    if low > high:
        raise DefError(f"--layers: {first} lies above {last}")
    return set(layers[low:high + 1])


def sections(path):
    """Yield (section, statement words) for each statement, and (None, words)
    for the lines outside the sections of a DEF."""
    with open(path) as handle:
        text = handle.read()
    section = None
    statement = []
    for line in text.split("\n"):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS",
                            "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                            "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
                section = words[0]
                yield (section, None)
                continue
            yield (None, words)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise DefError(f"{path}: {section} ends inside a statement")
            section = None
            continue
        for word in words:
            if word == ";":
                yield (section, statement)
                statement = []
            elif word.endswith(";"):
                statement.append(word[:-1])
                yield (section, statement)
                statement = []
            else:
                statement.append(word)
    if section is not None:
        raise DefError(f"{path}: {section} has no END")


def def_vias(statement, vias):
    """Layers of a via of the DEF's VIAS section."""
    name = statement[1]
    layers = set()
    words = iter(statement[2:])
    for word in words:
        if word == "LAYERS":
            layers.update([next(words), next(words), next(words)])
        elif word in ("RECT", "POLYGON"):
            layers.add(next(words))
    vias[name] = layers


def point(words, position, last):
    """A point ( x y [ext] ) with * for the last value; returns it and the
    position after it."""
    if words[position] != "(":
        raise DefError(f"expected a point at '{' '.join(words[position:position + 6])}'")
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point '{' '.join(words[position:end + 1])}'")
    coordinates = []
    for index, value in enumerate(values):
        if value == "*":
            if last is None or index >= len(last):
                raise DefError("a point repeats a value with no point before it")
            coordinates.append(last[index])
        else:
            coordinates.append(int(value))
    if len(coordinates) == 2:
        coordinates.append(None)
    return tuple(coordinates), end + 1


class Wiring:
    """Shapes of one net by layer, as a count and a digest of the sorted
    shapes."""

    def __init__(self, cut_of, via_layers, keep):
        self.cut_of = cut_of
        self.via_layers = via_layers
        self.keep = keep
        self.shapes = collections.defaultdict(list)

    def via(self, name, at, orientation, mask):
        layers = self.via_layers.get(name)
        if layers is None:
            raise DefError(f"unknown via {name}")
        cuts = [layer for layer in layers if self.cut_of.get(layer) == "CUT"]
        layer = cuts[0] if len(cuts) == 1 else "+".join(sorted(layers))
        self.shapes[layer].append(("via", name, orientation, mask, at[0], at[1]))

    def path(self, words, special, status):
        """One piece of routing: LAYER [attributes] points, vias and patches.
        After a via the path goes on on the via's other metal."""
        layer = words[0]
        position = 1
        attributes = [status]
        while position < len(words) and words[position] != "(":
            word = words[position]
            if word == "TAPER" or (special and word.lstrip("-").isdigit()):
                attributes.append(word)
                position += 1
            elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                attributes.extend(words[position:position + 2])
                position += 2
            elif word == "+":
                position += 1
            else:
                raise DefError(f"unexpected '{word}' in routing on {layer}")
        attributes = tuple(attributes)
        last = None
        mask = None
        added = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                at, position = point(words, position, last)
                if last is not None:
                    ends = tuple(sorted((last, at), key=lambda p: (p[0], p[1], p[2] or 0)))
                    self.shapes[layer].append(("wire", attributes, mask) + ends)
                    mask = None
                    added += 1
                last = at
            elif word == "VIRTUAL":
                last, position = point(words, position + 1, last)
            elif word == "MASK":
                mask = words[position + 1]
                position += 2
            elif word == "RECT":
                if last is None or words[position + 1] != "(" or words[position + 6] != ")":
                    raise DefError(f"bad patch on {layer}")
                values = [int(value) for value in words[position + 2:position + 6]]
                self.shapes[layer].append(("rect", mask, last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3]))
                mask = None
                position += 7
                added += 1
            elif word in self.via_layers:
                if last is None:
                    raise DefError(f"via {word} has no point")
                orientation = None
                if position + 1 < len(words) and words[position + 1] in ORIENTATIONS:
                    orientation = words[position + 1]
                    position += 1
                self.via(word, last, orientation, mask)
                mask = None
                position += 1
                added += 1
                metals = [name for name in self.via_layers[word]
                          if self.cut_of.get(name) == "ROUTING" and name != layer]
                if len(metals) == 1:
                    layer = metals[0]
            else:
                raise DefError(f"unexpected '{word}' in routing on {layer}")
        if not added:
            if last is None:
                raise DefError(f"routing on {layer} has no point")
            self.shapes[layer].append(("point", attributes, mask, last))

    def rect(self, layer, words, mask):
        first, position = point(words, 0, None)
        second, _ = point(words, position, first)
        self.shapes[layer].append(("rect", mask) + first[:2] + second[:2])

    def polygon(self, layer, words, mask):
        points = []
        position = 0
        last = None
        while position < len(words):
            last, position = point(words, position, last)
            points.append(last[:2])
        self.shapes[layer].append(("polygon", mask, tuple(points)))

    def digest(self):
        """Per layer: shape count, digest, and the shapes themselves if kept."""
        result = {}
        for layer, shapes in self.shapes.items():
            shapes.sort(key=repr)
            result[layer] = (len(shapes), hash(tuple(shapes)), shapes if self.keep else None)
        return result


def split_parts(words):
    """Split a net statement into its parts at each '+ KEYWORD', keeping the
    options of a wire (SHAPE, STYLE, MASK) inside the routing."""
    parts = [[]]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] not in WIRE_OPTIONS:
            parts.append([])
            index += 1
            continue
        parts[-1].append(word)
        index += 1
    return parts


def read_net(words, cut_of, via_layers, special, keep):
    """Name, connections and attributes, and wiring of one (special) net."""
    if words[0] != "-" or len(words) < 2:
        raise DefError(f"a net begins with '{' '.join(words[:3])}'")
    name = words[1]
    parts = split_parts(words[2:])
    head = [tuple(parts[0])]
    wiring = Wiring(cut_of, via_layers, keep)
    for part in parts[1:]:
        if not part:
            raise DefError(f"net {name}: empty '+'")
        keyword = part[0]
        if keyword in ROUTING_STARTS:
            pieces = [[]]
            body = part[1:]
            if keyword == "SHIELD":
                head.append(("SHIELD", body[0]))
                body = body[1:]
            for word in body:
                if word == "NEW":
                    pieces.append([])
                else:
                    pieces[-1].append(word)
            for piece in pieces:
                if not piece:
                    raise DefError(f"net {name}: empty piece of routing")
                wiring.path(piece, special, keyword)
        elif special and keyword in ("RECT", "POLYGON"):
            layer = part[1]
            rest = part[2:]
            mask = None
            if rest[:1] == ["MASK"]:
                mask = rest[1]
                rest = rest[2:]
            if keyword == "RECT":
                wiring.rect(layer, rest, mask)
            else:
                wiring.polygon(layer, rest, mask)
        elif special and keyword == "VIA":
            via = part[1]
            rest = part[2:]
            orientation = None
            if rest and rest[0] in ORIENTATIONS:
                orientation = rest[0]
                rest = rest[1:]
            position = 0
            last = None
            while position < len(rest):
                last, position = point(rest, position, last)
                wiring.via(via, last, orientation, None)
        else:
            head.append(tuple(part))
    return name, hash(tuple(head)), wiring.digest()


def read_fill(words, wiring):
    """- LAYER name [+ MASK n] [+ OPC] RECT pt pt | POLYGON pt ...  or
    - VIA name [+ MASK n] [+ OPC] pt ..."""
    if words[0] != "-" or len(words) < 3 or words[1] not in ("LAYER", "VIA"):
        raise DefError(f"fill begins with '{' '.join(words[:3])}'")
    kind, name = words[1], words[2]
    rest = words[3:]
    mask = None
    while rest and rest[0] == "+":
        if rest[1] == "MASK":
            mask = rest[2]
            rest = rest[3:]
        elif rest[1] == "OPC":
            rest = rest[2:]
        else:
            raise DefError(f"fill: unexpected '+ {rest[1]}'")
    position = 0
    last = None
    while position < len(rest):
        word = rest[position]
        if kind == "VIA":
            last, position = point(rest, position, last)
            wiring.via(name, last, None, mask)
        elif word == "RECT":
            first, position = point(rest, position + 1, None)
            second, position = point(rest, position, first)
            wiring.shapes[name].append(("rect", mask) + first[:2] + second[:2])
        elif word == "POLYGON":
            points = []
            position += 1
            last = None
            while position < len(rest) and rest[position] == "(":
                last, position = point(rest, position, last)
                points.append(last[:2])
            wiring.shapes[name].append(("polygon", mask, tuple(points)))
        else:
            raise DefError(f"fill on {name}: unexpected '{word}'")


def read_def(path, cut_of, lef_vias):
    design = {
        "other": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special": {},
        "fill": None,
        "vias": {},
        "rules": {},
    }
    via_layers = {name: set(layers) for name, layers in lef_vias.items()}
    fill = Wiring(cut_of, via_layers, True)
    for section, words in sections(path):
        if words is None:
            continue
        try:
            if section is None:
                design["other"].append(tuple(words))
            elif section == "VIAS":
                def_vias(words, via_layers)
                design["vias"][words[1]] = hash(tuple(words))
            elif section == "NONDEFAULTRULES":
                design["rules"][words[1]] = hash(tuple(words))
            elif section == "COMPONENTS":
                design["components"][words[1]] = hash(tuple(words))
            elif section == "PINS":
                design["pins"][words[1]] = hash(tuple(words))
            elif section == "NETS":
                name, head, wiring = read_net(words, cut_of, via_layers, False, False)
                design["nets"][name] = (head, wiring)
            elif section == "SPECIALNETS":
                name, head, wiring = read_net(words, cut_of, via_layers, True, True)
                design["special"][name] = (head, wiring)
            elif section == "FILLS":
                read_fill(words, fill)
            else:
                design["other"].append((section,) + tuple(words))
        except (DefError, ValueError, IndexError, KeyError, StopIteration) as error:
            raise DefError(f"{path}: {section or 'header'}: {error} in '{' '.join(words[:8])} ...'")
    design["fill"] = fill.digest()
    return design


def compare_wiring(before, after):
    """Layers on which two wirings differ, with the shapes added and removed
    where they were kept."""
    changes = {}
    for layer in set(before) | set(after):
        old = before.get(layer, (0, hash(()), []))
        new = after.get(layer, (0, hash(()), []))
        if old[0] == new[0] and old[1] == new[1]:
            continue
        if old[2] is not None and new[2] is not None:
            removed = collections.Counter(map(repr, old[2])) - collections.Counter(map(repr, new[2]))
            added = collections.Counter(map(repr, new[2])) - collections.Counter(map(repr, old[2]))
            changes[layer] = (sorted(removed.elements()), sorted(added.elements()))
        else:
            changes[layer] = None
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--nets", help="file with the names of the nets that the ECO may change, one a line")
    parser.add_argument("--layers", default="V1-M7",
                        help="range of layers on which those nets may change (default V1-M7)")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef",
                        help="technology LEF with the layers and vias")
    arguments = parser.parse_args()

    try:
        layers, kinds, lef_vias = read_lef_layers(arguments.lef)
        allowed_layers = layer_range(layers, arguments.layers)
        allowed_nets = set()
        if arguments.nets:
            with open(arguments.nets) as handle:
                allowed_nets = {line.strip() for line in handle if line.strip()}
        start = read_def(arguments.start, kinds, lef_vias)
        eco = read_def(arguments.eco, kinds, lef_vias)
    except (OSError, DefError) as error:
        print(f"eco_layers: {error}")
        return 2

    faults = []
    print(f"start  {arguments.start}")
    print(f"eco    {arguments.eco}")
    print(f"the ECO may change {len(allowed_nets)} nets on {arguments.layers}")
    print()

    # cells, pins, outline and rows
    for part, label in (("components", "cells"), ("pins", "pins")):
        old, new = start[part], eco[part]
        differ = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        state = "unchanged" if not differ else f"{len(differ)} differ ({', '.join(differ[:5])})"
        print(f"{label:<22} {len(old)} at the start, {len(new)} now, {state}")
        if differ:
            faults.append(f"{label}: {len(differ)} differ, first {differ[0]}")
    for part, label in (("vias", "vias"), ("rules", "non-default rules")):
        old, new = start[part], eco[part]
        redefined = sorted(name for name in old if new.get(name) != old[name])
        added = sorted(set(new) - set(old))
        state = "unchanged" if not redefined else f"{len(redefined)} changed or gone ({', '.join(redefined[:5])})"
        if added:
            state += f", {len(added)} new ({', '.join(added[:5])})"
        print(f"{label:<22} {len(old)} at the start, {len(new)} now, {state}")
        if redefined:
            faults.append(f"{label}: {len(redefined)} changed or gone, first {redefined[0]}")
    fill_start = sum(entry[0] for entry in start["fill"].values())
    fill_eco = sum(entry[0] for entry in eco["fill"].values())
    print(f"{'fill shapes':<22} {fill_start} at the start, {fill_eco} now")
    if start["other"] != eco["other"]:
        faults.append("outline, rows, tracks or rules differ")
        print("outline, rows, tracks  differ")
    else:
        print("outline, rows, tracks  unchanged")

    # wiring by layer
    changed = collections.defaultdict(set)
    outside = collections.defaultdict(set)
    shapes_start = collections.Counter()
    shapes_eco = collections.Counter()
    connections = []
    for kind in ("nets", "special"):
        old, new = start[kind], eco[kind]
        for name in set(old) | set(new):
            empty = (None, {})
            old_head, old_wiring = old.get(name, empty)
            new_head, new_wiring = new.get(name, empty)
            for layer, entry in old_wiring.items():
                shapes_start[layer] += entry[0]
            for layer, entry in new_wiring.items():
                shapes_eco[layer] += entry[0]
            may_change = kind == "nets" and name in allowed_nets
            if old_head != new_head and not may_change:
                connections.append(name)
            for layer, detail in compare_wiring(old_wiring, new_wiring).items():
                label = name if kind == "nets" else f"{name} (special)"
                changed[layer].add(label)
                if not may_change or layer not in allowed_layers:
                    outside[layer].add(label)
                    if detail:
                        removed, added = detail
                        sample = (removed or added)[0]
                        faults.append(f"{layer}: {label} changed, {len(removed)} shapes gone, "
                                      f"{len(added)} new, e.g. {sample}")
                    else:
                        faults.append(f"{layer}: {label} changed")
    for layer, entry in start["fill"].items():
        shapes_start[layer] += entry[0]
    for layer, entry in eco["fill"].items():
        shapes_eco[layer] += entry[0]
    for layer in compare_wiring(start["fill"], eco["fill"]):
        changed[layer].add("fill")
        outside[layer].add("fill")
        faults.append(f"{layer}: fill changed")
    if connections:
        faults.append(f"connections of {len(connections)} nets outside the list differ, "
                      f"first {sorted(connections)[0]}")

    print()
    print(f"{'layer':<6} {'type':<8} {'may change':<11} {'shapes before':>13} {'shapes after':>12} "
          f"{'nets changed':>12} {'outside list':>12}  verdict")
    known = set(layers)
    for layer in layers + sorted(set(changed) - known):
        kind = kinds.get(layer, "?").lower()
        verdict = "changed" if changed[layer] else "unchanged"
        if outside[layer]:
            verdict = "FAULT"
        print(f"{layer:<6} {kind:<8} {'yes' if layer in allowed_layers else 'no':<11} "
              f"{shapes_start[layer]:>13} {shapes_eco[layer]:>12} {len(changed[layer]):>12} "
              f"{len(outside[layer]):>12}  {verdict}")
    print("A via counts on its cut layer, together with its metal on the layers beside it.")

    rerouted = set().union(*changed.values()) if changed else set()
    print()
    print(f"nets with changed shapes: {len(rerouted)}")
    for name in sorted(rerouted):
        print(f"  {name}")
    unknown = sorted(allowed_nets - set(eco["nets"]) - set(start["nets"]))
    if unknown:
        faults.append(f"{len(unknown)} listed nets are in neither DEF, first {unknown[0]}")

    print()
    if faults:
        print(f"FAIL: {len(faults)} faults")
        for fault in faults[:50]:
            print(f"  {fault}")
        return 1
    print("PASS: only the listed nets changed, and only on the allowed layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
