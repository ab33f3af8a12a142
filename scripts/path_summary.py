#!/usr/bin/env python3
"""Worst late paths of a placed level, grouped by the units they run between."""

import argparse
import json
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB|INV)")


def unit_of(name):
    """Return the unit of an instance or port: its hierarchy without the register, or the port."""
    if not name:
        return "(port)"
    name = name.replace("\\", "")
    if "/" in name:
        name = name.split("/")[0]
    if name.startswith("_") or name.startswith(("rebuffer", "split", "wire", "place", "input", "output")):
        return "(logic)"
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:-1])
    match = re.match(r"^([A-Za-z][A-Za-z0-9_]*?)(\[|\$|_reg|$)", name)
    return match.group(1) if match else name


def endpoint_name(pin_name, instance):
    if not instance:
        return "port " + pin_name
    return pin_name.replace("\\", "")


def read_path(check):
    """Return slack and the shape of a path: cells, buffers, wire length and delays."""
    pins = check["source_path"]
    cells = 0
    buffers = 0
    length = 0.0
    cell_delay = 0.0
    wire_delay = 0.0
    previous = None
    for pin in pins:
        if previous is not None:
            step = pin["arrival"] - previous["arrival"]
            if pin.get("instance") == previous.get("instance") and pin.get("instance"):
                cell_delay += step
                cells += 1
                if BUFFERS.match(pin.get("cell", "")):
                    buffers += 1
            else:
                wire_delay += step
                length += abs(pin["x"] - previous["x"]) + abs(pin["y"] - previous["y"])
        previous = pin
    start = pins[0]
    end = pins[-1]
    return {
        "slack": check["slack"] * 1e12,
        "start": endpoint_name(start["pin"], start.get("instance")),
        "end": endpoint_name(end["pin"], end.get("instance")),
        "start_unit": unit_of(start.get("instance") or ""),
        "end_unit": unit_of(end.get("instance") or ""),
        "cells": cells,
        "buffers": buffers,
        "length": length * 1e6,
        "cell_delay": cell_delay * 1e12,
        "wire_delay": wire_delay * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="report_checks -format json of the worst paths")
    parser.add_argument("--groups", type=int, default=20, help="unit pairs to list")
    parser.add_argument("--slack", type=float, default=0.0, help="list paths with less slack than this, in ps")
    args = parser.parse_args()

    print(f"path_summary: reading {args.paths}", flush=True)
    with open(args.paths) as stream:
        checks = [check for check in json.load(stream).get("checks", []) if check.get("path_type") == "max"]
    if not checks:
        print("path_summary: FAIL: no late paths in the report")
        return 1
    paths = [read_path(check) for check in checks]
    failing = [path for path in paths if path["slack"] < args.slack]

    groups = {}
    for path in failing:
        key = (path["start_unit"], path["end_unit"])
        group = groups.setdefault(key, {"count": 0, "worst": path})
        group["count"] += 1
        if path["slack"] < group["worst"]["slack"]:
            group["worst"] = path

    print(f"path_summary: {len(paths)} paths read, {len(failing)} under {args.slack:g} ps, "
          f"{len(groups)} unit pairs")
    print(f"{'slack ps':>9} {'ends':>5} {'cells':>5} {'bufs':>4} {'um':>6} {'cell ps':>7} {'wire ps':>7}  "
          f"start unit -> end unit: worst path")
    ordered = sorted(groups.items(), key=lambda item: item[1]["worst"]["slack"])
    for (start_unit, end_unit), group in ordered[:args.groups]:
        worst = group["worst"]
        print(f"{worst['slack']:9.1f} {group['count']:5d} {worst['cells']:5d} {worst['buffers']:4d} "
              f"{worst['length']:6.0f} {worst['cell_delay']:7.0f} {worst['wire_delay']:7.0f}  "
              f"{start_unit} -> {end_unit}: {worst['start']} -> {worst['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
