#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import (ROOT, SLICE, TOP, Failure, cell_directions, check_top_level, read_netlist, results,
                        write_cell_models)

RUN_LIMIT_S = 900
FAULTS = ["register_gate"]
# the same pins under another function, so that a swapped gate still links
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}
SWAPPABLE = re.compile(r"^(AND|OR|NAND|NOR)(\d+x\w+_ASAP7_75t_\w+)$")


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"{name} must be set, as the makefile does")
    return value


# faults
# One gate of the top's register read path, the one nearest to the lowest
# bit of cfg_rdata that can take another function, is swapped in a copy of
# the netlist.
def break_register_port(path, directions, work):
    module = read_netlist(path)[TOP]
    drivers = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if pin in directions.get(master, ()):
                for net in nets:
                    drivers[net] = name
    msb, lsb = module.ranges["cfg_rdata"]
    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
        queue = [f"cfg_rdata[{bit}]"]
        seen = set()
        while queue:
            name = drivers.get(queue.pop(0))
            if name is None or name in seen:
                continue
            seen.add(name)
            master, pins = module.instances[name]
            match = SWAPPABLE.match(master)
            other = match and SWAPS[match.group(1)] + match.group(2)
            if other in directions:
                text = path.read_text()
                pattern = re.compile(r"(\s)" + re.escape(master) + r"(\s+\\?" + re.escape(name) + r"\s*\()")
                broken, count = pattern.subn(r"\g<1>" + other + r"\g<2>", text)
                if count != 1:
                    raise Failure(f"cannot find {name} to break")
                copy = work / "final.v"
                copy.write_text(broken)
                print(f"fault register_gate: gate {name} made {other} from {master}, in the fan-in of cfg_rdata[{bit}]")
                return copy
            queue += [net for pin, nets in pins.items() if pin not in directions.get(master, ()) for net in nets]
    raise Failure("no gate of the register read path can be swapped")


# Every testbench, the patched one of an ECO too, runs from the project's
# root and finds its cases from there.
def run(name, command, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command + [f"+test={name}"], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_LIMIT_S)
        except subprocess.TimeoutExpired:
            return f"did not finish in {RUN_LIMIT_S} s", None, time.time() - start
    seconds = time.time() - start
    lines = log_path.read_text().splitlines()
    last = lines[-1] if lines else ""
    cycles = next((line.split()[-1] for line in reversed(lines) if line.startswith("FIGURE cycles ")), None)
    if result.returncode != 0:
        return f"exit {result.returncode}, last line {last!r}", cycles, seconds
    if last != "BENCH PASS":
        return f"last line {last!r}", cycles, seconds
    return None, cycles, seconds


def main():
    parser = argparse.ArgumentParser(description="bench runs in the four-state simulator on the final netlists")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", str(ROOT / "build")))
    parser.add_argument("--top-level", default=os.environ.get("TOP_LEVEL", TOP),
                        help=f"folder of the top's layout, {TOP} or an ECO of it")
    parser.add_argument("--bench", default=str(ROOT), help="folder that holds the testbench's tb/")
    parser.add_argument("--run", action="append", dest="runs", help="bench run (default: TB_RUNS)")
    parser.add_argument("--fault", choices=FAULTS, help="run on a broken copy of the top's netlist")
    args = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))

    start = time.time()
    try:
        check_top_level(args.top_level)
        build = Path(args.build).resolve()
        bench = Path(args.bench).resolve()
        work = results(build, "four_state_netlist", args.top_level)
        if args.fault:
            work = work / args.fault
        work.mkdir(parents=True, exist_ok=True)
        simulator = shlex.split(environment("SIM")) + shlex.split(environment("SIM_TOP")) + [environment("TB_TOP")]
        bench_files = [bench / name for name in environment("TB_FILES").split()]
        period = environment("TB_PERIOD_NS")
        runs = args.runs or (["registers"] if args.fault else environment("TB_RUNS").split())
        # A case file that the testbench cannot open is no error of the
        # simulator, so every run's cases must stand beside the testbench.
        for name in runs:
            for case in environment("TB_CASE_NAMES").split():
                path = bench / "tests" / "cases" / name / f"{case}.hex"
                if not path.exists():
                    raise Failure(f"no {path}")

        netlists = [build / SLICE / "layout" / "final.v", build / args.top_level / "layout" / "final.v"]
        for path in bench_files + netlists:
            if not path.exists():
                raise Failure(f"no {path}")
        if args.fault:
            netlists[1] = break_register_port(netlists[1], cell_directions(platform), work)

        masters = set()
        for path in netlists:
            masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s", path.read_text(), re.M))
        model_files = write_cell_models(masters, platform, work / "cells_lvt_slvt.v")
        srams = [bench / "tb" / "models" / f"{master}.v" for master in sorted(masters) if master.startswith("fakeram")]
        for path in srams:
            if not path.exists():
                raise Failure(f"no model {path}")

        # The ports that the layout adds stay as the testbench holds them:
        # scan_en, test_mode and scan_in at 0.
        command = simulator + [str(path) for path in bench_files + model_files + [work / "cells_lvt_slvt.v"]
                               + srams + netlists] + [f"+period_ns={period}"]
        (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + " +test=RUN\n")
        print(f"{args.top_level}: {netlists[1]} with {netlists[0]}, testbench from {bench / 'tb'}")

        failed = []
        rows = []
        for name in runs:
            error, cycles, seconds = run(name, command, work / f"{name}.log")
            verdict = "BENCH PASS" if error is None else f"FAIL ({error})"
            print(f"{name}: {verdict}, {cycles or '-'} cycles in {seconds:.0f} s")
            rows.append((name, cycles or "-", f"{seconds:.0f}", "pass" if error is None else "FAIL"))
            if error is not None:
                failed.append(name)

        print(f"{'run':<12} {'cycles':>8} {'seconds':>8}  result")
        for name, cycles, seconds, verdict in rows:
            print(f"{name:<12} {cycles:>8} {seconds:>8}  {verdict}")
        print(f"run time {time.time() - start:.0f} s")
        if failed:
            print(f"FOUR STATE NETLIST FAIL {args.top_level}: {', '.join(failed)}")
            return 1
        print(f"FOUR STATE NETLIST PASS {args.top_level}")
        return 0
    except (Failure, OSError) as error:
        print(f"FOUR STATE NETLIST FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
