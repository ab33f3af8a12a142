#!/usr/bin/env python3
"""Placed setup slack of a level against its target."""

import argparse
import re
import sys

# The worst placed slack allowed at the slow corner, in ps
PLACED_SLACK_LIMIT = -34.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, default=PLACED_SLACK_LIMIT, help="worst slack allowed, in ps")
    parser.add_argument("report", help="place_timing.rpt of a level")
    args = parser.parse_args()

    print(f"place_slack: reading {args.report}", flush=True)
    try:
        with open(args.report) as stream:
            text = stream.read()
    except OSError as error:
        print(f"place_slack: FAIL: {error}")
        return 2
    setup = re.search(r"worst setup slack \(slow\): (-?[0-9.]+) ps", text)
    total = re.search(r"total negative slack \(slow\): (-?[0-9.]+) ps", text)
    if not setup or not total:
        print(f"place_slack: FAIL: {args.report} gives no worst or total slack")
        return 2
    worst = float(setup.group(1))
    passed = worst >= args.limit
    print(f"place_slack: {'ok' if passed else 'FAIL'}: worst setup slack {worst:.1f} ps "
          f"(total {float(total.group(1)):.0f} ps) against at least {args.limit:g} ps", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
