#!/usr/bin/env python3
"""Bad copies of a routed layout for the routed-layout check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_files import Library  # noqa: E402

PLACED = re.compile(r"^(\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;.*)$")
LOGIC = re.compile(r"^(?!(FILLER|TAPCELL|DECAP))")


def unroute(source, target):
    """Delete the wiring of the first routed net of two or more connections."""
    section = None
    done = None
    statement = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = None
            if section != "NETS" or done or not (statement or line.lstrip().startswith("- ")):
                writer.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = text.split("+ ROUTED", 1)[0]
            if "+ ROUTED" in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2:
                done = head.split()[1]
                writer.write(head.rstrip() + " ;\n")
            else:
                writer.write(text)
    if not done:
        raise SystemExit(f"route_cases: no routed net in {source}")
    return f"wiring of net {done} deleted"


def off_die(source, target):
    """Move the first logic cell 10 um past the east edge of the die."""
    right = None
    done = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("DIEAREA"):
                right = max(int(word) for word in line.split()[1:] if word.lstrip("-").isdigit())
            match = PLACED.match(line) if done is None and right is not None else None
            if match and LOGIC.match(match.group(3)):
                done = match.group(2)
                line = f"{match.group(1)}{right + 10000}{match.group(5)}\n"
            writer.write(line)
    if not done:
        raise SystemExit(f"route_cases: no placed logic cell in {source}")
    return f"cell {done} moved to x = {right / 1000 + 10:.3f} um"


def unpower(source, target, lefs, pin="VDD"):
    """Give the supply net its connections one by one, and leave out the first logic cell's."""
    library = Library(lefs)
    names = []
    with open(source) as reader:
        for line in reader:
            match = PLACED.match(line)
            if match and pin in getattr(library.macros.get(match.group(3)), "pins", {}):
                names.append((match.group(2), match.group(3)))
            if line.startswith("END COMPONENTS"):
                break
    left_out = next(name for name, master in names if LOGIC.match(master))
    listed = [f"( {name} {pin} )" for name, _ in names if name != left_out]
    rows = [" ".join(listed[start:start + 8]) for start in range(0, len(listed), 8)]
    wildcard = f"( * {pin} )"
    done = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not done and line.lstrip().startswith(f"- {pin} ") and wildcard in line:
                line = line.replace(wildcard, "\n      ".join(rows) + "\n     ")
                done = True
            writer.write(line)
    if not done:
        raise SystemExit(f"route_cases: no '{wildcard}' in {source}")
    return f"{pin} of {left_out} left out of {len(names)} connections"


def violation(target):
    """Write a router report with one marker."""
    with open(target, "w") as writer:
        writer.write("violation type: Metal Spacing\n"
                     "\tsrcs: net:_00001_ net:_00002_\n"
                     "\tbbox = (64.5030, 2.6100) - (64.5570, 2.6280) on Layer M2\n")
    return "one spacing marker on M2"


def hold(source, target, slack=-3.0):
    """Copy a timing summary with a failing hold slack at the fast corner."""
    with open(source) as reader:
        text = reader.read()
    text, count = re.subn(r"^worst hold slack \(fast\): -?[0-9.]+ ps", f"worst hold slack (fast): {slack:.1f} ps",
                          text, flags=re.MULTILINE)
    if not count:
        raise SystemExit(f"route_cases: no fast hold slack in {source}")
    with open(target, "w") as writer:
        writer.write(text)
    return f"fast hold slack set to {slack:.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("unroute", "off-die", "unpower", "violation", "hold"))
    parser.add_argument("source", nargs="?", help="the real file to copy")
    parser.add_argument("target", help="the bad copy")
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEF files, for unpower")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.target)), exist_ok=True)
    if args.case == "violation":
        text = violation(args.target)
    elif args.case == "unroute":
        text = unroute(args.source, args.target)
    elif args.case == "off-die":
        text = off_die(args.source, args.target)
    elif args.case == "unpower":
        text = unpower(args.source, args.target, args.lef)
    else:
        text = hold(args.source, args.target)
    print(f"route_cases: {args.target}: {text}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
