#!/usr/bin/env python3
import csv
import os
import re
import sys
from pathlib import Path

VIEWS = [
    ("slice", "Slice alone", "traversal_slice alone"),
    ("top", "Top with the slice views", "node_addresser with the slice views"),
    ("flat", "Flat", "flat, both netlists"),
]
MODES = ["func", "capture"]
LEVELS = {"slice": "traversal_slice", "top": "node_addresser", "flat": "node_addresser"}
SUMMARY = re.compile(r" worst (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints, parasitics (.*)$")


def fail(message):
    print(f"timing profile: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, allow_empty=False):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and not allow_empty:
        fail(f"{path} holds no paths")
    return rows


def read_summary(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text().strip()
    found = SUMMARY.search(text)
    if not found:
        fail(f"{path}: cannot parse '{text}'")
    worst, total, failing, _ = found.groups()
    return float(worst), float(total), int(failing), text


def number(text):
    return float(text) if text else None


def place(text):
    unit, _, register = text.partition(" ")
    return f"``{unit}`` {register}" if unit != "port" else f"port ``{register}``"


def class_places(text):
    start, _, end = text.partition(" -> ")
    if not end:
        fail(f"cannot parse class '{text}'")
    return place(start), place(end)


def figure(value):
    return "" if value is None else f"{value:+.1f}"


def plain(value):
    return "" if value is None else f"{value:.1f}"


def nanoseconds(period):
    return f"{period / 1000:.3f} ns"


def port_delay(row):
    if row["kind"] == "out":
        return number(row["margin"])
    if row["kind"] == "in":
        return number(row["input_delay"])
    return None


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    lines.append("")
    return lines


def in_slvt(row):
    return f"{figure(number(row['slvt_slack']))} ({row['slvt_cells']})"


def failing_rows(path):
    return [[*class_places(row["class"]), row["count"], figure(number(row["worst"]))]
            for row in read_table(path, allow_empty=True)]


def main():
    build = Path(os.environ.get("BUILD_DIR", "build")).resolve()
    results = build / "timing_profile"
    run = os.environ.get("RUN", "timing-profile")
    commit = os.environ.get("COMMIT", "")
    periods = [int(period) for period in os.environ.get("PERIODS", "").split()]
    if not periods:
        fail("no period given")
    core = periods[0]
    others = periods[1:]

    sources = {}
    for level in ("traversal_slice", "node_addresser"):
        source = results / f"{level}.source"
        if not source.is_file():
            fail(f"cannot read {source}")
        sources[level] = source.read_text().split()[1]

    missing = {}
    for view, _, _ in VIEWS:
        for mode in MODES:
            for tag in [f"{view}_{mode}_{period}" for period in periods] + [f"{view}_{mode}_{core}_hold"]:
                ports = results / f"{tag}.ports"
                if not ports.is_file():
                    fail(f"cannot read {ports}")
                missing.setdefault(LEVELS[view], set()).update(ports.read_text().split())

    out = [f"Written by ``make timing-profile`` (``scripts/timing_profile.py``), run ``{run}``"
           + (f" on ``{commit}``" if commit else "")
           + f". Setup at SS at {nanoseconds(core)}"
           + (" and " + ", ".join(nanoseconds(period) for period in others) if others else "")
           + f", hold at FF at {nanoseconds(core)}. Parasitics: slice {sources['traversal_slice']}, "
           + f"top {sources['node_addresser']}, the same at both corners. Times in ps.", ""]
    lacking = [f"{level} {', '.join(f'``{port}``' for port in sorted(ports))}"
               for level, ports in sorted(missing.items()) if ports]
    if lacking:
        out += ["The SDC names ports that the netlist lacks, so they carry no budget here: "
                + "; ".join(lacking) + ".", ""]

    sessions = []
    holds = []
    printed = []
    for view, _, title in VIEWS:
        for mode in MODES:
            for period in periods:
                worst, total, failing, text = read_summary(results / f"{view}_{mode}_{period}.txt")
                sessions.append([title, mode, nanoseconds(period), figure(worst), plain(total), str(failing)])
                printed.append(text)
            worst, total, failing, text = read_summary(results / f"{view}_{mode}_{core}_hold.txt")
            holds.append([title, mode, figure(worst), plain(total), str(failing)])
            printed.append(text)
    out += list_table("Setup at SS: worst slack, total negative slack and failing endpoints",
                      ["View", "Mode", "Period", "Worst slack", "TNS", "Failing endpoints"],
                      sessions, [30, 10, 10, 10, 12, 10])
    out += list_table(f"Hold at FF at {nanoseconds(core)}",
                      ["View", "Mode", "Worst hold slack", "TNS", "Failing endpoints"],
                      holds, [30, 10, 10, 12, 10])

    checks = 0
    failures = []
    for view, heading, title in VIEWS:
        sections = {}
        for mode in MODES:
            rows = read_table(results / f"{view}_{mode}_{core}.tsv")
            ranked = [row for row in rows if row["rank"].isdigit()]
            srams = [row for row in rows if row["rank"].startswith("sram ")]
            later = {}
            for period in others:
                later[period] = read_table(results / f"{view}_{mode}_{period}.tsv")

            body = []
            for row in ranked + srams:
                cells = [row["rank"].replace("sram ", "S"), place(row["start"]), place(row["end"]), row["depth"],
                         plain(number(row["cells"])), plain(number(row["wires"])), figure(number(row["skew"])),
                         plain(number(row["sram"])), figure(number(row["slack"]))]
                for period in others:
                    again = {entry["class"]: entry for entry in later[period] if entry["rank"].startswith("was ")}
                    if row["class"] not in again:
                        fail(f"{view} {mode}: class {row['class']} missing at {period} ps")
                    after = again[row["class"]]
                    cells.append(figure(number(after["slack"])))

                    # the same pins must move by the period change less any budget change
                    moved = number(after["same_pins_slack"]) - number(row["slack"])
                    expected = period - core
                    if port_delay(row) is not None:
                        expected -= port_delay(after) - port_delay(row)
                    checks += 1
                    if abs(moved - expected) > 0.2:
                        failures.append(f"{view} {mode} {row['class']}: slack moved {moved:.1f} ps at "
                                        f"{period} ps, expected {expected:.1f} ps")
                cells.append(in_slvt(row))
                body.append(cells)

            entering = {}
            for period in others:
                known = {entry["class"] for entry in ranked}
                entering[period] = [entry for entry in later[period]
                                    if entry["rank"].isdigit() and entry["class"] not in known]
            setup = {period: failing_rows(results / f"{view}_{mode}_{period}.failing.tsv") for period in periods}
            hold = failing_rows(results / f"{view}_{mode}_{core}_hold.failing.tsv")
            sections[mode] = (body, entering, setup, hold)

        out += [heading, "~" * len(heading), ""]
        for mode in MODES:
            body, entering, setup, hold = sections[mode]
            if mode != "func" and sections[mode] == sections["func"]:
                out += ["Capture mode gives the same classes, figures and failing endpoints as func mode.", ""]
                continue
            out += list_table(
                f"{title}, {mode} mode, ten worst classes (S: worst launched by an SRAM)",
                ["Rank", "Start", "End", "Cells between", "Cell delay", "Wire delay", "Skew", "SRAM access",
                 f"Slack at {nanoseconds(core)}"] + [f"Slack at {nanoseconds(period)}" for period in others]
                + ["Those cells in SLVT (cells swapped)"],
                body, [3, 20, 20, 6, 7, 7, 7, 7, 8] + [8] * len(others) + [9])
            for period in periods:
                if setup[period]:
                    out += list_table(
                        f"{title}, {mode} mode, failing endpoints by path class at {nanoseconds(period)}",
                        ["Start", "End", "Failing endpoints", "Worst slack"], setup[period], [40, 40, 10, 10])
                else:
                    out += [f"No endpoint fails setup in {mode} mode at {nanoseconds(period)}.", ""]
            if hold:
                out += list_table(
                    f"{title}, {mode} mode, failing hold endpoints at FF by path class",
                    ["Start", "End", "Failing endpoints", "Worst hold slack"], hold, [40, 40, 10, 10])
            else:
                out += [f"No endpoint fails hold at FF in {mode} mode.", ""]
            for period in others:
                if entering[period]:
                    out += list_table(
                        f"{title}, {mode} mode, classes that enter the ten worst at {nanoseconds(period)}",
                        ["Rank there", "Start", "End", "Cells between", "Cell delay", "Wire delay", "Skew",
                         f"Slack at {nanoseconds(period)}", "Those cells in SLVT (cells swapped)"],
                        [[entry["rank"], place(entry["start"]), place(entry["end"]), entry["depth"],
                          plain(number(entry["cells"])), plain(number(entry["wires"])),
                          figure(number(entry["skew"])), figure(number(entry["slack"])), in_slvt(entry)]
                         for entry in entering[period]],
                        [5, 22, 22, 6, 7, 7, 7, 8, 9])

    (results / "profile.rst").write_text("\n".join(out))
    for line in printed:
        print(line)
    if others:
        print(f"same-pin checks against {core} ps: {checks}, failures: {len(failures)}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
