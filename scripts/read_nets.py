#!/usr/bin/env python3
"""Register-file read-net lengths of a routed tile, as routed wire summed over every segment."""

import argparse
import re
import sys

from layout_files import Library, half_perimeter
from register_files import RoutedTile

# The specification's longest read net, in um
READ_NET_LIMIT = 40.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--files", default=r"^(u_sample_rf|u_acc_rf)[./]",
                        help="pattern of the register-file flops' instance names")
    parser.add_argument("--depth", type=int, default=8, help="most cells between a file flop and an operand register")
    parser.add_argument("--show", type=int, default=10, help="longest nets to list")
    parser.add_argument("def_file", help="routed DEF of the tile")
    args = parser.parse_args()

    print(f"read_nets: reading {args.def_file}", flush=True)
    library = Library(args.lef)
    design = RoutedTile(args.def_file)
    files = re.compile(args.files)

    # Index the pins of each instance and each net's connections
    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net

    def direction(instance, pin):
        component = design.components.get(instance)
        if component is None:
            return ""
        macro = library.macros.get(component.master)
        return macro.pins[pin].direction if macro and pin in macro.pins else ""

    def outputs(instance):
        return [net for pin, net in pins.get(instance, {}).items() if direction(instance, pin) == "OUTPUT"]

    def length(net):
        return design.wire_length.get(net, 0.0)

    # Start at the file flops' outputs and walk the read trees to the next registers
    sources = [name for name, component in design.components.items()
               if library.is_sequential(component.master) and not component.master.startswith("ICG")
               and files.search(name.replace("\\", ""))]
    if not sources:
        print(f"read_nets: FAIL: no register-file flop matches '{args.files}'")
        return 1
    frontier = {net for source in sources for net in outputs(source)}
    seen = set(frontier)
    operands = set()
    for _ in range(args.depth):
        following = set()
        for net in frontier:
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN" or pin == "SI" or direction(instance, pin) != "INPUT":
                    continue
                component = design.components[instance]
                if library.is_sequential(component.master) or library.is_macro(component.master):
                    operands.add(instance)
                    continue
                following.update(next_net for next_net in outputs(instance) if next_net not in seen)
        seen.update(following)
        frontier = following

    # A net of pins apart with no wire is unrouted, which the check cannot judge
    unrouted = sorted(net for net in seen if length(net) == 0 and half_perimeter(design, library, net) > 1.0)
    if unrouted:
        print(f"read_nets: FAIL: {len(unrouted)} read nets have no routed wire, such as {unrouted[0]}")
        return 1

    lengths = sorted(((length(net), net) for net in seen), reverse=True)
    over = [(value, net) for value, net in lengths if value > READ_NET_LIMIT]
    print(f"read_nets: {len(sources)} file flops, {len(seen)} read nets to {len(operands)} registers "
          f"within {args.depth} cells")
    for value, net in lengths[:args.show]:
        print(f"  {value:8.2f} um  {net}")
    passed = not over
    print(f"read_nets: {'ok' if passed else 'FAIL'}: most routed wire on a read net {lengths[0][0]:.2f} um, "
          f"{len(over)} over {READ_NET_LIMIT} um", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
