#!/usr/bin/env python3
"""Tile view for the top's clock tree builder."""

import argparse
import re
import sys

GROUP = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
TABLE = re.compile(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*\")([^\"]*)(\"\s*\)\s*;)", re.S)


def read_latency(path, corner):
    """Return the mean of the late and early register arrivals of one corner, in ps."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[0] == corner:
                late, early = float(words[2]), float(words[3])
                return (late + early) / 2, words
    raise SystemExit(f"tree_view: FAIL: no {corner} line in {path}")


def clock_pin(text):
    """Return the span of the clk pin group of the view."""
    start = text.find('pin("clk")')
    if start < 0:
        raise SystemExit("tree_view: FAIL: the view has no clk pin")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    raise SystemExit("tree_view: FAIL: the clk pin group does not close")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", required=True, help="arrivals written by the latency session")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--derate", type=float, default=1.0, help="late derate of the top's own clock paths")
    parser.add_argument("view", help="the routed tile's timing view of that corner")
    parser.add_argument("out", help="the view with its clock-tree-path tables set to the mean arrival")
    args = parser.parse_args()

    mean, words = read_latency(args.latency, args.corner)
    print(f"tree_view: {words[1]} registers, late {words[2]} ps, early {words[3]} ps, mean {mean:.2f} ps")

    # The tree builder times the top's tree with the late derate, and takes a block's delay
    # from its view as it stands, so the delay gets the same derate
    mean *= args.derate
    print(f"tree_view: mean with the late derate of {args.derate}: {mean:.2f} ps")
    with open(args.view) as handle:
        text = handle.read()
    start, end = clock_pin(text)
    pin = text[start:end]

    # Shift each clock-tree-path table so that its first entry, the ideal edge, reads the
    # mean, and keep its rise with the input slew
    shifted = 0
    parts = []
    position = 0
    for group in GROUP.finditer(pin):
        close = pin.find("timing()", group.end())
        close = len(pin) if close < 0 else close
        body = pin[group.end():close]

        def shift(match):
            values = [float(value) for value in match.group(2).split(",")]
            new = [mean + value - values[0] for value in values]
            return match.group(1) + ",".join(f"{value:.2f}" for value in new) + match.group(3)

        body, count = TABLE.subn(shift, body)
        shifted += count
        parts.append(pin[position:group.end()])
        parts.append(body)
        position = close
    parts.append(pin[position:])
    if shifted != 4:
        print(f"tree_view: FAIL: {shifted} clock-tree-path tables found, 4 expected")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "".join(parts) + text[end:])
    print(f"tree_view: ok: min and max clock-tree-path tables of clk start at {mean:.2f} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
