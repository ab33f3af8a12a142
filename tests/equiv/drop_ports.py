#!/usr/bin/env python3
# Output ports taken off a flat netlist

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST OUT PORT...", file=sys.stderr)
        return 1
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # keep each port as a wire, so that cells still reach its bits by name
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, found = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text,
                                       count=1)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
        module = header.search(text)
        names = [name.strip() for name in module.group(2).split(",")]
        if not found or port not in names:
            print(f"drop_ports: no output port {port} in {source}", file=sys.stderr)
            return 1
        names.remove(port)
        text = text[:module.start(2)] + ",\n    ".join(names) + text[module.end(2):]
        print(f"drop_ports: {port} taken off")

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
