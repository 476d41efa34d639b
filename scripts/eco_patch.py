#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from functools import reduce
from operator import and_, or_, xor
from pathlib import Path

from scan_capture import LIBRARY_GROUPS, THRESHOLDS, read_liberty
from scan_flush import ROOT, Failure, read_directions, read_netlist

TOP = "node_addresser"
SEED = 20261222
WIDTH = 8192
MASK = (1 << WIDTH) - 1
PATCH_MODULE = "eco_patch"
PATCH_LIMIT = 80
MATCH_TRIES = 6
DIFFERENCE_SUPPORT = 20
DIFFERENCE_TERMS = 64
REUSE_DEPTH = 4
HELD_LOW = {"scan_en", "test_mode"}
SCAN_PINS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)(\[|$)")

# the cells that the spare groups hold, by master
SPARE_MASTERS = ["NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R",
                 "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R",
                 "BUFx4_ASAP7_75t_R"]


def bitwise():
    return {"NOT": lambda value: value ^ MASK, "AND": lambda *values: reduce(and_, values),
            "OR": lambda *values: reduce(or_, values), "XOR": lambda *values: reduce(xor, values)}


def textual():
    return {"NOT": lambda value: f"~{value}", "AND": lambda *values: "(" + " & ".join(values) + ")",
            "OR": lambda *values: "(" + " | ".join(values) + ")",
            "XOR": lambda *values: "(" + " ^ ".join(values) + ")"}


def structural():
    return {"NOT": lambda value: ("not", value), "AND": lambda *values: ("and",) + values,
            "OR": lambda *values: ("or",) + values, "XOR": lambda *values: ("xor",) + values}


# Registers pair by name. Synthesis appends the kind of flop, with its reset
# value, so that part is dropped.
def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


# the netlist reader takes no comments
def without_comments(path, folder):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    copy = Path(folder) / (Path(path).parent.parent.name + "_" + Path(path).name)
    copy.write_text(re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", text, flags=re.S)))
    return copy


class Netlist:
    def __init__(self, path, cells, texts, structures, macros, folder):
        modules = read_netlist(without_comments(path, folder))
        if TOP not in modules:
            raise Failure(f"{path} holds no module {TOP}")
        module = modules[TOP]
        self.path = path
        self.cells = cells
        self.texts = texts
        self.instances = module.instances
        self.inputs = [bit for name, kind in module.ports.items() if kind == "input" for bit in self.port_bits(module, name)]
        self.outputs = [bit for name, kind in module.ports.items() if kind == "output" for bit in self.port_bits(module, name)]
        self.input_set = set(self.inputs)
        self.drivers = {}
        self.constants = {}
        self.expressions = {}
        self.structures = structures
        self.gates = []
        self.registers = {}
        self.gated = {}
        self.macros = {}
        for name, (master, pins) in self.instances.items():
            if not any(pins.values()):
                continue
            if master in macros:
                self.macros[name] = (master, macros[master])
                for pin in macros[master]:
                    for index, net in enumerate(pins.get(pin, [])):
                        self.drive(net, name, pin)
                continue
            cell = cells.get(master)
            if cell is None or cell.unsupported:
                raise Failure(f"{path}: no Liberty function of {master} ({name})")
            if name.startswith("spare_") and (cell.flop or cell.table):
                continue
            if cell.flop:
                key = register_key(name)
                if key in self.registers:
                    raise Failure(f"{path}: registers {self.registers[key]} and {name} pair alike")
                self.registers[key] = name
            elif cell.table:
                self.gated[register_key(name)] = name
            else:
                self.gates.append(name)
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    self.drive(net, name, pin)
        self.order = self.sort()

    @staticmethod
    def port_bits(module, name):
        if name not in module.ranges:
            return [name]
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def drive(self, net, name, pin):
        if net in self.drivers:
            raise Failure(f"{self.path}: {net} has two drivers, {self.drivers[net][0]} and {name}")
        self.drivers[net] = (name, pin)

    def fanin(self, name):
        master, pins = self.instances[name]
        found = []
        for pin in self.cells[master].inputs:
            for net in pins.get(pin, []):
                driver = self.drivers.get(net)
                if driver and driver[0] in self.combinational:
                    found.append(driver[0])
        return found

    def sort(self):
        self.combinational = set(self.gates)
        order = []
        state = {}
        for root in self.gates:
            if root in state:
                continue
            stack = [(root, iter(self.fanin(root)))]
            state[root] = 1
            while stack:
                name, inputs = stack[-1]
                for driver in inputs:
                    if driver not in state:
                        state[driver] = 1
                        stack.append((driver, iter(self.fanin(driver))))
                        break
                    if state[driver] == 1:
                        raise Failure(f"{self.path}: combinational loop through {driver}")
                else:
                    stack.pop()
                    state[name] = 2
                    order.append(name)
        return order

    # One pass from random inputs, register states, clock gate outputs and
    # macro outputs, each drawn from its name so that both netlists see the
    # same values. The scan controls are held low.
    def evaluate(self, seed):
        def draw(key):
            return random.Random(f"{seed}/{key}").getrandbits(WIDTH)

        values = {"1'b0": 0, "1'b1": MASK}
        for net in self.inputs:
            values[net] = 0 if net in HELD_LOW or net.split("[")[0] in HELD_LOW else draw(f"port/{net}")
        for name, (master, outputs) in self.macros.items():
            pins = self.instances[name][1]
            for pin in outputs:
                for index, net in enumerate(pins.get(pin, [])):
                    values[net] = draw(f"macro/{name}/{pin}/{index}")
        for key, name in self.registers.items():
            master, pins = self.instances[name]
            cell = self.cells[master]
            state = draw(f"register/{key}")
            arguments = [0] * len(cell.inputs) + [state, state ^ MASK]
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    values[net] = function(arguments)
        for key, name in self.gated.items():
            master, pins = self.instances[name]
            for pin in self.cells[master].outputs:
                for net in pins.get(pin, []):
                    values[net] = draw(f"gated/{key}/{pin}")
        for name in self.order:
            master, pins = self.instances[name]
            cell = self.cells[master]
            arguments = [self.value(values, name, pin) for pin in cell.inputs]
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    constant = self.constant(master, pin)
                    values[net] = function(arguments) if constant is None else constant
        return values

    # A Liberty function of 0 or 1 compiles to a plain number, which is no
    # word of the algebra.
    def constant(self, master, pin):
        if (master, pin) not in self.constants:
            self.constants[(master, pin)] = self.find_constant(master, pin)
        return self.constants[(master, pin)]

    def find_constant(self, master, pin):
        function = self.texts[master].get(pin)
        cell = self.cells[master]
        text = function(list(cell.inputs) + ["state", "complement"]) if function else None
        return {0: 0, 1: MASK}.get(text) if isinstance(text, int) else None

    def value(self, values, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets:
            raise Failure(f"{self.path}: {name}/{pin} is open")
        if nets[0] not in values:
            raise Failure(f"{self.path}: {nets[0]} at {name}/{pin} has no driver")
        return values[nets[0]]

    def loads(self):
        if not hasattr(self, "load_map"):
            self.load_map = {}
            for name in self.gates:
                master, pins = self.instances[name]
                for pin in self.cells[master].inputs:
                    for net in pins.get(pin, []):
                        self.load_map.setdefault(net, []).append(name)
        return self.load_map

    # The function of a net over the same free variables as evaluate draws.
    def expression(self, net):
        if net in self.expressions:
            return self.expressions[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.expressions:
                stack.pop()
                continue
            found = self.free_expression(current)
            if found is not None:
                self.expressions[current] = found
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            cell = self.cells[master]
            waiting = [pins[input_pin][0] for input_pin in cell.inputs
                       if pins[input_pin][0] not in self.expressions]
            if waiting:
                stack += waiting
                continue
            constant = self.constant(master, pin)
            if constant is not None:
                self.expressions[current] = bool(constant)
            else:
                arguments = [self.expressions[pins[input_pin][0]] for input_pin in cell.inputs]
                self.expressions[current] = self.structures[master][pin](arguments)
            stack.pop()
        return self.expressions[net]

    def free_expression(self, net):
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        if net in self.input_set:
            return False if net in HELD_LOW or net.split("[")[0] in HELD_LOW else ("var", f"port/{net}")
        driver = self.drivers.get(net)
        if driver is None:
            raise Failure(f"{self.path}: {net} has no driver")
        name, pin = driver
        if name in self.macros:
            index = self.instances[name][1][pin].index(net)
            return ("var", f"macro/{name}/{pin}/{index}")
        key = register_key(name)
        if self.registers.get(key) == name:
            master = self.instances[name][0]
            state = ("var", f"register/{key}")
            arguments = [False] * len(self.cells[master].inputs) + [state, ("not", state)]
            return self.structures[master][pin](arguments)
        if self.gated.get(key) == name:
            return ("var", f"gated/{key}/{pin}")
        return None

    # the points whose next value the two netlists must agree on
    def points(self):
        found = {}
        for key, name in self.registers.items():
            found[f"register {key}"] = (name, "D")
        for key, name in self.gated.items():
            for pin in self.cells[self.instances[name][0]].inputs:
                if pin != "CLK":
                    found[f"clock gate {key}/{pin}"] = (name, pin)
        for name, (master, outputs) in self.macros.items():
            for pin, nets in self.instances[name][1].items():
                if pin in outputs or SCAN_PINS.match(pin):
                    continue
                for index in range(len(nets)):
                    found[f"macro {name}/{pin}/{index}"] = (name, pin, index)
        for net in self.outputs:
            if not SCAN_PINS.match(net):
                found[f"output {net}"] = (None, net)
        return found

    def point_net(self, point):
        if point[0] is None:
            return point[1]
        name, pin = point[0], point[1]
        nets = self.instances[name][1].get(pin, [])
        index = point[2] if len(point) > 2 else 0
        if index >= len(nets):
            raise Failure(f"{self.path}: {name}/{pin} is open")
        return nets[index]


def read_cells(platform, paths):
    library = platform / "lib" / "NLDM"
    liberty = [path for group in LIBRARY_GROUPS for threshold in THRESHOLDS
               for path in sorted(library.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))]
    if len(liberty) < len(LIBRARY_GROUPS) * len(THRESHOLDS):
        raise Failure(f"Liberty files missing under {library}")
    used = set(SPARE_MASTERS)
    for path in paths:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
    cells = read_liberty(liberty, used, bitwise())
    texts = read_liberty(liberty, used, textual())
    trees = read_liberty(liberty, used, structural())
    functions = {name: {pin: function for pin, function in cell.outputs.items() if function}
                 for name, cell in texts.items()}
    structures = {name: {pin: function for pin, function in cell.outputs.items() if function}
                  for name, cell in trees.items()}
    return cells, functions, structures, liberty


# proofs
# Two nets are taken as equal, or as complements, only when the SAT solver
# finds no state of the free variables that tells them apart.
class Encoding:
    def __init__(self):
        self.clauses = []
        self.variables = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return self.count

    # Each call encodes the node anew, with the variables named in fixed
    # held at those values, and shares every other variable.
    def encode(self, root, fixed=None):
        fixed = fixed or {}
        literals = {}
        kept = []
        stack = [(root, False)]
        while stack:
            node, ready = stack.pop()
            if node is True or node is False or id(node) in literals:
                continue
            if node[0] == "var":
                if node[1] in fixed:
                    literals[id(node)] = self.constant(fixed[node[1]])
                else:
                    if node[1] not in self.variables:
                        self.variables[node[1]] = self.fresh()
                    literals[id(node)] = self.variables[node[1]]
                continue
            if not ready:
                stack.append((node, True))
                stack += [(child, False) for child in node[1:]]
                continue
            inputs = [self.constant(child) if child is True or child is False else literals[id(child)]
                      for child in node[1:]]
            kept.append(node)
            if node[0] == "not":
                literals[id(node)] = -inputs[0]
                continue
            literal = self.fresh()
            if node[0] == "and":
                for item in inputs:
                    self.clauses.append([-literal, item])
                self.clauses.append([literal] + [-item for item in inputs])
            elif node[0] == "or":
                for item in inputs:
                    self.clauses.append([literal, -item])
                self.clauses.append([-literal] + inputs)
            else:
                literal = inputs[0]
                for item in inputs[1:]:
                    result = self.fresh()
                    self.clauses.extend([[-result, literal, item], [-result, -literal, -item],
                                         [result, -literal, item], [result, literal, -item]])
                    literal = result
            literals[id(node)] = literal
        if root is True or root is False:
            return self.constant(root)
        return literals[id(root)]

    def constant(self, value):
        key = ("constant", bool(value))
        if key not in self.variables:
            self.variables[key] = self.fresh()
            self.clauses.append([self.variables[key]])
        return self.variables[key] if value else -self.variables[key]

    def differ(self, left, right):
        result = self.fresh()
        self.clauses.extend([[-result, left, right], [-result, -left, -right],
                             [result, -left, right], [result, left, -right]])
        return result


class Prover:
    def __init__(self, command, folder):
        self.command = command
        self.folder = folder
        self.calls = 0
        self.proved = 0

    def solve(self, encoding, assumptions):
        self.calls += 1
        problem = self.folder / "match.cnf"
        clauses = encoding.clauses + [[literal] for literal in assumptions]
        with open(problem, "w") as out:
            out.write(f"p cnf {encoding.count} {len(clauses)}\n")
            out.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        result = subprocess.run(self.command + [str(problem), str(self.folder / "match.proof")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
        if result not in (10, 20):
            raise Failure(f"the SAT solver gave no answer ({result}) on {problem}")
        return result == 10

    # two nets are equal, or complements
    def equal(self, first, second, inverted):
        encoding = Encoding()
        left = encoding.encode(first)
        right = encoding.encode(second)
        different = encoding.differ(left, -right if inverted else right)
        found = not self.solve(encoding, [different])
        self.proved += found
        return found

    # whether the difference of two functions changes with one variable
    def depends(self, new, old, name):
        encoding = Encoding()
        low = encoding.differ(encoding.encode(new, {name: False}), encoding.encode(old, {name: False}))
        high = encoding.differ(encoding.encode(new, {name: True}), encoding.encode(old, {name: True}))
        return self.solve(encoding, [encoding.differ(low, high)])

    # whether first and second can both hold
    def meet(self, first, second):
        encoding = Encoding()
        return self.solve(encoding, [encoding.encode(first), encoding.encode(second)])


# points that differ
# The checker pairs registers by name, so both copies drop synthesis's
# suffixes, and the scan outputs, which the patched netlist ties low, become
# wires.
def comparison_copy(path, target):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    # fillers and taps, which have no pins and no function
    text = re.sub(r"(?m)^\s*\w+\s+\\?\S+\s*\(\s*\)\s*;\n", "", text)
    text = re.sub(r"(\\\S+?)\$_[A-Z0-9]+_[A-Z0-9]*_?(\s)", lambda match: match.group(1) + match.group(2), text)
    header = re.search(rf"\bmodule\s+{TOP}\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise Failure(f"{path} holds no module {TOP}")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text = re.sub(r"\boutput(\s*\[[^\]]*\]\s*scan_out\s*;)", r"wire\1", text)
    target.write_text(text)


def differing_points(released, patched, folder, full=False):
    command = shlex.split(os.environ.get("EQUIVALENCE_POINTS", ""))
    if not command:
        raise Failure("EQUIVALENCE_POINTS must name the command that lists the points where two netlists differ")
    (folder / "in").mkdir(parents=True, exist_ok=True)
    comparison_copy(released, folder / "in" / "golden.v")
    comparison_copy(patched, folder / "in" / "candidate.v")
    if subprocess.run(command + [str(folder)] + (["full"] if full else []),
                      stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode != 0:
        raise Failure(f"the comparison did not run; see {folder}")
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"no comparison report in {folder}: {error}")
    verdict = report.get("verdict")
    if verdict == "EQUIVALENT":
        return []
    listed = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if verdict != "INCONCLUSIVE" or len(listed) != 1 or not re.search(r"\b0 are not decided", listed[0].get("detail", "")):
        raise Failure(f"the comparison ended {verdict}: {report.get('why')}")
    points = []
    for item in listed[0].get("objects", []):
        match = re.fullmatch(r"differs (.+)", item)
        if not match:
            raise Failure(f"cannot read the point {item!r} of {folder / 'report.json'}")
        points.append(match.group(1))
    if len(points) != listed[0].get("objects_count"):
        raise Failure(f"the comparison lists {len(points)} of {listed[0].get('objects_count')} points")
    return points


def read_lef_outputs(path):
    outputs = set()
    pin = None
    try:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1].split("[")[0]
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                outputs.add(pin)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not outputs:
        raise Failure(f"{path} gives no output pin")
    return outputs


def read_locations(path):
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    try:
        with open(path) as file:
            for line in file:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not locations:
        raise Failure(f"{path} places no component")
    return locations


# the patch
# For each point that differs, the patched netlist's cone is walked back
# from the point until each net reached has the value of a net of the
# released netlist, or of its complement. The gates passed are the patch.
def find_patch(released, patched, old_values, new_values, differing, locations, prover):
    by_value = {}
    for net, value in old_values.items():
        if net.startswith("1'b") or net.startswith("spare_") or value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    # A net of the same name comes first, then the nearest.
    def near(net, name, target):
        driver = released.drivers.get(net)
        place = locations.get(driver[0]) if driver else None
        if place is None or target is None:
            return (net != name, 1, 0, net)
        return (net != name, 0, abs(place[0] - target[0]) + abs(place[1] - target[1]), net)

    gates = []
    seen_gates = set()
    leaves = {}
    outputs = {}
    for label, point in differing:
        new_net = patched.point_net(point)
        target = locations.get(released.registers.get(label.split(" ", 1)[1], ""))
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in leaves or net.startswith("1'b"):
                continue
            driver = patched.drivers.get(net)
            gate = driver[0] if driver else None
            if gate in seen_gates:
                continue
            value = new_values[net]
            if gate is not None and patched.instances[gate][0] in patched.cells and all(
                    patched.constant(patched.instances[gate][0], pin) is not None
                    for pin in patched.cells[patched.instances[gate][0]].outputs):
                leaves[net] = ("constant", "1'b1" if value else "1'b0")
                continue
            if net != new_net or gate is None:
                for candidate, inverted in ((value, False), (value ^ MASK, True)):
                    for found in sorted(by_value.get(candidate, []), key=lambda found: near(found, net, target))[:MATCH_TRIES]:
                        if prover.equal(patched.expression(net), released.expression(found), inverted):
                            leaves[net] = ("inverted" if inverted else "net", found)
                            break
                    if net in leaves:
                        break
                if net in leaves:
                    continue
            if gate is None or gate not in patched.combinational:
                raise Failure(f"{label}: {net} matches no net of the released netlist and is driven by "
                              f"{gate or 'nothing'}, which the patch cannot copy")
            seen_gates.add(gate)
            gates.append(gate)
            if len(gates) > PATCH_LIMIT:
                raise Failure(f"the patch passes {PATCH_LIMIT} gates without closing: it is no small change")
            master, pins = patched.instances[gate]
            for pin in patched.cells[master].inputs:
                stack += pins.get(pin, [])
        outputs[label] = new_net
    return gates, leaves, outputs


def verilog_name(net):
    if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    return f"\\{net} "


# The patch's ports are nets of the released netlist, and its body is the
# patched netlist's cone above them, with the inversions of the ports that
# match a complement.
def write_patch_module(path, patched, functions, gates, leaves, outputs):
    sources = sorted({source for kind, source in leaves.values() if kind != "constant"})
    ports = [verilog_name(net) for net in sources] + [f"out_{index}" for index in range(len(outputs))]
    lines = [f"module {PATCH_MODULE} ({', '.join(ports)});"]
    lines += [f"  input {verilog_name(net)};" for net in sources]
    lines += [f"  output out_{index};" for index in range(len(outputs))]
    internal = set()
    for gate in gates:
        master, pins = patched.instances[gate]
        for pin in patched.cells[master].outputs:
            internal.update(pins.get(pin, []))
    local = {net: f"patched_{index}" for index, net in enumerate(sorted(internal | set(leaves)))}
    lines += [f"  wire {name};" for name in sorted(local.values())]
    for net, (kind, source) in sorted(leaves.items()):
        value = {"net": verilog_name(source), "inverted": f"~{verilog_name(source)}"}.get(kind, source)
        lines.append(f"  assign {local[net]} = {value};")
    for gate in sorted(gates):
        master, pins = patched.instances[gate]
        cell = patched.cells[master]
        for pin in cell.outputs:
            for net in pins.get(pin, []):
                arguments = [local.get(pins[name][0], pins[name][0]) for name in cell.inputs]
                lines.append(f"  assign {local[net]} = {functions[master][pin](arguments)};")
    for index, (label, net) in enumerate(outputs.items()):
        lines.append(f"  assign out_{index} = {local.get(net, net)};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return sources


def variables_of(root):
    found = set()
    seen = set()
    stack = [root]
    while stack:
        node = stack.pop()
        if node is True or node is False or id(node) in seen:
            continue
        seen.add(id(node))
        if node[0] == "var":
            found.add(node[1])
        else:
            stack += node[1:]
    return found


def evaluate_tree(root, values, mask):
    results = {}
    stack = [(root, False)]
    while stack:
        node, ready = stack.pop()
        if node is True or node is False or id(node) in results:
            continue
        if node[0] == "var":
            results[id(node)] = values.get(node[1], 0)
            continue
        if not ready:
            stack.append((node, True))
            stack += [(child, False) for child in node[1:]]
            continue
        inputs = [(mask if child else 0) if child is True or child is False else results[id(child)]
                  for child in node[1:]]
        operator = {"not": lambda items: items[0] ^ mask, "and": lambda items: reduce(and_, items),
                    "or": lambda items: reduce(or_, items), "xor": lambda items: reduce(xor, items)}[node[0]]
        results[id(node)] = operator(inputs)
    if root is True or root is False:
        return mask if root else 0
    return results[id(root)]


# The net of the released netlist that carries a free variable, and
# whether it carries its complement.
def variable_net(released, name):
    kind, rest = name.split("/", 1)
    if kind == "port":
        return rest, False
    if kind == "macro":
        instance, pin, index = rest.rsplit("/", 2)
        return released.instances[instance][1][pin][int(index)], False
    if kind == "gated":
        key, pin = rest.rsplit("/", 1)
        return released.instances[released.gated[key]][1][pin][0], False
    instance = released.registers[rest]
    master, pins = released.instances[instance]
    for pin in released.cells[master].outputs:
        for net in pins.get(pin, []):
            tree = released.expression(net)
            if tree == ("var", name):
                return net, False
            if tree == ("not", ("var", name)):
                return net, True
    raise Failure(f"no output of {instance} carries its state")


# A difference that is one product of its variables may reuse nets of the
# released netlist that compute part of that product, found among the
# gates within a few levels of its variables. Each such net's truth table
# over the variables is exact, because it reads no other variable.
def reused_products(released, support, row, values, mask, port):
    wanted = {name: bool(row >> position & 1) for position, name in enumerate(support)}
    starts = set()
    for name in support:
        starts.add(variable_net(released, name)[0])
    loads = released.loads()
    candidates = set()
    frontier = set(starts)
    for level in range(REUSE_DEPTH):
        following = set()
        for net in frontier:
            for gate in loads.get(net, []):
                master, pins = released.instances[gate]
                for pin in released.cells[master].outputs:
                    following.update(pins.get(pin, []))
        candidates |= following
        frontier = following
    products = []
    for net in sorted(candidates):
        tree = released.expression(net)
        if not variables_of(tree) <= set(support):
            continue
        table = evaluate_tree(tree, values, mask)
        for inverted, on in ((False, table), (True, table ^ mask)):
            if not on >> row & 1:
                continue
            fixed = {name: wanted[name] for name in support
                     if not on & (values[name] ^ mask if wanted[name] else values[name])}
            if bin(on).count("1") == 1 << (len(support) - len(fixed)) and len(fixed) > 1:
                products.append((len(fixed), net, inverted, fixed))
    chosen = []
    left = dict(wanted)
    for size, net, inverted, fixed in sorted(products, key=lambda item: (-item[0], item[1])):
        if all(name in left for name in fixed):
            chosen.append(f"~{port(net)}" if inverted else port(net))
            for name in fixed:
                del left[name]
    return chosen, left


# The difference form: each patched register keeps its released data net,
# which is changed only where the patched and the released functions
# differ. That difference is found as a truth table over the few variables
# that it depends on, each found by SAT, and is ORed in, masked out or
# inverted as its relation to the new function allows.
def difference_patch(path, released, patched, differing, old_points, prover):
    ports = {}
    wires = []
    lines = []
    tables = {}
    outputs = {}

    def port(net):
        if net not in ports:
            ports[net] = verilog_name(net)
        return ports[net]

    for index, (label, new_point) in enumerate(differing):
        new = patched.expression(patched.point_net(new_point))
        own_net = released.point_net(old_points[label])
        old = released.expression(own_net)
        support = [name for name in sorted(variables_of(new) | variables_of(old))
                   if prover.depends(new, old, name)]
        print(f"  {label}: the difference depends on {len(support)} variables")
        if not support or len(support) > DIFFERENCE_SUPPORT:
            return None
        width = 1 << len(support)
        mask = (1 << width) - 1
        values = {}
        for position, name in enumerate(support):
            block = 1 << position
            pattern = ((1 << block) - 1) << block
            values[name] = int(format(pattern, "b").zfill(2 * block) * (width // (2 * block)), 2)
        table = evaluate_tree(new, values, mask) ^ evaluate_tree(old, values, mask)
        minterms = [row for row in range(width) if table >> row & 1]
        if not minterms or len(minterms) > DIFFERENCE_TERMS:
            return None
        key = (tuple(support), table)
        if key not in tables and len(minterms) == 1:
            reused, left = reused_products(released, support, minterms[0], values, mask, port)
            literals = list(reused)
            for name, high in left.items():
                net, inverted = variable_net(released, name)
                literals.append(port(net) if high != inverted else f"~{port(net)}")
            print(f"  {label}: {len(reused)} nets of the released netlist reused, {len(left)} variables left")
            tables[key] = f"difference_{len(tables)}"
            wires.append(tables[key])
            lines.append(f"  assign {tables[key]} = {' & '.join(literals)};")
        if key not in tables:
            terms = []
            for row in minterms:
                literals = []
                for position, name in enumerate(support):
                    net, inverted = variable_net(released, name)
                    high = bool(row >> position & 1) != inverted
                    literals.append(port(net) if high else f"~{port(net)}")
                terms.append("(" + " & ".join(literals) + ")")
            tables[key] = f"difference_{len(tables)}"
            wires.append(tables[key])
            lines.append(f"  assign {tables[key]} = {' | '.join(terms)};")
        difference = tables[key]
        if not prover.meet(("xor", new, old), ("not", new)):
            text = f"{port(own_net)} | {difference}"
        elif not prover.meet(("xor", new, old), new):
            text = f"{port(own_net)} & ~{difference}"
        else:
            text = f"{port(own_net)} ^ {difference}"
        lines.append(f"  assign out_{index} = {text};")
        outputs[label] = own_net

    body = [f"module {PATCH_MODULE} ({', '.join(list(ports.values()) + [f'out_{i}' for i in range(len(outputs))])});"]
    body += [f"  input {name};" for name in ports.values()]
    body += [f"  output out_{i};" for i in range(len(outputs))]
    body += [f"  wire {name};" for name in wires] + lines + ["endmodule"]
    path.write_text("\n".join(body) + "\n")
    return sorted(ports), outputs


def map_patch(synth, module, mapped, log_path, out):
    command = synth + [PATCH_MODULE, str(mapped), " ".join(SPARE_MASTERS), str(module)]
    with open(log_path, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0 or not mapped.exists():
            raise Failure(f"mapping the patch onto the spare cells failed; see {log_path}")
    modules = read_netlist(without_comments(mapped, out))
    if PATCH_MODULE not in modules:
        raise Failure(f"{mapped} holds no {PATCH_MODULE}")
    rows = []
    for name, (master, pins) in sorted(modules[PATCH_MODULE].instances.items()):
        if master not in SPARE_MASTERS:
            raise Failure(f"the mapped patch uses {master}, which no spare group holds")
        rows.append({"gate": name, "master": master, "pins": {pin: nets[0] for pin, nets in pins.items()}})
    return rows


def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.$:/-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="the logic of a metal-only change, found against the released netlist")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--released-def", required=True, help="DEF of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice, which gives its outputs")
    parser.add_argument("--out", required=True, help="folder for the patch")
    parser.add_argument("--verify", help="netlist after the ECO, to be proved equal to the patched netlist")
    args = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR", str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) /
                                                    "platforms" / "asap7")))
    synth = shlex.split(os.environ.get("PATCH_SYNTH", ""))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    if args.verify:
        try:
            left = differing_points(Path(args.verify), Path(args.patched), out / "proof", full=True)
        except Failure as error:
            print(f"ECO PROOF FAIL: {error}")
            return 1
        if left:
            print(f"ECO PROOF FAIL: {len(left)} points differ: {', '.join(left[:10])}")
            return 1
        print(f"ECO PROOF PASS: {args.verify} equals {args.patched}, register by register "
              f"(report in {out / 'proof'}, {time.time() - start:.0f} s)")
        return 0
    try:
        if not synth:
            raise Failure("PATCH_SYNTH must name the command that maps the patch onto the spare cells")
        released_path, patched_path = Path(args.released), Path(args.patched)
        for path in (released_path, patched_path):
            if not path.exists():
                raise Failure(f"no {path}")
        cells, functions, structures, liberty = read_cells(platform, [released_path, patched_path])
        macros = read_directions(sorted((ROOT / "tb" / "models").glob("fakeram*.v")))
        macros["traversal_slice"] = read_lef_outputs(args.slice_lef)
        released = Netlist(released_path, cells, functions, structures, macros, out)
        patched = Netlist(patched_path, cells, functions, structures, macros, out)
        locations = read_locations(args.released_def)
        print(f"released: {len(released.gates)} gates, {len(released.registers)} registers; "
              f"patched: {len(patched.gates)} gates, {len(patched.registers)} registers")

        only_released = sorted(set(released.registers) - set(patched.registers))
        only_patched = sorted(set(patched.registers) - set(released.registers))
        if only_released or only_patched:
            raise Failure(f"registers do not pair: {len(only_released)} only released ({only_released[:5]}), "
                          f"{len(only_patched)} only patched ({only_patched[:5]}); a metal-only change adds no flop")

        found = differing_points(released_path, patched_path, out / "points")
        print(f"the equivalence checker finds {len(found)} points that differ")
        if not found:
            raise Failure("the patched netlist equals the released one: nothing to change")
        new_points = patched.points()
        old_points = released.points()
        differing = []
        for item in found:
            match = re.fullmatch(r"(.+):data", item)
            label = f"register {match.group(1)}" if match else None
            if label not in new_points or label not in old_points:
                raise Failure(f"the point {item} is no register's data, which this script does not patch")
            differing.append((label, new_points[label]))
            print(f"  differs: {label}")

        # The random states only find the nets to reuse, and the proof after
        # the ECO judges the patch.
        old_values = released.evaluate(SEED)
        new_values = patched.evaluate(SEED)
        for label, point in differing:
            if new_values[patched.point_net(point)] == old_values[released.point_net(old_points[label])]:
                print(f"  note: {label} differs in no random state")

        solver = shlex.split(os.environ.get("SAT", ""))
        if not solver:
            raise Failure("SAT must name the SAT solver's command")
        prover = Prover(solver, out)
        # the patched netlist's cone, cut at nets of the released netlist
        gates, leaves, outputs = find_patch(released, patched, old_values, new_values, differing, locations, prover)
        print(f"cone form: {len(gates)} gates of the patched netlist, {len(leaves)} inputs, "
              f"{prover.proved} of {prover.calls} matches proved")
        for net, (kind, source) in sorted(leaves.items()):
            print(f"  input {net}: {kind} {source}")
        inputs = write_patch_module(out / "patch_cone.v", patched, functions, gates, leaves, outputs)
        rows = map_patch(synth, out / "patch_cone.v", out / "patch_cone_mapped.v", out / "patch_cone_synth.log", out)
        form = "cone"
        print(f"cone form: {len(rows)} spare cells")

        # the released functions with their differences, where that is
        # smaller
        found = difference_patch(out / "patch_difference.v", released, patched, differing, old_points, prover)
        if found is None:
            print("difference form: not built, a difference depends on too many variables")
        else:
            difference_inputs, difference_outputs = found
            difference_rows = map_patch(synth, out / "patch_difference.v", out / "patch_difference_mapped.v",
                                        out / "patch_difference_synth.log", out)
            print(f"difference form: {len(difference_rows)} spare cells, {len(difference_inputs)} inputs")
            if len(difference_rows) <= len(rows):
                rows, inputs, outputs, form = difference_rows, difference_inputs, difference_outputs, "difference"
        print(f"taken: the {form} form")
        kinds = {}
        for row in rows:
            kinds[row["master"]] = kinds.get(row["master"], 0) + 1
        plan = {"form": form, "gates": rows, "inputs": inputs,
                "outputs": {f"out_{index}": {"point": label, "target": list(old_points[label][:2])}
                            for index, label in enumerate(outputs)},
                "differing": [label for label, _ in differing]}
        (out / "patch.json").write_text(json.dumps(plan, indent=1) + "\n")
        (out / "patch.tcl").write_text(f"set patch {tcl_word(plan)}\n")
        print("mapped: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
        print(f"patch written to {out / 'patch.json'} in {time.time() - start:.0f} s")
        return 0
    except Failure as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
