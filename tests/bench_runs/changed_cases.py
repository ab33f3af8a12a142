#!/usr/bin/env python3
"""Copy the case files of a folder with the last report word of each case changed."""

import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of the case files")
    parser.add_argument("target", help="folder to write")
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    changed = 0
    for name in sorted(os.listdir(args.source)):
        path = os.path.join(args.source, name)
        if name.endswith(".stim"):
            shutil.copy(path, args.target)
        if not name.endswith(".rpt"):
            continue
        with open(path) as stream:
            lines = stream.read().splitlines()
        words = [number for number, line in enumerate(lines) if line and not line.startswith("//")]
        if len(words) < 2:
            print(f"changed cases: {path} has no report word", file=sys.stderr)
            return 1

        # flip bit 0 of the last word's data
        last = words[-1]
        word = int(lines[last], 16) ^ 1
        lines[last] = f"{word:0{len(lines[last])}x}"
        with open(os.path.join(args.target, name), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        changed += 1
    if changed == 0:
        print(f"changed cases: no case in {args.source}", file=sys.stderr)
        return 1
    print(f"changed cases: the last report word of {changed} cases changed, in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
