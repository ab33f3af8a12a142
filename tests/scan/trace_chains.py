#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

CHAIN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^INV[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_[A-Z]+$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


class Netlist:
    def __init__(self, path):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        self.instances = []
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                if self.module is not None:
                    raise SystemExit(f"{path}: more than one module")
                self.module = statement.split()[1].split("(")[0]
            elif head in ("input", "output"):
                self.declare(head, statement)
            elif head in ("wire", "endmodule"):
                continue
            elif head == "assign":
                target, source = (part.strip() for part in statement[6:].split("=", 1))
                self.aliases[source] = target
            else:
                self.add_instance(statement)

    def declare(self, direction, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        name = match.group(5)
        width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
        (self.inputs if direction == "input" else self.outputs).append((name, width))

    def add_instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"cannot read statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in pin_connections(body):
            bits = expand(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        number = len(self.instances)
        self.instances.append((cell, name.strip(), pins))
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((number, pin))


def spare_flops(netlist):
    """Names of the spare flops: named spare_*, QN open, and D, SI and SE on a tie-low cell.
    They hold 0 and belong to no chain; any other scan flop must lie on one."""
    tied_low = {pins.get("L") for cell, _, pins in netlist.instances if TIE_LOW.match(cell)}
    tied_low.discard(None)
    spares = set()
    for cell, name, pins in netlist.instances:
        if not CHAIN_FLOP.match(cell) or not name.lstrip("\\").startswith("spare_"):
            continue
        if "QN" not in pins and all(pins.get(pin) in tied_low for pin in ("D", "SI", "SE")):
            spares.add(name)
    return spares


def split_statements(text):
    statement = []
    depth = 0
    for character in text:
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        if character == ";" and depth == 0:
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def pin_connections(body):
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        yield match.group(1), body[match.end():index - 1].strip()
        position = index


def expand(expression):
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression] if expression else []


def next_element(netlist, net, tile_chains):
    # Search forward through buffers and inverters for the one chain pin that the net reaches
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.aliases:
            found.append(("port", netlist.aliases[current], inverted, None))
        for number, pin in netlist.loads.get(current, []):
            cell, name, pins = netlist.instances[number]
            if CHAIN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted, pins.get("QN")))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("lockup", name, inverted, pins.get("Q")))
            elif tile_chains is not None and pin.startswith("scan_in["):
                bit = pin[len("scan_in["):-1]
                found.append(("tile", f"{name}/{bit}", inverted, pins.get(f"scan_out[{bit}]")))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((pins.get("Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins.get("Y"), inverted ^ 1))
    return found


def trace(netlist, chain, tile_chains):
    # Walk one chain from its scan input to its scan output
    net = f"scan_in[{chain}]"
    length = 0
    inverted = 0
    lockups = 0
    tiles = []
    visited = set()
    while True:
        found = next_element(netlist, net, tile_chains)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise SystemExit(f"FAIL chain {chain}: net {net} after {length} flops reaches {names}")
        kind, name, polarity, exit_net = found[0]
        inverted ^= polarity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise SystemExit(f"FAIL chain {chain} ends at {name}")
            return length, inverted, lockups, tiles
        if name in visited or exit_net is None:
            raise SystemExit(f"FAIL chain {chain}: {kind} {name} is a loop or has no output")
        visited.add(name)
        if kind == "flop":
            length += 1
            inverted ^= 1
        elif kind == "lockup":
            lockups += 1
        else:
            bit = int(name.rsplit("/", 1)[1])
            tile_length, tile_inverted = tile_chains[bit]
            length += tile_length
            inverted ^= tile_inverted
            tiles.append(name)
        net = exit_net


def write_bench_files(netlist, results, prefix):
    chains = len(results)
    with open(prefix + "chains.svh", "w") as handle:
        handle.write("// generated by tests/scan/trace_chains.py; do not edit\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{"
                     + ", ".join(str(result[0]) for result in results) + "};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{"
                     + ", ".join(str(result[1]) for result in results) + "};\n")
    with open(prefix + "dut.svh", "w") as handle:
        handle.write("// generated by tests/scan/trace_chains.py; do not edit\n")
        for name, width in netlist.inputs + netlist.outputs:
            if name not in ("clk", "scan_en", "scan_in", "scan_out"):
                handle.write(f"logic {f'[{width - 1}:0] ' if width else ''}{name};\n")
        for name, width in netlist.inputs:
            if name not in ("clk", "scan_en", "scan_in"):
                handle.write(f"assign {name} = '0;\n")
        handle.write(f"{netlist.module} dut (.*);\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a placed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="chains.txt of the tile, for a top that holds tiles")
    parser.add_argument("--tile-chains", type=int,
                        help="tile chains that each chain must pass through; "
                             "by default the tiles' chains shared out evenly over the top's")
    parser.add_argument("--out", required=True, help="prefix of the files written")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    tile_chains = None
    if arguments.tile:
        with open(arguments.tile) as handle:
            tile_chains = [tuple(int(word) for word in line.split()[1:3]) for line in handle]
    scan_in = dict(netlist.inputs).get("scan_in", 0)
    if scan_in == 0 or dict(netlist.outputs).get("scan_out") != scan_in:
        raise SystemExit(f"FAIL {netlist.module}: no matching scan_in and scan_out buses")

    # trace every chain
    results = [trace(netlist, chain, tile_chains) for chain in range(scan_in)]
    spares = spare_flops(netlist)
    flops = sum(1 for cell, name, _ in netlist.instances if CHAIN_FLOP.match(cell) and name not in spares)
    if spares:
        print(f"{netlist.module}: {len(spares)} spare flops, inputs tied low and outputs open, on no chain")
    tiles = sum(1 for cell, _, _ in netlist.instances if cell == "ice_tile")

    # share the tiles' chains out evenly unless told how many each chain crosses
    per_chain = arguments.tile_chains
    if tile_chains and per_chain is None:
        crossings = tiles * len(tile_chains)
        per_chain = crossings // scan_in if crossings % scan_in == 0 else None
        print(f"{netlist.module}: {tiles} tiles of {len(tile_chains)} chains over {scan_in} chains"
              + (f", {per_chain} each" if per_chain else ""))
    with open(arguments.out + "chains.txt", "w") as handle:
        for chain, (length, inverted, lockups, crossed) in enumerate(results):
            handle.write(f"{chain} {length} {inverted} {lockups} {' '.join(crossed)}\n")
            print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"{len(crossed)} tile chains, {lockups} lockup latches")

    # every flop on a chain, and every tile chain used exactly once
    failures = []
    own = sum(length - sum(tile_chains[int(name.rsplit('/', 1)[1])][0] for name in crossed)
              for length, _, _, crossed in results) if tile_chains else \
        sum(result[0] for result in results)
    if own != flops:
        failures.append(f"{own} flops on the chains, {flops} scan flops in the netlist")
    if tile_chains:
        crossed = [name for result in results for name in result[3]]
        if len(set(crossed)) != len(crossed) or len(crossed) != tiles * len(tile_chains):
            failures.append(f"{len(crossed)} tile chains crossed, {len(set(crossed))} distinct, "
                            f"{tiles * len(tile_chains)} in the tiles")
        if per_chain is None:
            failures.append(f"{tiles * len(tile_chains)} tile chains do not share out over {scan_in} chains")
        else:
            for chain, result in enumerate(results):
                if len(result[3]) != per_chain or result[2] != len(result[3]):
                    failures.append(f"chain {chain} crosses {len(result[3])} tile chains with "
                                    f"{result[2]} lockup latches")
    else:
        lengths = [result[0] for result in results]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"unbalanced chains: {lengths}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    write_bench_files(netlist, results, arguments.out)
    print(f"{netlist.module}: {len(results)} chains hold all {flops} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
