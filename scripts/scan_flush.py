#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE = "traversal_slice"
TOP = "node_addresser"
MODEL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MAX_WIDTH = 64
MAX_CYCLES = 8192
PERIOD_NS = 10


class Failure(Exception):
    pass


# top under check
# A metal-only ECO of the top keeps the module node_addresser in a folder
# of its own, such as node_addresser_eco1. Its outputs go to folders with
# the same suffix (scan_flush_eco1), beside those of the released top.
def check_top_level(name):
    if name != TOP and not name.startswith(f"{TOP}_"):
        raise Failure(f"{name} is not a folder of the top {TOP}")
    return name


def results(build, check, level):
    return Path(build).resolve() / f"{check}{level[len(TOP):]}"


# netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def bits(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        found = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            found += part
            if tokens[position] == ",":
                position += 1
        return found, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[position + 1] == "[":
        index = tokens[position + 2]
        if tokens[position + 3] != "]":
            raise Failure(f"part select of {name} is not read")
        return [f"{name}[{index}]"], position + 4
    return bits(name, ranges), position + 1


def read_netlist(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if declared:
                        module.ranges[name] = declared
                    if token != "wire":
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            raise Failure(f"{path}: assign statements are not read")
        else:
            master = token
            instance = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] != "(":
                raise Failure(f"{path}: cannot read the statement of {instance}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise Failure(f"{path}: {instance} is not connected by name")
                pin = tokens[position + 1]
                position += 3
                nets, position = parse_expression(tokens, position, module.ranges)
                if tokens[position] != ")":
                    raise Failure(f"{path}: cannot read pin {pin} of {instance}")
                position += 1
                pins[pin] = nets
            if tokens[position + 1] != ";":
                raise Failure(f"{path}: cannot read the end of {instance}")
            position += 2
            module.instances[instance] = (master, pins)
    return modules


def read_directions(paths):
    directions = {}
    for path in paths:
        text = path.read_text()
        for body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, rest = body
            outputs = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", rest):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                for word in re.findall(r"[A-Za-z_]\w*", declaration):
                    if word not in ("input", "output", "inout"):
                        outputs.add(word)
            directions[name] = outputs
    return directions


# The L and SL cells take the output pins of their RVT namesakes.
def cell_directions(platform):
    model_dir = platform / "verilog" / "stdcell"
    directions = read_directions(sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [model_dir / "empty.v"])
    directions.update(read_directions(sorted((ROOT / "tb" / "models").glob("fakeram*.v"))))
    if not directions:
        raise Failure(f"no cell models under {model_dir}")
    for master in list(directions):
        if master.endswith("_ASAP7_75t_R"):
            for suffix in ("L", "SL"):
                directions[master[:-1] + suffix] = directions[master]
    return directions


# cell models
# The platform's models are RVT only. Each L and SL cell gets a module that
# holds the RVT cell of the same name, which has the same function.
def write_cell_models(masters, platform, path):
    model_dir = platform / "verilog" / "stdcell"
    files = [next(iter(sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))), None) for group in MODEL_GROUPS]
    files.append(model_dir / "empty.v")
    if None in files or not all(file.exists() for file in files):
        raise Failure(f"cell models missing under {model_dir}")
    headers = {}
    for file in files:
        text = file.read_text()
        for name, ports, body in re.findall(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", body, re.M)
            headers[name] = ([port.strip() for port in ports.split(",") if port.strip()], declarations)
    lines = []
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+_ASAP7_75t)_(L|SL)", master)
        if not match:
            continue
        rvt = f"{match.group(1)}_R"
        if rvt not in headers:
            raise Failure(f"no platform model of {rvt} for {master}")
        ports, declarations = headers[rvt]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines += [f"  {declaration}" for declaration in declarations]
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {rvt} rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return files


# chain tracing
# Each chain is walked back from its scan output, where every net has one
# driver, to the scan input of the same index.
class Level:
    def __init__(self, module, directions, inner=None):
        self.module = module
        self.inner = inner or {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            outputs = directions.get(master)
            if outputs is None:
                raise Failure(f"no model gives the pins of {master} ({name})")
            for pin, nets in pins.items():
                if pin in outputs:
                    for index, net in enumerate(nets):
                        self.drivers.setdefault(net, []).append((name, pin, len(nets) - 1 - index))

    def pin_net(self, instance, pin, index=0):
        master, pins = self.module.instances[instance]
        nets = pins.get(pin)
        if not nets:
            return None
        return nets[len(nets) - 1 - index]

    def trace(self, index):
        flops = []
        inversions = 0
        crossed = []
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net == f"scan_in[{index}]":
                return flops, inversions, crossed
            if net.startswith("scan_in["):
                raise Failure(f"chain {index} starts at {net}")
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Failure(f"chain {index}: net {net} has {len(drivers)} drivers")
            instance, pin, bit = drivers[0]
            if instance in seen:
                raise Failure(f"chain {index}: loop at {instance}")
            seen.add(instance)
            master = self.module.instances[instance][0]
            if re.match(r"SDFH", master):
                flops.append(instance)
                inversions += 1
                net = self.pin_net(instance, "SI")
            elif re.match(r"(BUF|HB)", master):
                net = self.pin_net(instance, "A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif master in self.inner and pin == "scan_out":
                inner_flops, inner_inversions = self.inner[master][bit]
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                crossed.append((instance, bit))
                net = self.pin_net(instance, "scan_in", bit)
            else:
                raise Failure(f"chain {index}: {instance} ({master}) drives {net}")
            if net is None:
                raise Failure(f"chain {index}: {instance} has no scan input")

    def scan_flops(self):
        found = [name for name, (master, pins) in self.module.instances.items() if master.startswith("SDF")]
        for name, (master, pins) in self.module.instances.items():
            if master in self.inner:
                for flops, inversions in self.inner[master].values():
                    found += [f"{name}/{flop}" for flop in flops]
        return found


# At the top, scan_in[8N+7:8N] must run through the chains of u_sliceN in
# order, and the top's own chains must cross no slice.
def trace_level(level, width):
    chains = {}
    problems = []
    for index in range(width):
        try:
            flops, inversions, crossed = level.trace(index)
            chains[index] = (flops, inversions)
            if level.inner:
                expected = [(f"u_slice{index // 8}", index % 8)] if index < 32 else []
                if crossed != expected:
                    problems.append(f"chain {index} crosses {crossed or 'no slice'}, not {expected or 'no slice'}")
        except Failure as error:
            problems.append(str(error))
    placed = {}
    for index, (flops, inversions) in chains.items():
        for flop in flops:
            if flop in placed:
                problems.append(f"{flop} is on chains {placed[flop]} and {index}")
            placed[flop] = index
    # spare flops stand on no chain
    if not problems:
        missing = [flop for flop in level.scan_flops()
                   if flop not in placed and not flop.split("/")[-1].startswith("spare_")]
        if missing:
            problems.append(f"{len(missing)} scan flops are on no chain (first {missing[0]})")
    return chains, problems


# faults
# A copy of the netlist is broken in one place, so that the check can be
# seen to fail on it.
def break_netlist(text, fault, flop):
    escaped = re.escape(flop)
    pattern = re.compile(r"(\s(?:\\" + escaped + r"\s|" + escaped + r"\s)\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        raise Failure(f"cannot find {flop} to break")
    body = match.group(2)
    if fault == "cut_link":
        body, count = re.subn(r"\.SI\([^)]*\)", ".SI()", body)
    elif fault == "scan_enable_low":
        body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    elif fault == "scan_enable_high":
        body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b1)", body)
    elif fault == "clock_gate_open":
        body, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", body)
    else:
        raise Failure(f"unknown fault {fault}")
    if count != 1:
        raise Failure(f"{flop} has no pin to break")
    return text[:match.start(2)] + body + text[match.end(2):]


# simulation
# Each chain takes 0011 repeated, in a phase of its own, and then a single
# one at a cycle of its own.
def patterns(width, fill, cycles):
    rows = []
    for cycle in range(cycles):
        row = 0
        for chain in range(width):
            if cycle < fill:
                value = ((cycle + chain) >> 1) & 1
            else:
                value = 1 if cycle - fill == chain % 16 else 0
            row |= value << chain
        rows.append(row)
    return rows


def simulate(level_name, work, sources, width, cycles, vectors):
    simulator = os.environ.get("SIM")
    top_option = os.environ.get("SIM_TOP")
    if not simulator or not top_option:
        raise Failure("SIM and SIM_TOP must name the four-state simulator")
    stimulus = work / "scan_in.mem"
    stimulus.write_text("\n".join(format(row, f"0{MAX_WIDTH}b") for row in vectors) + "\n")
    output = work / "scan_out.txt"
    if output.exists():
        output.unlink()
    wrapper = work / "scan_flush_dut.v"
    wrapper.write_text(
        "module scan_flush_dut (\n"
        "  input clk,\n  input scan_en,\n  input test_mode,\n"
        f"  input [{MAX_WIDTH - 1}:0] scan_in,\n  output [{MAX_WIDTH - 1}:0] scan_out\n);\n"
        + (f"  assign scan_out[{MAX_WIDTH - 1}:{width}] = 0;\n" if width < MAX_WIDTH else "")
        + f"  {level_name} dut (.clk(clk), .scan_en(scan_en), .test_mode(test_mode),\n"
        f"    .scan_in(scan_in[{width - 1}:0]), .scan_out(scan_out[{width - 1}:0]));\n"
        "endmodule\n")
    command = shlex.split(simulator) + shlex.split(top_option) + ["scan_flush_tb", str(ROOT / "tests" / "scan_flush_tb.sv"), str(wrapper)]
    command += [str(source) for source in sources]
    command += [f"+cycles={cycles}", f"+period_ns={PERIOD_NS}", f"+stimulus={stimulus}", f"+response={output}"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    start = time.time()
    with open(work / "simulation.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    seconds = time.time() - start
    if result.returncode != 0:
        raise Failure(f"the simulator exited with {result.returncode} (see {work / 'simulation.log'})")
    if not output.exists():
        raise Failure(f"the simulator wrote no {output}")
    rows = [line.strip() for line in output.read_text().splitlines() if line.strip()]
    if len(rows) != cycles:
        raise Failure(f"{len(rows)} of {cycles} cycles in {output}")
    return rows, seconds


def compare(chain, stream_in, stream_out, length, inversions):
    invert = inversions & 1
    cycles = len(stream_in)
    for cycle in range(cycles - length):
        expected = str(int(stream_in[cycle]) ^ invert)
        seen = stream_out[cycle + length]
        if seen != expected:
            return f"chain {chain}: cycle {cycle + length} gives {seen}, expected {expected} (shifted in at cycle {cycle})"
    return None


def measured_delay(stream_in, stream_out):
    cycles = len(stream_in)
    for delay in range(1, cycles // 2):
        for invert in (0, 1):
            if all(stream_out[cycle + delay] == str(int(stream_in[cycle]) ^ invert) for cycle in range(cycles - delay)):
                return delay, invert
    return None


def run_level(level_name, args, platform, directions, slice_chains=None):
    build = Path(args.build).resolve()
    folders = {SLICE: SLICE, TOP: args.top_level}
    work = results(build, "scan_flush", args.top_level) / (args.fault or folders[level_name])
    work.mkdir(parents=True, exist_ok=True)
    netlists = {level: build / folder / "layout" / "final.v" for level, folder in folders.items()}

    sources = []
    if level_name == TOP:
        slice_module = read_netlist(netlists[SLICE])[SLICE]
        top_module = read_netlist(netlists[TOP])[TOP]
        directions[SLICE] = {port for port, kind in slice_module.ports.items() if kind == "output"}
        level = Level(top_module, directions, {SLICE: slice_chains})
        sources += [netlists[SLICE], netlists[TOP]]
        masters = {master for module in (slice_module, top_module) for master, pins in module.instances.values()}
    else:
        path = netlists[SLICE]
        if args.fault:
            text = path.read_text()
            module = read_netlist(path)[SLICE]
            chains, problems = trace_level(Level(module, directions), 8)
            if problems:
                raise Failure(f"the netlist to break is already broken: {problems[0]}")
            flops = chains[3][0]
            victim = flops[len(flops) // 2]
            print(f"fault {args.fault}: {victim}, flop {len(flops) - len(flops) // 2} of chain 3 from scan_in[3]")
            path = work / "final.v"
            path.write_text(break_netlist(text, args.fault, victim))
        level_module = read_netlist(path)[SLICE]
        level = Level(level_module, directions)
        sources.append(path)
        masters = {master for master, pins in level_module.instances.values()}

    width = level.module.ranges.get("scan_in", (0, 0))[0] + 1
    if level.module.ranges.get("scan_out", (-1, 0))[0] + 1 != width:
        raise Failure(f"{level_name}: scan_in and scan_out differ in width")
    chains, problems = trace_level(level, width)
    for problem in problems:
        print(f"{level_name}: {problem}")

    cell_models = work / "cells_lvt_slvt.v"
    model_files = write_cell_models(masters, platform, cell_models)
    srams = sorted({master for master in masters if master.startswith("fakeram")})
    sram_models = [ROOT / "tb" / "models" / f"{sram}.v" for sram in srams]
    for model in sram_models:
        if not model.exists():
            raise Failure(f"no model {model}")
    sources = model_files + [cell_models] + sram_models + sources

    # An untraced chain is simulated for the longest chain that the
    # stitching allows, so that its output is still seen.
    longest = max([len(flops) for flops, inversions in chains.values()] + ([2000] if len(chains) < width else []))
    fill = longest + 16
    cycles = fill + longest + 32
    if cycles > MAX_CYCLES:
        raise Failure(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    vectors = patterns(width, fill, cycles)
    rows, seconds = simulate(level_name, work, sources, width, cycles, vectors)

    failed = bool(problems)
    table = []
    for chain in range(width):
        stream_in = [str((row >> chain) & 1) for row in vectors]
        stream_out = [row[MAX_WIDTH - 1 - chain] for row in rows]
        if chain in chains:
            flops, inversions = chains[chain]
            error = compare(chain, stream_in, stream_out, len(flops), inversions)
            traced = f"{len(flops)}"
        else:
            error = f"chain {chain}: not traced"
            flops, inversions = [], 0
            traced = "-"
        if error:
            failed = True
            found = measured_delay(stream_in, stream_out)
            seen = f"returns after {found[0]} cycles" if found else "never returns"
            unknown = sum(1 for value in stream_out if value not in "01")
            print(f"{level_name}: {error}; the pattern {seen}, and {unknown} of {cycles} cycles give x or z")
        table.append((chain, traced, inversions, "FAIL" if error else "pass"))

    print(f"{level_name}: {width} chains, {cycles} cycles of {PERIOD_NS} ns in {seconds:.0f} s")
    print(f"{'chain':>6} {'flops':>6} {'inversions':>11}  result")
    for chain, traced, inversions, result in table:
        print(f"{chain:>6} {traced:>6} {inversions:>11}  {result}")
    return chains, failed


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the final netlists")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", str(ROOT / "build")))
    parser.add_argument("--top-level", default=os.environ.get("TOP_LEVEL", TOP),
                        help=f"folder of the top's layout, {TOP} or an ECO of it")
    parser.add_argument("--level", choices=[SLICE, TOP], action="append")
    parser.add_argument("--fault", choices=["cut_link", "scan_enable_low"], help="simulate a broken copy of the slice netlist")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    levels = args.level or [SLICE, TOP]
    if args.fault:
        levels = [SLICE]
    try:
        check_top_level(args.top_level)
        directions = cell_directions(platform)

        status = 0
        slice_chains = None
        if TOP in levels and SLICE not in levels:
            slice_module = read_netlist(Path(args.build) / SLICE / "layout" / "final.v")[SLICE]
            slice_chains, problems = trace_level(Level(slice_module, directions), 8)
            if problems:
                raise Failure(f"{SLICE}: {problems[0]}")
        for level_name in levels:
            chains, failed = run_level(level_name, args, platform, directions, slice_chains)
            if level_name == SLICE:
                slice_chains = chains
                if failed and TOP in levels:
                    raise Failure("the slice fails, so the top is not simulated")
            print(f"SCAN FLUSH {'FAIL' if failed else 'PASS'} {args.top_level if level_name == TOP else level_name}")
            status |= failed
        return status
    except Failure as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
