#!/usr/bin/env python3
# ============================================================================
# flow_fanout.py
# High-fanout nets of a synthesized netlist
# ============================================================================

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the nets of a Yosys JSON netlist by fanout.")
    parser.add_argument("netlist", help="Yosys JSON netlist, flattened")
    parser.add_argument("--top", default="hcfw_top")
    parser.add_argument("--minimum", type=int, default=500, help="smallest fanout listed")
    parser.add_argument("--maximum", type=int, default=0,
                        help="fail if a non-clock net has more loads than this (0: no check)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = json.load(handle)
    if args.top not in netlist.get("modules", {}):
        print(f"fanout: module {args.top} not in {args.netlist}", file=sys.stderr)
        return 1
    module = netlist["modules"][args.top]

    # Loads and clock loads per bit
    loads = collections.Counter()
    clock_loads = collections.Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads[bit] += 1
                    if port in ("CLK", "WCK", "CLKI", "RCLK", "WCLK", "CLKA", "CLKB", "SCLK", "ECLK"):
                        clock_loads[bit] += 1

    # Shortest public name per bit
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            public = not name.startswith("$")
            current = names.get(bit)
            if current is None or (public, -len(label)) > (not current.startswith("$"), -len(current)):
                names[bit] = label

    rows = [(count, names.get(bit, f"bit {bit}"), clock_loads[bit] > count // 2)
            for bit, count in loads.items() if count >= args.minimum]
    rows.sort(reverse=True)

    print(f"{'Loads':>6}  {'Kind':<5}  Net")
    for count, name, clock in rows:
        print(f"{count:>6}  {'clock' if clock else 'data':<5}  {name}")

    if args.maximum:
        over = [row for row in rows if not row[2] and row[0] > args.maximum]
        if over:
            print(f"fanout: {len(over)} non-clock nets over {args.maximum} loads", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
