#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import (MAX_WIDTH, PERIOD_NS, ROOT, SLICE, TOP, Failure, Level, break_netlist, check_top_level,
                        read_directions, read_netlist, results, trace_level, write_cell_models)

SEED = 20261221
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
FUNCTIONAL_PERIOD_NS = 1.111
CAPTURE_HIGH_NS = FUNCTIONAL_PERIOD_NS / 2
# scan_en falls this long before the capture edge, rises one shift period
# after it and stands this long before the first unload edge, which gives
# the scan enable tree a whole shift period on each side of the capture
SCAN_ENABLE_SETUP_NS = 10.0
SCAN_ENABLE_RETURN_NS = 10.0
SIMULATION_LIMIT_S = 1800
SHOWN = 10
FAULTS = ["gate_function", "scan_enable_high", "clock_gate_open"]
SCAN_PORTS = {"clk", "scan_en", "test_mode", "scan_in", "scan_out"}


# three-valued logic
# An unknown value is the set of the reasons that made it unknown, so that
# every flop left out can be counted by its cause.
def NOT(value):
    return value ^ 1 if value.__class__ is int else value


def AND(*values):
    unknown = None
    for value in values:
        if value == 0:
            return 0
        if value != 1:
            unknown = value if unknown is None else unknown | value
    return 1 if unknown is None else unknown


def OR(*values):
    unknown = None
    for value in values:
        if value == 1:
            return 1
        if value != 0:
            unknown = value if unknown is None else unknown | value
    return 0 if unknown is None else unknown


def XOR(*values):
    result = 0
    unknown = None
    for value in values:
        if value.__class__ is int:
            result ^= value
        else:
            unknown = value if unknown is None else unknown | value
    return result if unknown is None else unknown


def unknown(reason):
    return frozenset([reason])


# Liberty functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text, names, operators=None):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"NOT({primary()})"
        if token == "(":
            found = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            found = token
        elif token and (token[0].isalpha() or token[0] == "_"):
            if token not in names:
                raise Failure(f"function {text!r} names {token}, not a pin")
            found = f"v[{names.index(token)}]"
        else:
            raise Failure(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            found = f"NOT({found})"
        return found

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"XOR({', '.join(terms)})"

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&", "(", "!", "0", "1") or (peek() and (peek()[0].isalpha() or peek()[0] == "_")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"AND({', '.join(terms)})"

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"OR({', '.join(terms)})"

    body = either()
    if peek() is not None:
        raise Failure(f"cannot read the end of the function {text!r}")
    return eval(f"lambda v: {body}", operators or {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.table = None
        self.unsupported = None

    # The inputs come first and the cell's state variables after them.
    def names(self):
        found = list(self.inputs)
        if self.flop:
            found += self.flop[:2]
        if self.table:
            found.append(self.table[1])
        return found


LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?(?P<cell>\w+)"?\s*\)'
    r'|\bpin\s*\(\s*"?(?P<pin>\w+)"?\s*\)'
    r'|\b(?P<attribute>direction|function|state_function|clocked_on|next_state)\s*:\s*"?(?P<value>[^";]*)"?\s*;'
    r'|\bff\s*\(\s*"?(?P<state>\w+)"?\s*,\s*"?(?P<complement>\w+)"?\s*\)'
    r'|\bstatetable\s*\(\s*"(?P<table_inputs>[^"]*)"\s*,\s*"(?P<table_state>[^"]*)"\s*\)'
    r'|\btable\s*:\s*"(?P<rows>[^"]*)"'
    r'|\b(?P<other>latch|ff_bank|latch_bank|bus|bundle|test_cell)\s*\(')


# operators replace the three-valued ones, for a caller that evaluates in
# another algebra
def read_liberty(paths, used, operators=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        cell = None
        pin = None
        function = {}
        flop = {}
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("cell"):
                cell = Cell(match.group("cell")) if match.group("cell") in used else None
                if cell:
                    cells[cell.name] = cell
                pin = None
                function = {}
                flop = {}
                continue
            if cell is None:
                continue
            if match.group("pin"):
                pin = match.group("pin")
            elif match.group("attribute"):
                attribute, value = match.group("attribute"), match.group("value").strip()
                if attribute == "direction" and pin:
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs[pin] = function.get(pin)
                elif attribute in ("function", "state_function") and pin:
                    function[pin] = value
                    if pin in cell.outputs:
                        cell.outputs[pin] = value
                elif attribute in ("clocked_on", "next_state"):
                    flop[attribute] = value
                    if len(flop) == 4:
                        cell.flop = (flop["state"], flop["complement"], flop["clocked_on"], flop["next_state"])
            elif match.group("state"):
                flop = {"state": match.group("state"), "complement": match.group("complement")}
            elif match.group("table_inputs"):
                cell.table = (match.group("table_inputs").split(), match.group("table_state").strip(), [])
            elif match.group("rows") is not None and cell.table:
                for row in match.group("rows").replace("\\", " ").split(","):
                    parts = [part.split() for part in row.split(":")]
                    if len(parts) != 3 or len(parts[0]) != len(cell.table[0]):
                        raise Failure(f"{path}: cannot read the state table of {cell.name}")
                    cell.table[2].append((parts[0], parts[1][0], parts[2][0]))
            elif match.group("other"):
                cell.unsupported = match.group("other")

    # compile
    for cell in cells.values():
        names = cell.names()
        for pin, text in list(cell.outputs.items()):
            cell.outputs[pin] = compile_function(text, names, operators) if text else None
        if cell.flop:
            state, complement, clocked_on, next_state = cell.flop
            cell.flop = (state, complement, compile_function(clocked_on, names, operators),
                         compile_function(next_state, names, operators))
    return cells


def table_next(cell, arguments, current):
    values = [arguments[cell.inputs.index(name)] for name in cell.table[0]] + [current]
    results = set()
    reasons = frozenset()
    for row_inputs, row_state, row_next in cell.table[2]:
        matched = True
        row_reasons = frozenset()
        for pattern, value in zip(row_inputs + [row_state], values):
            if pattern in ("-", "X"):
                continue
            if value.__class__ is not int:
                row_reasons |= value
            elif (pattern == "H") != (value == 1):
                matched = False
                break
        if not matched:
            continue
        reasons |= row_reasons
        next_value = {"L": 0, "H": 1, "N": current}.get(row_next, unknown(f"state table of {cell.name}"))
        if next_value.__class__ is int:
            results.add(next_value)
        else:
            reasons |= next_value
            results.add(None)
    if len(results) == 1 and None not in results:
        return results.pop()
    return reasons or unknown(f"state table of {cell.name}")


# flat netlist
class Flat:
    def __init__(self, modules, top, cells, memories):
        self.cells = cells
        self.instances = {}
        self.add(modules, modules[top], "", {})
        self.drivers = {}
        self.flops = []
        self.gates = []
        self.memories = []
        for name, (master, pins) in self.instances.items():
            if master in memories:
                self.memories.append((name, [net for pin in memories[master] for net in pins.get(pin, [])]))
                continue
            cell = cells.get(master)
            if cell is None or cell.unsupported:
                raise Failure(f"no Liberty function of {master} ({name})")
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    if net in self.drivers:
                        raise Failure(f"{net} has two drivers, {self.drivers[net]} and {name}")
                    self.drivers[net] = name
            (self.flops if cell.flop else self.gates).append(name)
        self.order = self.sort()

    def add(self, modules, module, prefix, outside):
        for name, (master, pins) in module.instances.items():
            if not pins:
                continue
            if master in modules:
                inner = modules[master]
                mapping = {}
                for port in inner.ports:
                    bits = [f"{port}[{i}]" for i in self.span(inner, port)] if port in inner.ranges else [port]
                    nets = [self.outer(net, prefix, outside) for net in pins.get(port, [])]
                    if nets and len(nets) != len(bits):
                        raise Failure(f"{prefix}{name}.{port} is connected to {len(nets)} of {len(bits)} bits")
                    for index, bit in enumerate(bits):
                        mapping[bit] = nets[index] if nets else f"{prefix}{name}/{bit} (open)"
                self.add(modules, inner, f"{prefix}{name}/", mapping)
                continue
            self.instances[f"{prefix}{name}"] = (master, {
                pin: [self.outer(net, prefix, outside) for net in nets] for pin, nets in pins.items()})

    @staticmethod
    def span(module, port):
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    @staticmethod
    def outer(net, prefix, outside):
        if net.startswith("1'b"):
            return net
        return outside.get(net, f"{prefix}{net}") if prefix else net

    def sort(self):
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
                        raise Failure(f"combinational loop through {driver}")
                else:
                    stack.pop()
                    state[name] = 2
                    order.append(name)
        return order

    def fanin(self, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        found = []
        for pin in cell.inputs:
            for net in pins.get(pin, []):
                driver = self.drivers.get(net)
                if driver and not self.cells[self.instances[driver][0]].flop:
                    found.append(driver)
        return found

    def pin(self, values, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets:
            return unknown("open input pin")
        value = values.get(nets[0])
        if value is None:
            return self.constant(nets[0])
        return value

    @staticmethod
    def constant(net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return 1
        return unknown("undriven net")

    def inputs_of(self, values, name):
        master, pins = self.instances[name]
        return [self.pin(values, name, pin) for pin in self.cells[master].inputs]

    # One pass in order, from the held inputs, the flop states and the clock
    # gate latches as they stood.
    def evaluate(self, inputs, states, latches):
        values = dict(inputs)
        for name, nets in self.memories:
            for net in nets:
                values[net] = unknown("SRAM output")
        for name in self.flops:
            master, pins = self.instances[name]
            cell = self.cells[master]
            state = states.get(name, unknown("off-chain flop"))
            arguments = [0] * len(cell.inputs) + [state, NOT(state)]
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    values[net] = function(arguments)
        held = {}
        for name in self.order:
            master, pins = self.instances[name]
            cell = self.cells[master]
            arguments = [self.pin(values, name, pin) for pin in cell.inputs]
            if cell.table:
                latch = table_next(cell, arguments, latches.get(name, unknown("clock gate latch before the test")))
                held[name] = latch
                arguments.append(latch)
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    values[net] = function(arguments) if function else unknown(f"no function of {master}/{pin}")
        return values, held

    def flop_pins(self, values, name):
        master, pins = self.instances[name]
        cell = self.cells[master]
        return cell, self.inputs_of(values, name)


# chains
def chain_orders(level, width):
    chains, problems = trace_level(level, width)
    problems = [problem for problem in problems if "on no chain" not in problem]
    if problems:
        raise Failure("; ".join(problems))
    return chains


def shift_map(flat, chains, inputs, width):
    # Each link's inversion is read by shifting all zeros and then all ones:
    # a flop's next state is its predecessor's state, inverted or not.
    maps = {}
    results = []
    for fill in (0, 1):
        held = dict(inputs, clk=0, scan_en=1, test_mode=1)
        for chain in range(width):
            held[f"scan_in[{chain}]"] = fill
        states = {flop: fill for flops, inversions in chains.values() for flop in flops}
        results.append(flat.evaluate(held, states, {})[0])
    for chain, (flops, inversions) in chains.items():
        order = list(reversed(flops))
        links = []
        for flop in order:
            found = []
            for values in results:
                cell, arguments = flat.flop_pins(values, flop)
                arguments += [0, 0]
                found.append(cell.flop[3](arguments))
            if found[0].__class__ is not int or found[1] != found[0] ^ 1:
                raise Failure(f"chain {chain}: {flop} does not shift from its predecessor ({found})")
            links.append(found[0])
        out = [values.get(f"scan_out[{chain}]", unknown("undriven")) for values in results]
        if out[0].__class__ is not int or out[1] != out[0] ^ 1:
            raise Failure(f"chain {chain}: scan_out[{chain}] does not follow the last flop")
        parity = out[0]
        for link in links:
            parity ^= link
        if parity != inversions & 1:
            raise Failure(f"chain {chain}: links invert {parity}, the tracer counts {inversions} inversions")
        maps[chain] = (order, links, out[0])
    return maps


# testbench
def held_inputs(module, rng):
    held = {}
    for port, kind in module.ports.items():
        if kind != "input" or port in SCAN_PORTS:
            continue
        for bit in (f"{port}[{i}]" for i in Flat.span(module, port)) if port in module.ranges else [port]:
            held[bit] = 1 if port == "rst_n" else rng.getrandbits(1)
    return held


def write_wrapper(path, level_name, module, held, width):
    connections = []
    for port, kind in module.ports.items():
        if port in SCAN_PORTS:
            continue
        if kind == "input":
            bits = [f"{port}[{i}]" for i in Flat.span(module, port)] if port in module.ranges else [port]
            connections.append(f".{port}({len(bits)}'b{''.join(str(held[bit]) for bit in bits)})")
        else:
            connections.append(f".{port}()")
    path.write_text(
        "module scan_capture_dut (\n"
        "  input clk,\n  input scan_en,\n  input test_mode,\n"
        f"  input [{MAX_WIDTH - 1}:0] scan_in,\n  output [{MAX_WIDTH - 1}:0] scan_out\n);\n"
        + (f"  assign scan_out[{MAX_WIDTH - 1}:{width}] = 0;\n" if width < MAX_WIDTH else "")
        + f"  {level_name} dut (.clk(clk), .scan_en(scan_en), .test_mode(test_mode),\n"
        f"    .scan_in(scan_in[{width - 1}:0]), .scan_out(scan_out[{width - 1}:0]),\n    "
        + ",\n    ".join(connections) + ");\nendmodule\n")


def simulate(work, sources, cycles, rows):
    simulator = os.environ.get("SIM")
    top_option = os.environ.get("SIM_TOP")
    if not simulator or not top_option:
        raise Failure("SIM and SIM_TOP must name the four-state simulator")
    stimulus = work / "scan_in.mem"
    stimulus.write_text("\n".join(format(row, f"0{MAX_WIDTH}b") for row in rows) + "\n")
    response = work / "scan_out.txt"
    if response.exists():
        response.unlink()
    command = shlex.split(simulator) + shlex.split(top_option) + ["scan_capture_tb", str(ROOT / "tests" / "scan_capture_tb.sv")]
    command += [str(source) for source in sources]
    command += [f"+cycles={cycles}", f"+period_ns={PERIOD_NS}", f"+capture_high_ns={CAPTURE_HIGH_NS:.4f}",
                f"+setup_ns={SCAN_ENABLE_SETUP_NS}", f"+return_ns={SCAN_ENABLE_RETURN_NS}",
                f"+stimulus={stimulus}", f"+response={response}"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    with open(work / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=SIMULATION_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulator did not finish in {SIMULATION_LIMIT_S} s (see {work / 'simulation.log'})")
    seconds = time.time() - start
    if result.returncode != 0:
        raise Failure(f"the simulator exited with {result.returncode} (see {work / 'simulation.log'})")
    if "SCAN CAPTURE DONE" not in (work / "simulation.log").read_text():
        raise Failure(f"the testbench did not finish (see {work / 'simulation.log'})")
    if not response.exists():
        raise Failure(f"the simulator wrote no {response}")
    found = [line.strip() for line in response.read_text().splitlines() if line.strip()]
    if len(found) != 2 * cycles or any(len(line) != MAX_WIDTH for line in found):
        raise Failure(f"{response} holds {len(found)} rows, not {2 * cycles} of {MAX_WIDTH} bits")
    return found, seconds


# faults
# The prediction always comes from the unbroken netlist, and only the
# simulated copy is broken.
def choose_fault(fault, flat, maps, before, predicted, clocked, text):
    order = maps[3][0]
    candidates = order[len(order) // 2:] + order[:len(order) // 2]
    if fault == "clock_gate_open":
        for flop in candidates:
            if clocked.get(flop) != 0 or predicted[flop].__class__ is not int:
                continue
            cell, arguments = flat.flop_pins(before, flop)
            if cell.flop[3](arguments + [predicted[flop], NOT(predicted[flop])]) != NOT(predicted[flop]):
                continue
            gate = flat.drivers.get(flat.instances[flop][1]["CLK"][0])
            while gate and len(flat.cells[flat.instances[gate][0]].inputs) == 1:
                gate = flat.drivers.get(flat.instances[gate][1]["A"][0])
            if gate and flat.cells[flat.instances[gate][0]].table and flat.pin(before, gate, "ENA") == 0:
                print(f"fault {fault}: clock gate {gate} ENA tied high, opening the clock of flop {flop}")
                return break_netlist(text, "clock_gate_open", gate.split("/")[-1])
        raise Failure(f"no flop of chain 3 suits the fault {fault}")
    for flop in candidates:
        if predicted[flop].__class__ is not int or clocked.get(flop) != 1:
            continue
        cell, arguments = flat.flop_pins(before, flop)
        state = predicted[flop]
        if fault == "scan_enable_high":
            forced = list(arguments)
            forced[cell.inputs.index("SE")] = 1
            if cell.flop[3](forced + [0, 0]) == NOT(state):
                print(f"fault {fault}: flop {flop}, SE tied high, captures SI")
                return break_netlist(text, "scan_enable_high", flop.split("/")[-1])
            continue
        net = flat.instances[flop][1]["D"][0]
        gate = flat.drivers.get(net)
        while gate and re.match(r"BUF", flat.instances[gate][0]):
            net = flat.instances[gate][1]["A"][0]
            gate = flat.drivers.get(net)
        if not gate or gate not in flat.order:
            continue
        master, pins = flat.instances[gate]
        cell = flat.cells[master]
        if len(cell.inputs) < 2 or len(cell.outputs) != 1 or cell.table:
            continue
        gate_inputs = flat.inputs_of(before, gate)
        output = before.get(net)
        suffix = master.rsplit("_", 1)[1]
        for other in sorted(flat.cells):
            swap = flat.cells[other]
            if (other.rsplit("_", 1)[1] != suffix or swap.flop or swap.table
                    or swap.inputs != cell.inputs or list(swap.outputs) != list(cell.outputs)):
                continue
            changed = list(swap.outputs.values())[0](gate_inputs)
            if changed.__class__ is int and changed == NOT(output):
                pattern = re.compile(r"(\s)" + re.escape(master) + r"(\s+\\?" + re.escape(gate.split("/")[-1]) + r"\s*\()")
                broken, count = pattern.subn(r"\g<1>" + other + r"\g<2>", text)
                if count != 1:
                    raise Failure(f"cannot find {gate} to break")
                print(f"fault {fault}: gate {gate} made {other} from {master}, in the D cone of flop {flop}")
                return broken
    raise Failure(f"no flop of chain 3 suits the fault {fault}")


# capture
def run_level(level_name, args, cells, memories, directions, slice_chains):
    build = Path(args.build).resolve()
    folders = {SLICE: SLICE, TOP: args.top_level}
    work = results(build, "scan_capture", args.top_level) / (args.fault or folders[level_name])
    work.mkdir(parents=True, exist_ok=True)
    netlists = {level: build / folder / "layout" / "final.v" for level, folder in folders.items()}
    modules = read_netlist(netlists[SLICE])
    sources = [netlists[SLICE]]
    if level_name == TOP:
        modules.update(read_netlist(netlists[TOP]))
        sources.append(netlists[TOP])
        directions[SLICE] = {port for port, kind in modules[SLICE].ports.items() if kind == "output"}
        level = Level(modules[TOP], directions, {SLICE: slice_chains})
    else:
        level = Level(modules[SLICE], directions)
    module = modules[level_name]

    width = module.ranges.get("scan_in", (0, 0))[0] + 1
    if module.ranges.get("scan_out", (-1, 0))[0] + 1 != width:
        raise Failure(f"{level_name}: scan_in and scan_out differ in width")
    chains = chain_orders(level, width)
    flat = Flat(modules, level_name, cells, memories)

    # flops off the chains
    placed = {flop for flops, inversions in chains.values() for flop in flops}
    off_chain = [flop for flop in flat.flops if flop not in placed]
    spares = [flop for flop in off_chain if flop.split("/")[-1].startswith("spare_")]
    others = [flop for flop in off_chain if flop not in spares]

    # patterns
    rng = random.Random(args.seed)
    inputs = held_inputs(module, rng)
    longest = max(len(flops) for flops, inversions in chains.values())
    load = [rng.getrandbits(width) for cycle in range(longest)]
    unload = [rng.getrandbits(width) for cycle in range(longest)]
    maps = shift_map(flat, chains, inputs, width)

    states = {}
    for chain, (order, links, out) in maps.items():
        prefix = 0
        for position, flop in enumerate(order):
            prefix ^= links[position]
            states[flop] = ((load[longest - 1 - position] >> chain) & 1) ^ prefix

    # capture prediction
    # The clock gates are transparent while the clock is low, so their latches
    # take ENA or SE just before the edge and hold through the pulse.
    capture_inputs = dict(inputs, clk=0, scan_en=0, test_mode=1)
    for chain in range(width):
        capture_inputs[f"scan_in[{chain}]"] = (load[-1] >> chain) & 1
    before, latches = flat.evaluate(capture_inputs, states, {})
    after = flat.evaluate(dict(capture_inputs, clk=1), states, latches)[0]
    predicted = {}
    clocked = {}
    for flop in placed:
        cell, arguments = flat.flop_pins(before, flop)
        cell, rising = flat.flop_pins(after, flop)
        old = states[flop]
        edge = AND(NOT(cell.flop[2](arguments + [0, 0])), cell.flop[2](rising + [0, 0]))
        new = cell.flop[3](arguments + [old, NOT(old)])
        clocked[flop] = edge
        if edge == 1:
            predicted[flop] = new
        elif edge == 0:
            predicted[flop] = old
        else:
            predicted[flop] = old if new == old else (edge | new if new.__class__ is not int else edge)

    # top flops fed through a slice
    through = {}

    def from_slice(nets):
        return any("/" in driver or through.get(driver, False)
                   for driver in (flat.drivers.get(net, "") for net in nets))

    for gate in flat.order:
        through[gate] = from_slice(net for pin, nets in flat.instances[gate][1].items()
                                   if pin in flat.cells[flat.instances[gate][0]].inputs for net in nets)
    fed = [flop for flop in placed if "/" not in flop
           and from_slice(flat.instances[flop][1].get("D", []) + flat.instances[flop][1].get("CLK", []))]
    fed_left_out = sum(1 for flop in fed if predicted[flop].__class__ is not int)

    gated = sum(1 for flop in placed if clocked[flop] == 0)
    captured = sum(1 for flop in placed if clocked[flop] == 1 and predicted[flop].__class__ is int)
    changed = sum(1 for flop in placed if clocked[flop] == 1 and predicted[flop].__class__ is int
                  and predicted[flop] != states[flop])
    if args.fault:
        text = netlists[SLICE].read_text()
        broken = work / "final.v"
        broken.write_text(choose_fault(args.fault, flat, maps, before, predicted, clocked, text))
        sources = [broken]
        modules = read_netlist(broken)

    masters = {master for name in (SLICE, TOP) if name in modules for master, pins in modules[name].instances.values()}
    cell_models = work / "cells_lvt_slvt.v"
    model_files = write_cell_models(masters, Path(args.platform), cell_models)
    sram_models = [ROOT / "tb" / "models" / f"{sram}.v" for sram in sorted(m for m in masters if m.startswith("fakeram"))]
    for model in sram_models:
        if not model.exists():
            raise Failure(f"no model {model}")
    write_wrapper(work / "scan_capture_dut.v", level_name, module, inputs, width)
    sources = model_files + [cell_models] + sram_models + sources + [work / "scan_capture_dut.v"]
    rows, seconds = simulate(work, sources, longest, load + unload)

    # compare
    mismatches = []
    shift_errors = []
    left_out = {}
    unknown_seen = 0
    for chain, (order, links, out) in maps.items():
        length = len(order)
        prefixes = []
        prefix = 0
        for link in links:
            prefix ^= link
            prefixes.append(prefix)
        for sample in range(longest):
            seen = rows[longest + sample][MAX_WIDTH - 1 - chain]
            if sample >= length:
                expected = ((unload[sample - length] >> chain) & 1) ^ prefixes[-1] ^ out
                if seen != str(expected):
                    shift_errors.append(f"chain {chain} unload cycle {sample}: {seen}, expected {expected}")
                continue
            position = length - 1 - sample
            flop = order[position]
            value = predicted[flop]
            if value.__class__ is not int:
                left_out[" and ".join(sorted(value))] = left_out.get(" and ".join(sorted(value)), 0) + 1
                unknown_seen += seen not in "01"
                continue
            expected = value ^ prefixes[-1] ^ prefixes[position] ^ out
            if seen != str(expected):
                state = "x" if seen not in "01" else int(seen) ^ prefixes[-1] ^ prefixes[position] ^ out
                mismatches.append(f"{flop}: predicted {value}, unloaded {state} (chain {chain}, unload cycle {sample})")

    flops = len(placed)
    excluded = sum(left_out.values())
    print(f"{level_name}: seed {args.seed}, {width} chains, {flops} flops on them, {longest} shift cycles each way, "
          f"simulated in {seconds:.0f} s")
    print(f"{level_name}: held inputs {len(inputs)} bits at random, rst_n at 1")
    print(f"{level_name}: predicted {flops - excluded} flops: {captured} clocked ({changed} of them change state), "
          f"{gated} behind a closed clock gate keep their load")
    print(f"{level_name}: left out {excluded}, of which {unknown_seen} unload x in the simulation")
    for reason, count in sorted(left_out.items()):
        print(f"{level_name}:   left out {count}: next state depends on {reason}")
    if level_name == TOP:
        print(f"{level_name}: {len(fed)} top flops are fed through slice logic and predicted through the slice netlists, "
              f"{fed_left_out} of them left out")
    print(f"{level_name}: off-chain flops {len(off_chain)}, spare {len(spares)}, other {len(others)}")
    for flop in others[:SHOWN]:
        print(f"{level_name}: off-chain flop {flop} is not a spare")
    print(f"{level_name}: mismatches {len(mismatches)}")
    for line in mismatches[:SHOWN]:
        print(f"{level_name}: mismatch {line}")
    print(f"{level_name}: shift errors after the captured values {len(shift_errors)}")
    for line in shift_errors[:SHOWN]:
        print(f"{level_name}: shift error {line}")
    (work / "mismatches.txt").write_text("".join(f"{line}\n" for line in mismatches + shift_errors))
    table = {"chains": width, "flops": flops, "predicted": flops - excluded, "clocked": captured, "changed": changed,
             "gated": gated, "left out": excluded, "spare": len(spares), "mismatches": len(mismatches)}
    return chains, bool(mismatches or shift_errors or others), table


def main():
    parser = argparse.ArgumentParser(description="scan load, capture and unload of the final netlists")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", str(ROOT / "build")))
    parser.add_argument("--top-level", default=os.environ.get("TOP_LEVEL", TOP),
                        help=f"folder of the top's layout, {TOP} or an ECO of it")
    parser.add_argument("--level", choices=[SLICE, TOP], action="append")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--fault", choices=FAULTS, help="simulate a broken copy of the slice netlist")
    args = parser.parse_args()
    args.platform = os.environ.get("PLATFORM_DIR", str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    levels = [SLICE] if args.fault else args.level or [SLICE, TOP]

    start = time.time()
    print(f"seed {args.seed}; scan_en falls {SCAN_ENABLE_SETUP_NS} ns before the capture edge and rises "
          f"{PERIOD_NS} ns after it, {SCAN_ENABLE_RETURN_NS} ns before the first unload edge; "
          f"capture pulse {CAPTURE_HIGH_NS:.4f} ns high")
    try:
        check_top_level(args.top_level)
        platform = Path(args.platform)
        library = platform / "lib" / "NLDM"
        liberty = [path for group in LIBRARY_GROUPS for threshold in THRESHOLDS
                   for path in sorted(library.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))]
        if len(liberty) < len(LIBRARY_GROUPS) * len(THRESHOLDS):
            raise Failure(f"Liberty files missing under {library}")
        memories = read_directions(sorted((ROOT / "tb" / "models").glob("fakeram*.v")))
        used = set()
        for folder in (SLICE, args.top_level):
            path = Path(args.build) / folder / "layout" / "final.v"
            if not path.exists():
                raise Failure(f"no {path}")
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
        cells = read_liberty(liberty, used)
        directions = {name: set(cell.outputs) for name, cell in cells.items()}
        directions.update(memories)
        for name, outputs in read_directions([platform / "verilog" / "stdcell" / "empty.v"]).items():
            for suffix in ("R", "L", "SL"):
                directions[name[:-1] + suffix] = outputs
        print(f"{len(cells)} cells read from {len(liberty)} Liberty files")

        status = 0
        slice_chains = None
        tables = {}
        for level_name in levels:
            if level_name == TOP and slice_chains is None:
                slice_module = read_netlist(Path(args.build) / SLICE / "layout" / "final.v")[SLICE]
                slice_chains = chain_orders(Level(slice_module, directions), slice_module.ranges["scan_in"][0] + 1)
            chains, failed, tables[level_name] = run_level(level_name, args, cells, memories, directions, slice_chains)
            if level_name == SLICE:
                slice_chains = chains
            print(f"SCAN CAPTURE {'FAIL' if failed else 'PASS'} {args.top_level if level_name == TOP else level_name}")
            status |= failed
        columns = ["chains", "flops", "predicted", "clocked", "changed", "gated", "left out", "spare", "mismatches"]
        print(f"{'level':<16}" + "".join(f" {column:>10}" for column in columns))
        for level_name, table in tables.items():
            name = args.top_level if level_name == TOP else level_name
            print(f"{name:<16}" + "".join(f" {table[column]:>10}" for column in columns))
        print(f"run time {time.time() - start:.0f} s")
        return status
    except Failure as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
