#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or a placed DEF."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\S", re.MULTILINE)
COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s", re.MULTILINE)
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    with open(path, encoding="utf-8") as netlist:
        text = netlist.read()
    pattern = COMPONENT if path.endswith(".def") else CELL
    return Counter(FLAVOURS[match.group(2)] for match in pattern.finditer(text)
                   if not match.group(1).startswith(PHYSICAL))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.netlists:
        print(f"reading {path}")
        try:
            counts = count_flavours(path)
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no ASAP7 standard cells found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        print(f"{verdict} {path}: {total} cells ({mix}), SLVT {share:.1f}% against at most {arguments.limit:g}%")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
