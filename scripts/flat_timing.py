#!/usr/bin/env python3
"""Check the flat timing of ice_top."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
ORIENTATIONS = ("R0", "MX")
COPIES_EACH = 6

# Setup is judged at the slow corner, hold at the fast one
JUDGED = (("setup", "slow"), ("hold", "fast"))

GROUPS = ("read setup", "read hold", "tile to top setup", "tile to top hold",
          "top to tile setup", "top to tile hold", "inside tile setup", "inside tile hold")
FIGURES = ["clock period", "leaf cells", "tile copies"] \
    + [f"tile copies {placed}" for placed in ORIENTATIONS] \
    + ["top registers", "tile registers"] \
    + [f"{level} register arrival {side}" for level in ("top", "tile") for side in ("late", "early")] \
    + ["reset to ready credit", "reset to ready setup", "reset to ready hold"] \
    + ["scan enable pins", "scan enable settle late", "scan enable settle early"] \
    + ["unannotated drivers", "unannotated nets with loads"] \
    + [f"{check} {figure}" for check in ("setup", "hold")
       for figure in ("worst slack", "total negative slack", "failing endpoints")] \
    + [f"{group} {placed}" for group in GROUPS for placed in ORIENTATIONS] \
    + ["inside top setup", "inside top hold", "session time"]
OPTIONAL = {f"{group} {placed}" for group in GROUPS for placed in ORIENTATIONS} \
    | {"inside top setup", "inside top hold", "scan enable settle late", "scan enable settle early"} \
    | {"reset to ready credit", "reset to ready setup", "reset to ready hold"}

# scan_en's budget in scan mode, as a share of the period, and the setup uncertainty
ENABLE_BUDGET = 0.40
UNCERTAINTY = 20.0

LINE = re.compile(r"^([a-z][A-Za-z0-9 ]*): (\S+)(?: (ps|s))?$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Unreadable(Exception):
    pass


def read_report(path, mode, corner):
    """Return the summary of one session's report as {figure: (number or None, text, unit)}."""
    if not os.path.exists(path):
        raise Unreadable(f"{path}: missing")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end of report":
        raise Unreadable(f"{path}: truncated, no 'end of report' at its end")
    summary = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            break
        match = LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed summary line '{line}'")
        summary[match.group(1)] = (match.group(2), match.group(3) or "")
    if summary.get("mode", ("",))[0] != mode or summary.get("corner", ("",))[0] != corner:
        raise Unreadable(f"{path}: not a report of mode {mode} at the {corner} corner")
    for figure in FIGURES:
        if figure not in summary:
            raise Unreadable(f"{path}: no line '{figure}'")
        value = summary[figure][0]
        if not NUMBER.match(value) and not (figure in OPTIONAL and value == "none"):
            raise Unreadable(f"{path}: '{figure}' has the value '{value}'")
    return {figure: (None if value == "none" else float(value), value, unit)
            for figure, (value, unit) in summary.items() if figure in FIGURES}


def shown(value, text, unit):
    if value is None:
        return "no path"
    return f"{text} {unit}".strip()


def not_negative(value, text, unit):
    """Whether a figure is at least zero. A text with a minus sign is negative even if it
    reads as zero, since the session rounds a slack down and -0.0 is a slack that misses."""
    return value is not None and not text.startswith("-") and value >= 0


def judge(mode, corner, figures):
    """Return the verdicts of one session as (met, timing target or not, text)."""
    verdicts = []
    copies = {placed: int(figures[f"tile copies {placed}"][0]) for placed in ORIENTATIONS}
    counts = ", ".join(f"{count} {placed}" for placed, count in copies.items())
    met = all(count == COPIES_EACH for count in copies.values())
    verdicts.append((met, False, f"{mode} {corner}: tile copies {counts}, against {COPIES_EACH} of each"))
    missing = int(figures["unannotated nets with loads"][0])
    annotation = f"{missing} nets with loads have no parasitics" if missing else "every net with loads has parasitics"
    verdicts.append((missing == 0, False, f"{mode} {corner}: {annotation}"))
    if mode == "shift":
        pins = int(figures["scan enable pins"][0])
        late = figures["scan enable settle late"][0]
        room = figures["clock period"][0] * (1 - ENABLE_BUDGET) - UNCERTAINTY
        met = pins > 0 and late is not None and late <= room
        verdicts.append((met, False, f"{mode} {corner}: scan_en settles at {pins} SE pins within "
                         f"{shown(*figures['scan enable settle late'])}, against {room:.0f} ps that its budget leaves"))
    for check, judged in JUDGED:
        if corner != judged:
            continue
        credit = figures["reset to ready credit"][1]
        verdicts.append((not_negative(*figures[f"reset to ready {check}"]), True,
                         f"{mode} {check} at {corner}, rst_n to smp_ready: "
                         f"slack {shown(*figures[f'reset to ready {check}'])} with the reference register's "
                         f"{credit} ps given back"))
        slack = figures[f"{check} worst slack"][1]
        total = figures[f"{check} total negative slack"][1]
        count = int(figures[f"{check} failing endpoints"][0])
        verdicts.append((not_negative(*figures[f"{check} worst slack"]), True,
                         f"{mode} {check} at {corner}: worst slack {slack} ps, "
                         f"total {total} ps, {count} failing endpoint{'' if count == 1 else 's'}"))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/flat", help="folder of the session reports")
    parser.add_argument("--sessions", nargs="+", metavar="MODE_CORNER",
                        default=[f"{mode}_{corner}" for mode in MODES for corner in CORNERS],
                        help="sessions to judge; default all four")
    args = parser.parse_args()

    errors = []
    verdicts = []
    for session in args.sessions:
        mode, _, corner = session.partition("_")
        if mode not in MODES or corner not in CORNERS:
            parser.error(f"no session {session}")
        path = os.path.join(args.dir, f"{session}.rpt")
        print(f"flat_timing: reading {path}", flush=True)
        try:
            figures = read_report(path, mode, corner)
        except (Unreadable, OSError) as error:
            errors.append(str(error))
            continue
        for figure in FIGURES:
            print(f"{mode} {corner} {figure}: {shown(*figures[figure])}")
        verdicts += judge(mode, corner, figures)

    if errors:
        for error in errors:
            print(f"flat_timing: ERROR: {error}")
        return 2
    for met, _, text in verdicts:
        print(f"flat_timing: {'met' if met else 'FAIL'}: {text}")
    targets = [met for met, target, _ in verdicts if target]
    failed = [text for met, _, text in verdicts if not met]
    print(f"flat_timing: {sum(targets)} of {len(targets)} timing targets met, "
          f"{len(failed)} failure{'' if len(failed) == 1 else 's'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
