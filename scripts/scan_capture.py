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
FUNCTIONAL_PERIOD_NS = 1.000
CAPTURE_HIGH_NS = FUNCTIONAL_PERIOD_NS / 2
# scan_en falls this long before the capture edge, rises one shift period
# after it and stands this long before the first unload edge, which gives
# the scan enable tree a whole shift period on each side of the capture
SCAN_ENABLE_SETUP_NS = 10.0
SCAN_ENABLE_RETURN_NS = 10.0
SIMULATION_LIMIT_S = 900
SIMULATION_PATTERN_S = 300
# patterns of each level: random ones first, and at most this many in all,
# of which this many with the reset asserted
RANDOM_PATTERNS = 2
MAX_PATTERNS = 200
RESET_PATTERNS = 4
MAX_ROWS = 262144
SHOWN = 10
FAULTS = ["gate_function", "scan_enable_high", "clock_gate_open", "clock_gate_closed"]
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
    # A caller that changes only some inputs passes the values as they stood
    # and the gates that those inputs reach, in order.
    def evaluate(self, inputs, states, latches, base=None, reached=None):
        if base is None:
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
        else:
            values = {**base, **inputs}
        held = {}
        for name in self.order if reached is None else reached:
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


# clock gates
def is_clock_gate(flat, name):
    return name in flat.instances and flat.cells[flat.instances[name][0]].table is not None


# The clock of a flop or a gate is walked back through the tree's buffers
# and inverters to the first clock gate, if there is one.
def gate_of_clock(flat, net):
    gate = flat.drivers.get(net)
    while gate and not is_clock_gate(flat, gate):
        master, pins = flat.instances[gate]
        cell = flat.cells[master]
        if len(cell.inputs) != 1 or cell.flop:
            return None
        gate = flat.drivers.get(pins.get(cell.inputs[0], [None])[0])
    return gate


def gate_output(flat, gate):
    master, pins = flat.instances[gate]
    return next((net for pin in flat.cells[master].outputs for net in pins.get(pin, [])), None)


# reset
# The reset sources are the rst_n port and the flops that only pipeline it
# through buffers and inverters, as the top's reset register does. Each gets
# the value that a held rst_n gives it, so that a pattern asserts or
# releases the reset everywhere at once.
def reset_sources(flat, placed, level):
    known = {"rst_n": level}
    pipe = {}
    logic = set(flat.order)
    found = True
    while found:
        found = False
        for flop in placed:
            if flop in pipe:
                continue
            net = flat.instances[flop][1].get("D", [None])[0]
            chain = []
            while net is not None and net not in known:
                gate = flat.drivers.get(net)
                if gate not in logic or len(flat.cells[flat.instances[gate][0]].inputs) != 1:
                    net = None
                    break
                chain.append((gate, net))
                master, pins = flat.instances[gate]
                net = pins.get(flat.cells[master].inputs[0], [None])[0]
            if net is None:
                continue
            value = known[net]
            for gate, output in reversed(chain):
                master, pins = flat.instances[gate]
                pin = next(pin for pin in flat.cells[master].outputs if output in pins.get(pin, []))
                value = flat.cells[master].outputs[pin]([value])
                known[output] = value
            master, pins = flat.instances[flop]
            cell = flat.cells[master]
            arguments = [value if pin == "D" else 0 if pin == "SE" else unknown("scan input") for pin in cell.inputs]
            value = cell.flop[3](arguments + [unknown("state"), unknown("state")])
            if value.__class__ is not int:
                continue
            pipe[flop] = value
            for pin, function in cell.outputs.items():
                for output in pins.get(pin, []):
                    known[output] = function([0] * len(cell.inputs) + [value, NOT(value)])
            found = True
    return pipe, set(known)


def forward_cone(flat, nets):
    readers = {}
    for gate in flat.order:
        master, pins = flat.instances[gate]
        for pin in flat.cells[master].inputs:
            for net in pins.get(pin, []):
                readers.setdefault(net, []).append(gate)
    reached = set(nets)
    pending = list(nets)
    while pending:
        for gate in readers.get(pending.pop(), []):
            master, pins = flat.instances[gate]
            for pin in flat.cells[master].outputs:
                for net in pins.get(pin, []):
                    if net not in reached:
                        reached.add(net)
                        pending.append(net)
    return reached


# justification
# A clock gate's enable is set to one by a search over the loaded flop
# states and held input bits in its cone (PODEM: backtrace to one undecided
# source, imply, and flip the latest decision on a conflict). Undecided
# sources evaluate to FREE, so an unknown that holds no FREE comes from an
# SRAM output or an off-chain flop and no decision can resolve it.
FREE = frozenset(["undecided source"])
BACKTRACK_LIMIT = 20000
REASONS = {"constant": "closed whatever the load", "blocked": "opened only by an SRAM output or off-chain flop",
           "undecided": f"not opened within {BACKTRACK_LIMIT} backtracks"}


class Justifier:
    def __init__(self, flat, placed, inputs, fixed):
        self.flat = flat
        self.placed = placed
        self.inputs = inputs
        self.fixed = fixed
        self.memory_nets = {net for name, nets in flat.memories for net in nets}
        self.position = {name: index for index, name in enumerate(flat.order)}
        self.cones = {}

    def cone(self, net):
        if net in self.cones:
            return self.cones[net]
        flat = self.flat
        gates = set()
        sources = {}
        pending = [net]
        seen = {net}
        while pending:
            current = pending.pop()
            driver = flat.drivers.get(current)
            if driver in self.position and not is_clock_gate(flat, driver):
                gates.add(driver)
                master, pins = flat.instances[driver]
                for pin in flat.cells[master].inputs:
                    for source in pins.get(pin, []):
                        if source not in seen:
                            seen.add(source)
                            pending.append(source)
            else:
                sources[current] = driver
        found = (sorted(gates, key=self.position.get), sources)
        self.cones[net] = found
        return found

    def source_value(self, net, driver, assignment):
        flat = self.flat
        if driver is None:
            if net in self.memory_nets:
                return unknown("SRAM output")
            if net in self.fixed:
                return self.fixed[net]
            if net in self.inputs:
                return assignment.get(("input", net), FREE)
            return flat.constant(net)
        master, pins = flat.instances[driver]
        cell = flat.cells[master]
        if not cell.flop:
            return unknown("clock gate output")
        if driver not in self.placed:
            return unknown("off-chain flop")
        state = assignment.get(("state", driver), FREE)
        pin = next(pin for pin in cell.outputs if net in pins.get(pin, []))
        return cell.outputs[pin]([0] * len(cell.inputs) + [state, NOT(state)])

    def evaluate(self, net, assignment):
        flat = self.flat
        gates, sources = self.cone(net)
        values = {source: self.source_value(source, driver, assignment) for source, driver in sources.items()}
        for gate in gates:
            master, pins = flat.instances[gate]
            cell = flat.cells[master]
            arguments = [flat.pin(values, gate, pin) for pin in cell.inputs]
            for pin, function in cell.outputs.items():
                for output in pins.get(pin, []):
                    values[output] = function(arguments) if function else unknown(f"no function of {master}/{pin}")
        return values

    def backtrace(self, net, value, values):
        flat = self.flat
        gates, sources = self.cone(net)
        while net not in sources:
            gate = flat.drivers[net]
            master, pins = flat.instances[gate]
            cell = flat.cells[master]
            function = next(cell.outputs[pin] for pin in cell.outputs if net in pins.get(pin, []))
            arguments = [flat.pin(values, gate, pin) for pin in cell.inputs]
            chosen = None
            fallback = None
            for index, argument in enumerate(arguments):
                if argument.__class__ is int or not FREE <= argument:
                    continue
                for trial_value in (value, value ^ 1):
                    trial = list(arguments)
                    trial[index] = trial_value
                    result = function(trial)
                    if result == value:
                        chosen = (index, trial_value)
                        break
                    # a choice that leaves the output open beats one that sets it wrong
                    if fallback is None or (fallback[2] and result.__class__ is not int):
                        fallback = (index, trial_value, result.__class__ is int)
                if chosen:
                    break
            if chosen is None and fallback:
                chosen = fallback[:2]
            if chosen is None:
                return None
            net = pins[cell.inputs[chosen[0]]][0]
            value = chosen[1]
        driver = sources[net]
        if driver is None:
            return ("input", net), value
        for state in (value, value ^ 1):
            if self.source_value(net, driver, {("state", driver): state}) == value:
                return ("state", driver), state
        return None

    # Returns the decisions that set the net to one, or None with the reason
    # that no decision does: constant, blocked (an SRAM output or off-chain
    # flop would have to be known) or undecided (the backtrack limit).
    def justify(self, net, fixed):
        assignment = dict(fixed)
        stack = []
        backtracks = 0
        blocked = False
        while True:
            values = self.evaluate(net, assignment)
            target = values.get(net, self.flat.constant(net))
            if target == 1:
                return {variable: assignment[variable] for variable, value, flipped in stack}, None
            decision = None
            if target.__class__ is not int:
                if FREE <= target:
                    decision = self.backtrace(net, 1, values)
                if decision is not None and decision[0] in assignment:
                    decision = None
                if decision is None:
                    blocked = True
            if decision is not None:
                stack.append([decision[0], decision[1], False])
                assignment[decision[0]] = decision[1]
                continue
            while stack and stack[-1][2]:
                del assignment[stack.pop()[0]]
            if not stack:
                return None, "blocked" if blocked else "constant"
            backtracks += 1
            if backtracks > BACKTRACK_LIMIT:
                return None, "undecided"
            stack[-1][1] ^= 1
            stack[-1][2] = True
            assignment[stack[-1][0]] = stack[-1][1]


# testbench
def input_bits(module):
    bits = []
    for port, kind in module.ports.items():
        if kind == "input" and port not in SCAN_PORTS:
            bits += [f"{port}[{i}]" for i in Flat.span(module, port)] if port in module.ranges else [port]
    return bits


# The held inputs of every pattern stand in a table in the wrapper, which
# the testbench indexes by the pattern that it loads.
def write_wrapper(path, level_name, module, held, width):
    bits = input_bits(module)
    table = path.with_suffix(".mem")
    table.write_text("".join("".join(str(inputs[bit]) for bit in bits) + "\n" for inputs in held))
    connections = []
    position = 0
    for port, kind in module.ports.items():
        if port in SCAN_PORTS:
            continue
        if kind == "input":
            count = len(list(Flat.span(module, port))) if port in module.ranges else 1
            high = len(bits) - 1 - position
            connections.append(f".{port}(inputs[{high}:{high - count + 1}])")
            position += count
        else:
            connections.append(f".{port}()")
    path.write_text(
        "module scan_capture_dut (\n"
        "  input clk,\n  input scan_en,\n  input test_mode,\n  input [31:0] pattern,\n"
        f"  input [{MAX_WIDTH - 1}:0] scan_in,\n  output [{MAX_WIDTH - 1}:0] scan_out\n);\n"
        f"  reg [{len(bits) - 1}:0] held [0:{len(held) - 1}];\n"
        f"  wire [{len(bits) - 1}:0] inputs = held[pattern];\n"
        f"  initial $readmemb(\"{table}\", held);\n"
        + (f"  assign scan_out[{MAX_WIDTH - 1}:{width}] = 0;\n" if width < MAX_WIDTH else "")
        + f"  {level_name} dut (.clk(clk), .scan_en(scan_en), .test_mode(test_mode),\n"
        f"    .scan_in(scan_in[{width - 1}:0]), .scan_out(scan_out[{width - 1}:0]),\n    "
        + ",\n    ".join(connections) + ");\nendmodule\n")


def simulate(work, sources, cycles, patterns, rows):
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
    command += [f"+cycles={cycles}", f"+patterns={patterns}", f"+period_ns={PERIOD_NS}",
                f"+capture_high_ns={CAPTURE_HIGH_NS:.4f}", f"+setup_ns={SCAN_ENABLE_SETUP_NS}",
                f"+return_ns={SCAN_ENABLE_RETURN_NS}", f"+stimulus={stimulus}", f"+response={response}"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    limit = SIMULATION_LIMIT_S + SIMULATION_PATTERN_S * patterns
    start = time.time()
    with open(work / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulator did not finish in {limit} s (see {work / 'simulation.log'})")
    seconds = time.time() - start
    if result.returncode != 0:
        raise Failure(f"the simulator exited with {result.returncode} (see {work / 'simulation.log'})")
    if f"SCAN CAPTURE DONE {patterns} patterns" not in (work / "simulation.log").read_text():
        raise Failure(f"the testbench did not finish (see {work / 'simulation.log'})")
    if not response.exists():
        raise Failure(f"the simulator wrote no {response}")
    found = [line.strip() for line in response.read_text().splitlines() if line.strip()]
    if len(found) != patterns * cycles or any(len(line) != MAX_WIDTH for line in found):
        raise Failure(f"{response} holds {len(found)} rows, not {patterns * cycles} of {MAX_WIDTH} bits")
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
def load_rows(states, maps, longest, width, rng):
    rows = [rng.getrandbits(width) for cycle in range(longest)]
    for chain, (order, links, out) in maps.items():
        prefix = 0
        for position, flop in enumerate(order):
            prefix ^= links[position]
            row = longest - 1 - position
            rows[row] = rows[row] & ~(1 << chain) | ((states[flop] ^ prefix) << chain)
    return rows


# the gates that the clock reaches, in order
def clock_tree(flat):
    reached = forward_cone(flat, {"clk"})
    return [name for name in flat.order if any(net in reached for pin in flat.cells[flat.instances[name][0]].inputs
                                               for net in flat.instances[name][1].get(pin, []))]


# The clock gates are transparent while the clock is low, so their latches
# take ENA or SE just before the edge and hold through the pulse.
def predict(flat, tree, placed, gates, inputs, states, scan_in, width):
    capture_inputs = dict(inputs, clk=0, scan_en=0, test_mode=1)
    for chain in range(width):
        capture_inputs[f"scan_in[{chain}]"] = (scan_in >> chain) & 1
    before, latches = flat.evaluate(capture_inputs, states, {})
    after = flat.evaluate({"clk": 1}, states, latches, before, tree)[0]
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
    opened = set()
    for gate in gates:
        net = gate_output(flat, gate)
        if before.get(net) == 0 and after.get(net) == 1:
            opened.add(gate)
    return before, predicted, clocked, opened


def close_gate(text):
    names = sorted(re.findall(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\(", text, re.M))
    if not names:
        raise Failure("no clock gate to break")
    name = names[len(names) // 2].lstrip("\\")
    pattern = re.compile(r"(\sICG\w+\s+\\?" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    body, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b0)", match.group(2)) if match else ("", 0)
    if count != 1:
        raise Failure(f"cannot tie the enable of {name}")
    print(f"fault clock_gate_closed: clock gate {name} ENA tied low")
    return text[:match.start(2)] + body + text[match.end(2):]


def run_level(level_name, args, cells, memories, directions, slice_chains):
    build = Path(args.build).resolve()
    folders = {SLICE: SLICE, TOP: args.top_level}
    work = results(build, "scan_capture", args.top_level) / (args.fault or folders[level_name])
    work.mkdir(parents=True, exist_ok=True)
    netlists = {level: build / folder / "layout" / "final.v" for level, folder in folders.items()}

    # This fault breaks the netlist that is analysed, because the rule that
    # it must break reads the netlist's own enables.
    if args.fault == "clock_gate_closed":
        broken = work / "final.v"
        broken.write_text(close_gate(netlists[SLICE].read_text()))
        netlists[SLICE] = broken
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
    analysis_start = time.time()

    # flops off the chains
    placed = {flop for flops, inversions in chains.values() for flop in flops}
    off_chain = [flop for flop in flat.flops if flop not in placed]
    spares = [flop for flop in off_chain if flop.split("/")[-1].startswith("spare_")]
    others = [flop for flop in off_chain if flop not in spares]

    # clock gates
    # Spare gates of the ECO have their pins tied and drive nothing, like
    # the spare flops, so they stand outside the rule.
    all_gates = [name for name in flat.gates if is_clock_gate(flat, name)]
    spare_gates = [gate for gate in all_gates if gate.split("/")[-1].startswith("spare_")]
    gates = [gate for gate in all_gates if gate not in spare_gates and gate_output(flat, gate)]
    idle_gates = [gate for gate in all_gates if gate not in spare_gates and gate not in gates]
    enables = {gate: flat.instances[gate][1].get("ENA", ["(open)"])[0] for gate in gates}
    gate_of = {flop: gate_of_clock(flat, flat.instances[flop][1]["CLK"][0]) for flop in placed}
    gated_flops = [flop for flop in placed if gate_of[flop]]
    tree = clock_tree(flat)

    # reset
    bits = input_bits(module)
    has_reset = "rst_n" in bits
    pipes = {0: {}, 1: {}}
    reset_nets = set()
    if has_reset:
        pipes[0], reset_nets = reset_sources(flat, placed, 0)
        pipes[1] = reset_sources(flat, placed, 1)[0]
    reached = forward_cone(flat, reset_nets)
    reset_flops = {flop for flop in placed if flop not in pipes[0]
                   and flat.instances[flop][1].get("D", [None])[0] in reached}
    reset_gates = {gate for gate in gates if enables[gate] in reached}
    test_reached = forward_cone(flat, {"test_mode"})
    test_flops = sum(1 for flop in placed if flat.instances[flop][1].get("D", [None])[0] in test_reached)
    test_gates = sum(1 for gate in gates if enables[gate] in test_reached)

    # patterns
    rng = random.Random(args.seed)
    longest = max(len(flops) for flops, inversions in chains.values())
    maps = shift_map(flat, chains, {bit: 1 if bit == "rst_n" else 0 for bit in bits}, width)
    capture_fixed = {"clk": 0, "scan_en": 0, "test_mode": 1}
    capture_fixed.update({f"scan_in[{chain}]": unknown("scan input") for chain in range(width)})
    free_inputs = set(bits) - {"rst_n"}
    justifier = Justifier(flat, placed, free_inputs, capture_fixed)
    patterns = []
    verdicts = {}

    def settings(kind):
        level = 0 if kind == "reset" else 1
        fixed = {("state", flop): value for flop, value in pipes[level].items()}
        if has_reset:
            fixed[("input", "rst_n")] = level
        return fixed

    def verdict(gate, kind):
        if (gate, kind) not in verdicts:
            verdicts[(gate, kind)] = justifier.justify(enables[gate], settings(kind))[1]
        return verdicts[(gate, kind)]

    # The gates are taken in order, each with the decisions of those before
    # it held. One choice at an OR can shut out the next gate (a ray that
    # waits on a fill entry or is parked), so the reverse order is tried
    # too and the pattern that opens more gates is kept.
    def pack(kind, pending):
        candidates = [gate for gate in pending if not verdict(gate, kind)]
        best = None
        for order in (candidates, candidates[::-1]):
            fixed = settings(kind)
            targets = []
            for gate in order:
                decisions = justifier.justify(enables[gate], fixed)[0]
                if decisions is not None:
                    fixed.update(decisions)
                    targets.append(gate)
            if best is None or len(targets) > len(best[1]):
                best = (fixed, targets)
            if len(targets) == len(candidates):
                break
        return best

    def add(kind, pending):
        fixed, targets = pack(kind, pending)
        if pending and not targets:
            return set()
        inputs = {bit: rng.getrandbits(1) for bit in bits}
        states = {flop: rng.getrandbits(1) for index in sorted(chains) for flop in chains[index][0]}
        for (space, name), value in fixed.items():
            (inputs if space == "input" else states)[name] = value
        load = load_rows(states, maps, longest, width, rng)
        before, predicted, clocked, opened = predict(flat, tree, placed, gates, inputs, states, load[-1], width)
        # only the first pattern keeps its net values, for the choice of a fault
        pattern = {"kind": kind, "inputs": inputs, "states": states, "load": load,
                   "before": before if not patterns else None,
                   "predicted": predicted, "clocked": clocked, "opened": opened, "targets": len(targets),
                   "reset": set()}
        if kind == "reset":
            released = {**states, **pipes[1]}
            other = predict(flat, tree, placed, gates, dict(inputs, rst_n=1), released, load[-1], width)[1]
            pattern["reset"] = {flop for flop in reset_flops if clocked[flop] == 1
                                and predicted[flop].__class__ is int and predicted[flop] != other[flop]}
        patterns.append(pattern)
        return opened

    # Random patterns come first, then each further pattern opens as many of
    # the gates still closed as it can, until every gate has been open or
    # none more can be. The reset patterns then open the gates in front of
    # the flops whose next state the reset reaches.
    opened_functional = set()
    for index in range(RANDOM_PATTERNS):
        opened_functional |= add("functional", [])
    while len(patterns) < MAX_PATTERNS - RESET_PATTERNS:
        pending = [gate for gate in gates if gate not in opened_functional]
        if not pending:
            break
        found = add("functional", pending)
        if not found - opened_functional:
            break
        opened_functional |= found
    opened_reset = set()
    wanted = {gate_of[flop] for flop in reset_flops if gate_of[flop]}
    for index in range(RESET_PATTERNS):
        pending = sorted(gate for gate in wanted if gate not in opened_reset)
        if index >= RANDOM_PATTERNS and not pending:
            break
        before_count = len(patterns)
        found = add("reset", pending)
        if len(patterns) == before_count and index < RANDOM_PATTERNS:
            found = add("reset", [])
        if len(patterns) == before_count or (index >= RANDOM_PATTERNS and not found - opened_reset):
            del patterns[before_count:]
            break
        opened_reset |= found
    opened = opened_functional | opened_reset

    # gates never open
    never = {}
    for gate in gates:
        if gate in opened:
            continue
        reason = verdict(gate, "functional")
        if reason == "constant":
            fixed = {net: value for net, value in capture_fixed.items() if net != "test_mode"}
            alone = Justifier(flat, placed, free_inputs | {"test_mode"}, fixed)
            if alone.justify(enables[gate], settings("functional"))[0] is not None:
                never[gate] = (False, "its enable is constant 0 under test_mode high and scan_en low")
            else:
                never[gate] = (True, "its enable is constant 0 in every mode")
        elif reason == "blocked":
            never[gate] = (True, "its enable needs an SRAM output or an off-chain flop to be known")
        elif reason == "undecided":
            never[gate] = (True, f"no pattern found within {BACKTRACK_LIMIT} backtracks")
        elif len(patterns) >= MAX_PATTERNS - RESET_PATTERNS:
            never[gate] = (True, f"the limit of {MAX_PATTERNS} patterns was reached first")
        else:
            never[gate] = (True, "a pattern set its enable, but the capture did not open it")
    analysis_seconds = time.time() - analysis_start

    first = patterns[0]
    if args.fault and args.fault != "clock_gate_closed":
        text = netlists[SLICE].read_text()
        broken = work / "final.v"
        broken.write_text(choose_fault(args.fault, flat, maps, first["before"], first["predicted"], first["clocked"],
                                       text))
        sources = [broken]
        modules = read_netlist(broken)

    masters = {master for name in (SLICE, TOP) if name in modules for master, pins in modules[name].instances.values()}
    cell_models = work / "cells_lvt_slvt.v"
    model_files = write_cell_models(masters, Path(args.platform), cell_models)
    sram_models = [ROOT / "tb" / "models" / f"{sram}.v" for sram in sorted(m for m in masters if m.startswith("fakeram"))]
    for model in sram_models:
        if not model.exists():
            raise Failure(f"no model {model}")
    write_wrapper(work / "scan_capture_dut.v", level_name, module, [pattern["inputs"] for pattern in patterns], width)
    sources = model_files + [cell_models] + sram_models + sources + [work / "scan_capture_dut.v"]
    if (len(patterns) + 1) * longest > MAX_ROWS:
        raise Failure(f"{len(patterns)} patterns of {longest} cycles exceed the testbench's {MAX_ROWS} rows")
    unload = [rng.getrandbits(width) for cycle in range(longest)]
    stimulus = [row for pattern in patterns for row in pattern["load"]] + unload
    rows, seconds = simulate(work, sources, longest, len(patterns), stimulus)

    # compare
    mismatches = []
    shift_errors = []
    left_out = {}
    unknown_seen = 0
    for index, pattern in enumerate(patterns):
        following = patterns[index + 1]["load"] if index + 1 < len(patterns) else unload
        predicted = pattern["predicted"]
        pattern["mismatches"] = 0
        for chain, (order, links, out) in maps.items():
            length = len(order)
            prefixes = []
            prefix = 0
            for link in links:
                prefix ^= link
                prefixes.append(prefix)
            for sample in range(longest):
                seen = rows[index * longest + sample][MAX_WIDTH - 1 - chain]
                if sample >= length:
                    expected = ((following[sample - length] >> chain) & 1) ^ prefixes[-1] ^ out
                    if seen != str(expected):
                        shift_errors.append(f"pattern {index} chain {chain} unload cycle {sample}: {seen}, "
                                            f"expected {expected}")
                    continue
                position = length - 1 - sample
                flop = order[position]
                value = predicted[flop]
                if value.__class__ is not int:
                    reason = " and ".join(sorted(value))
                    left_out.setdefault(reason, set()).add(flop)
                    unknown_seen += seen not in "01"
                    continue
                expected = value ^ prefixes[-1] ^ prefixes[position] ^ out
                if seen != str(expected):
                    state = "x" if seen not in "01" else int(seen) ^ prefixes[-1] ^ prefixes[position] ^ out
                    pattern["mismatches"] += 1
                    mismatches.append(f"{flop}: pattern {index}, predicted {value}, unloaded {state} "
                                      f"(chain {chain}, unload cycle {sample})")

    # figures
    flops = len(placed)
    clocked_once = {flop for pattern in patterns for flop in placed if pattern["clocked"][flop] == 1}
    predicted_once = {flop for pattern in patterns for flop in placed
                      if pattern["clocked"][flop] == 1 and pattern["predicted"][flop].__class__ is int}
    never_compared = {}
    for flop in placed:
        if flop in predicted_once:
            continue
        reasons = set()
        for pattern in patterns:
            if pattern["predicted"][flop].__class__ is not int:
                reasons |= pattern["predicted"][flop]
        if flop not in clocked_once:
            reason = "no pattern clocks them, since their clock gate was never captured open"
        else:
            reason = f"next state depends on {' and '.join(sorted(reasons))} in every pattern that clocks them"
        never_compared.setdefault(reason, []).append(flop)
    left_out_count = sum(len(group) for group in never_compared.values())
    reset_clocked = {flop for pattern in patterns if pattern["kind"] == "reset"
                     for flop in reset_flops if pattern["clocked"][flop] == 1}
    reset_seen = set().union(*(pattern["reset"] for pattern in patterns))
    failed_gates = sorted(gate for gate, (fails, reason) in never.items() if fails)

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
    fed_left_out = sum(1 for flop in fed if flop not in predicted_once)
    count = {kind: sum(1 for pattern in patterns if pattern["kind"] == kind) for kind in ("functional", "reset")}

    print(f"{level_name}: seed {args.seed}, {width} chains, {flops} flops on them, {longest} shift cycles a pattern")
    print(f"{level_name}: {len(patterns)} patterns ({RANDOM_PATTERNS} random and "
          f"{count['functional'] - RANDOM_PATTERNS} aimed at closed clock gates with rst_n released, "
          f"{count['reset']} with the reset asserted), "
          f"found in {analysis_seconds:.0f} s and simulated in one run of {seconds:.0f} s")
    print(f"{level_name}: held inputs {len(bits)} bits, new at random in each pattern"
          + (", rst_n and its register as the pattern's reset asks" if has_reset else ""))
    print(f"{'pattern':>8} {'kind':>10} {'aimed':>6} {'gates open':>11} {'clocked':>8} {'changed':>8} "
          f"{'left out':>9} {'reset':>6} {'mismatches':>11}")
    for index, pattern in enumerate(patterns):
        predicted = pattern["predicted"]
        clocked = pattern["clocked"]
        changed = sum(1 for flop in placed if clocked[flop] == 1 and predicted[flop].__class__ is int
                      and predicted[flop] != pattern["states"][flop])
        excluded = sum(1 for flop in placed if predicted[flop].__class__ is not int)
        print(f"{index:>8} {pattern['kind']:>10} {pattern['targets']:>6} {len(pattern['opened']):>11} "
              f"{sum(1 for flop in placed if clocked[flop] == 1):>8} {changed:>8} {excluded:>9} "
              f"{len(pattern['reset']):>6} {pattern['mismatches']:>11}")
    print(f"{level_name}: clock gates {len(gates)}, captured open {len(opened)} "
          f"({len(opened_functional)} with rst_n released, {len(opened_reset)} with the reset asserted)")
    for gate in sorted(never):
        fails, reason = never[gate]
        print(f"{level_name}: clock gate {gate} never captured open, {'FAIL' if fails else 'left out'}: {reason}")
    print(f"{level_name}: flops clocked in at least one pattern {len(clocked_once)} of {flops} "
          f"({100 * len(clocked_once) / flops:.1f}%); behind a clock gate "
          f"{sum(1 for flop in gated_flops if flop in clocked_once)} of {len(gated_flops)} "
          f"({100 * sum(1 for flop in gated_flops if flop in clocked_once) / max(1, len(gated_flops)):.1f}%)")
    print(f"{level_name}: flops whose capture was predicted and compared in at least one pattern "
          f"{len(predicted_once)} of {flops}")
    if has_reset:
        print(f"{level_name}: reset from rst_n" + (f" and {len(pipes[0])} flops that register it" if pipes[0] else "")
              + f"; it reaches the next state of {len(reset_flops)} flops and the enables of {len(reset_gates)} "
              f"clock gates")
        print(f"{level_name}: reset paths captured: {len(reset_clocked)} of the {len(reset_flops)} flops clocked with "
              f"the reset asserted, {len(reset_seen)} of them to a value that the reset decides")
        missed = {}
        for flop in reset_flops - reset_clocked:
            reason = verdict(gate_of[flop], "reset") if gate_of[flop] else None
            missed.setdefault(REASONS.get(reason, f"not opened within {RESET_PATTERNS} reset patterns"), []).append(flop)
        for reason, group in sorted(missed.items()):
            print(f"{level_name}: left out: the reset paths of {len(group)} flops, whose clock gate with the reset "
                  f"asserted is {reason}")
    else:
        print(f"{level_name}: left out: reset paths, since the level has no rst_n port")
    print(f"{level_name}: test_mode high in every pattern; it reaches the next state of {test_flops} flops "
          f"and the enables of {test_gates} clock gates")
    print(f"{level_name}: left out: the writes and reads of {len(flat.memories)} SRAMs, whose contents are not "
          f"modelled, so their outputs stay unknown")
    print(f"{level_name}: left out {left_out_count} flops, whose capture no pattern could predict")
    for reason, group in sorted(never_compared.items()):
        print(f"{level_name}:   left out {len(group)}: {reason}")
    for reason, group in sorted(left_out.items()):
        print(f"{level_name}:   unpredicted in some pattern {len(group)} flops: next state depends on {reason}")
    print(f"{level_name}:   unpredicted values unloaded as x {unknown_seen} times")
    if level_name == TOP:
        print(f"{level_name}: {len(fed)} top flops are fed through slice logic and predicted through the slice "
              f"netlists, {fed_left_out} of them left out")
    print(f"{level_name}: spare clock gates {len(spare_gates)}, other clock gates that drive nothing {len(idle_gates)}")
    for gate in idle_gates[:SHOWN]:
        print(f"{level_name}: clock gate {gate} drives nothing and is not a spare")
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
    table = {"chains": width, "flops": flops, "patterns": len(patterns), "gates": len(gates),
             "gates open": len(opened), "clocked": len(clocked_once), "compared": len(predicted_once),
             "reset flops": len(reset_flops), "reset clocked": len(reset_clocked),
             "left out": left_out_count, "spare": len(spares), "mismatches": len(mismatches)}
    return chains, bool(mismatches or shift_errors or others or failed_gates or idle_gates), table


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
        for folder in [SLICE] + ([args.top_level] if TOP in levels else []):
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
        columns = ["chains", "flops", "patterns", "gates", "gates open", "clocked", "compared", "reset flops",
                   "reset clocked", "left out", "spare", "mismatches"]
        print(f"{'level':<16}" + "".join(f" {column:>13}" for column in columns))
        for level_name, table in tables.items():
            name = args.top_level if level_name == TOP else level_name
            print(f"{name:<16}" + "".join(f" {table[column]:>13}" for column in columns))
        print(f"run time {time.time() - start:.0f} s")
        return status
    except Failure as error:
        print(f"SCAN CAPTURE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
