#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE = "traversal_slice"
TOP = "node_addresser"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default=f"build/signoff/{SLICE}/report.json")
    parser.add_argument("--config", default=f"signoff/{TOP}.common.toml",
                        help="the top's shared settings, which hold the slice's figure")
    args = parser.parse_args()

    try:
        report = json.loads((ROOT / args.report).read_text())
        config = tomllib.loads((ROOT / args.config).read_text())
    except (OSError, ValueError) as error:
        print(f"slice power: {error}")
        return 1

    # Only a whole run of the slice measures its power for the top.
    if report.get("name") != SLICE or report.get("not_run"):
        print(f"slice power: {args.report} is not a whole run of {SLICE} (left out: {report.get('not_run')})")
        return 1
    measured = report.get("figures", {}).get("power_mw")
    used = config.get("power", {}).get("macro_mw", {}).get(SLICE)
    if not isinstance(measured, (int, float)) or not isinstance(used, (int, float)):
        print(f"slice power: no figure to compare (measured {measured}, top {used})")
        return 1

    verdict = "PASS" if measured <= used else "FAIL"
    print(f"slice power: measured {measured:.3f} mW at virus load, the top counts {used:.3f} mW: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
