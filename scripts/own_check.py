#!/usr/bin/env python3
"""Run one of the project's own checks, and let a listed miss pass."""

import argparse
import os
import re
import subprocess
import sys

PENDING = "tb/pending"
VERDICT = re.compile(r"\bFAIL\b")


def pending_rows(path):
    """Return the pending list's rows whose key has no colon, by key."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def record(path, key, result):
    if path:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "a") as stream:
            stream.write(f"{key} {result}\n")


def summary(path):
    results = []
    if os.path.exists(path):
        with open(path) as stream:
            results = [line.split() for line in stream if line.strip()]
    passed = [key for key, result in results if result in ("passed", "listed")]
    failed = [key for key, result in results if result not in ("passed", "listed")]
    listed = [key for key, result in results if result == "listed"]
    if listed:
        print(f"own checks: listed misses: {', '.join(listed)}")
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s [options] KEY -- COMMAND ...")
    parser.add_argument("key", nargs="?", help="the check's key in the pending list, without a colon")
    parser.add_argument("--pending", default=PENDING, help="pending list")
    parser.add_argument("--input", action="append", default=[], help="a file that the check reads")
    parser.add_argument("--results", help="file that collects each check's result")
    parser.add_argument("--strict", action="store_true", help="no pending row can excuse a failure")
    parser.add_argument("--summary", metavar="RESULTS", help="print the results' closing line and stop")
    arguments = sys.argv[1:]
    split = arguments.index("--") if "--" in arguments else len(arguments)
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    if args.summary:
        return summary(args.summary)
    if not args.key or ":" in args.key or not command:
        parser.error("give a key without a colon, then -- and the command")

    missing = [path for path in args.input if not os.path.exists(path)]
    if missing:
        print(f"own check {args.key}: FAILED: no {', '.join(missing)}", flush=True)
        record(args.results, args.key, "missing")
        return 1

    print(f"own check {args.key}: {' '.join(command)}", flush=True)
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"own check {args.key}: FAILED: {error}", flush=True)
        record(args.results, args.key, "crashed")
        return 1
    lines = []
    for line in process.stdout:
        print(line, end="", flush=True)
        lines.append(line)
    status = process.wait()

    rows = pending_rows(args.pending)
    if status == 0:
        print(f"own check {args.key}: passed", flush=True)
        if args.key in rows:
            print(f"own check {args.key}: note: {args.pending} still lists it; remove the row", flush=True)
        record(args.results, args.key, "passed")
        return 0

    # A miss is a run that ends with 1 and says FAIL; anything else is a crash
    output = "".join(lines)
    missed = status == 1 and VERDICT.search(output) and "Traceback" not in output
    if not missed:
        print(f"own check {args.key}: FAILED: exit {status} without a verdict", flush=True)
        record(args.results, args.key, "crashed")
        return 1
    if args.key in rows and not args.strict:
        print(f"own check {args.key}: missed, listed in {args.pending}: {rows[args.key]}", flush=True)
        record(args.results, args.key, "listed")
        return 0
    if args.strict:
        print(f"own check {args.key}: FAILED", flush=True)
    else:
        print(f"own check {args.key}: FAILED: missed, and {args.pending} has no row '{args.key}'", flush=True)
    record(args.results, args.key, "failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
