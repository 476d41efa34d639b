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
PERIODS = (1111, 1000)
CHANGE = PERIODS[0] - PERIODS[1]


def fail(message):
    print(f"timing profile: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no paths")
    return rows


def number(text):
    return float(text) if text else None


def place(text):
    unit, _, register = text.partition(" ")
    return f"``{unit}`` {register}" if unit != "port" else f"port ``{register}``"


def figure(value):
    return "" if value is None else f"{value:+.1f}"


def plain(value):
    return "" if value is None else f"{value:.1f}"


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


def main():
    build = Path(os.environ.get("BUILD_DIR", "build")).resolve()
    results = build / "timing_profile"
    run = os.environ.get("RUN", "timing-profile")
    commit = os.environ.get("COMMIT", "")

    pairs = []
    budget_file = results / f"budgets_{PERIODS[1]}.txt"
    if not budget_file.is_file():
        fail(f"cannot read {budget_file}")
    for line in budget_file.read_text().split("\n"):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{budget_file}: cannot parse '{line}'")
        pairs.append((int(fields[1]), int(fields[2])))

    sources = {}
    for level in ("traversal_slice", "node_addresser"):
        source = results / f"{level}.source"
        if not source.is_file():
            fail(f"cannot read {source}")
        sources[level] = source.read_text().split()[1]

    out = [f"Written by ``make timing-profile`` (``scripts/timing_profile.py``), run ``{run}``"
           + (f" on ``{commit}``" if commit else "") + ". Parasitics at SS: slice "
           + f"{sources['traversal_slice']}, top {sources['node_addresser']}. Times in ps.", ""]
    checks = []
    headline = []
    failures = []

    for view, heading, title in VIEWS:
        tables = {}
        for mode in MODES:
            old = read_rows(results / f"{view}_{mode}_{PERIODS[0]}.tsv")
            new = read_rows(results / f"{view}_{mode}_{PERIODS[1]}.tsv")
            later = {row["class"]: row for row in new if row["rank"].startswith("was ")}

            def in_slvt(row):
                return f"{figure(number(row['slvt_slack']))} ({row['slvt_cells']})"

            ranked = [row for row in old if row["rank"].isdigit()]
            srams = [row for row in old if row["rank"].startswith("sram ")]
            body = []
            mode_checks = []
            for row in ranked + srams:
                if row["class"] not in later:
                    fail(f"{view} {mode}: class {row['class']} missing at {PERIODS[1]} ps")
                after = later[row["class"]]
                slack = number(row["slack"])
                scaled = number(after["slack"])
                same = number(after["same_pins_slack"])
                body.append([
                    row["rank"].replace("sram ", "S"), place(row["start"]), place(row["end"]), row["depth"],
                    plain(number(row["cells"])), plain(number(row["wires"])), figure(number(row["skew"])),
                    plain(number(row["sram"])), figure(slack), figure(scaled), in_slvt(after),
                ])

                # a port's budget change must show in the slack one for one
                before = port_delay(row)
                if before is not None:
                    budget_change = before - port_delay(after)
                    slack_change = slack - same
                    expected = CHANGE - budget_change
                    old_budget, new_budget = min(
                        pairs, key=lambda pair: abs(pair[0] - before) + abs(pair[0] - pair[1] - budget_change))
                    good = abs(slack_change - expected) <= 0.2 and \
                        abs(old_budget - new_budget - budget_change) <= 0.2 and abs(old_budget - before) <= 3
                    mode_checks.append([
                        f"{view}, {mode}", f"{place(row['start'])} to {place(row['end'])}",
                        f"{old_budget} to {new_budget} ps", plain(slack_change), plain(expected),
                        "agrees" if good else "DISAGREES",
                    ])
                    if not good:
                        failures.append(f"{view} {mode} {row['class']}: slack moved {slack_change:.1f} ps, "
                                        f"expected {expected:.1f} ps")
                elif abs((slack - same) - CHANGE) > 0.2:
                    failures.append(f"{view} {mode} {row['class']}: slack moved {slack - same:.1f} ps, "
                                    f"expected {CHANGE} ps")

            entering = [row for row in new if row["rank"].isdigit()
                        and row["class"] not in {entry["class"] for entry in ranked}]
            tables[mode] = (body, entering)
            if mode == "func" or body != tables["func"][0]:
                checks += mode_checks
            if mode == "func":
                worst_new = min(new, key=lambda row: number(row["slack"]))
                headline.append(
                    f"{view}: worst at {PERIODS[0]} ps {ranked[0]['class']} {number(ranked[0]['slack']):+.1f}, "
                    f"at {PERIODS[1]} ps {worst_new['class']} {number(worst_new['slack']):+.1f}")

        out += [heading, "~" * len(heading), ""]
        for mode in MODES:
            body, entering = tables[mode]
            if mode != "func" and tables[mode][0] == tables["func"][0] and \
                    [row["class"] for row in entering] == [row["class"] for row in tables["func"][1]]:
                out += [f"Capture mode gives the same classes and figures as func mode.", ""]
                continue
            out += list_table(
                f"{title}, {mode} mode, ten worst classes (S: worst launched by an SRAM)",
                ["Rank", "Start", "End", "Cells between", "Cell delay", "Wire delay", "Skew", "SRAM access",
                 f"Slack at {PERIODS[0] / 1000:.3f} ns", f"Slack at {PERIODS[1] / 1000:.3f} ns",
                 f"At {PERIODS[1] / 1000:.3f} ns, those cells in SLVT (cells swapped)"],
                body, [3, 20, 20, 6, 7, 7, 7, 7, 8, 8, 9])
            if entering:
                out += list_table(
                    f"{title}, {mode} mode, classes that enter the ten worst at {PERIODS[1] / 1000:.3f} ns",
                    ["Rank there", "Start", "End", "Cells between", "Cell delay", "Wire delay", "Skew",
                     f"Slack at {PERIODS[1] / 1000:.3f} ns", "Those cells in SLVT (cells swapped)"],
                    [[row["rank"], place(row["start"]), place(row["end"]), row["depth"],
                      plain(number(row["cells"])), plain(number(row["wires"])), figure(number(row["skew"])),
                      figure(number(row["slack"])), in_slvt(row)] for row in entering],
                    [5, 22, 22, 6, 7, 7, 7, 8, 9])

    sessions = []
    for view, heading, title in VIEWS:
        for mode in MODES:
            for period in PERIODS:
                summary = results / f"{view}_{mode}_{period}.txt"
                if not summary.is_file():
                    fail(f"cannot read {summary}")
                text = summary.read_text().strip()
                found = re.search(r" worst (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints, parasitics (.*)$", text)
                if not found:
                    fail(f"{summary}: cannot parse '{text}'")
                worst, total, failing, origin = found.groups()
                sessions.append([title, mode, f"{period / 1000:.3f}", f"{float(worst):+.1f}",
                                 f"{float(total):.1f}", failing])
    out += list_table("Each session: worst class, total negative slack and failing endpoints",
                      ["View", "Mode", "Period (ns)", "Worst slack", "TNS", "Failing endpoints"],
                      sessions, [30, 10, 10, 10, 12, 10])

    out += list_table(
        f"Port paths: slack lost between {PERIODS[0]} and {PERIODS[1]} ps on the same pins",
        ["View and mode", "Path", "Budget", "Slack lost", f"{CHANGE} ps less the budget change", "Result"],
        checks, [12, 40, 12, 10, 12, 10])

    (results / "profile.rst").write_text("\n".join(out))
    for line in headline:
        print(line)
    print(f"port checks: {len(checks)}, failures: {len(failures)}")
    for line in failures:
        print(line)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
