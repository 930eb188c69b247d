#!/usr/bin/env python3
# ============================================================================
# flow_wire_demand.py
# Estimated wire demand per tile of a placed design
# ============================================================================
#
# usage: scripts/flow_wire_demand.py PLACED_JSON [--depth N] [--window X0 X1 Y0 Y1]
#
# Each net adds the half perimeter of its bounding box, spread evenly over the
# box, to every tile inside it (the RUDY estimate). Nets of more than three
# pins are weighted up as a Steiner tree is longer than the half perimeter.
# The nets are grouped by the instance path of their driver.

import argparse
import collections
import json
import re
import sys

WIDTH  = 128
HEIGHT = 97


def group_of(name, depth):
    parts = name.split(".")
    path = parts[:-1] if len(parts) > 1 else parts
    path = [re.sub(r"\[\d+\]", "[]", part) for part in path][:depth]
    return ".".join(path) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--window", type=int, nargs=4, metavar=("X0", "X1", "Y0", "Y1"))
    parser.add_argument("--rows", type=int, default=25)
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.placed))
        module = design["modules"]["top"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("FAIL: no placed top module in %s (%s)" % (arguments.placed, error))

    # Pins of each net
    pins = collections.defaultdict(list)
    unplaced = 0
    for name, cell in module["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        x, y = map(int, re.match(r"X(\d+)/Y(\d+)", bel).groups())
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y, output, name))
    if unplaced or not pins:
        sys.exit("FAIL: %d cells without a placement in %s" % (unplaced, arguments.placed))

    # Global clock nets use their own network
    global_bits = set()
    for name, net in module["netnames"].items():
        if name.startswith("$glbnet"):
            global_bits.update(bit for bit in net["bits"] if isinstance(bit, int))

    # Demand per tile and per group
    demand = [[0.0] * (WIDTH + 1) for _ in range(HEIGHT + 1)]
    groups = collections.Counter()
    window_groups = collections.Counter()
    for bit, net_pins in pins.items():
        if bit in global_bits or len(net_pins) < 2:
            continue
        xs = [pin[0] for pin in net_pins]
        ys = [pin[1] for pin in net_pins]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        count = len(net_pins)
        weight = 1.0 if count <= 3 else 1.0 + 0.25 * (count - 3) ** 0.5
        density = weight * (width + height) / (width * height)
        drivers = [pin[3] for pin in net_pins if pin[2]]
        group = group_of(drivers[0] if drivers else net_pins[0][3], arguments.depth)
        for y in range(y0, y1 + 1):
            row = demand[y]
            for x in range(x0, x1 + 1):
                row[x] += density
        groups[group] += density * width * height
        if arguments.window:
            wx0, wx1, wy0, wy1 = arguments.window
            overlap = max(0, min(x1, wx1) - max(x0, wx0) + 1) * max(0, min(y1, wy1) - max(y0, wy0) + 1)
            window_groups[group] += density * overlap

    # Summary
    used = [value for row in demand for value in row if value > 0]
    used.sort()
    total = sum(used)
    print("wire demand per used tile: mean %.1f, 95th percentile %.1f, maximum %.1f"
          % (total / len(used), used[int(0.95 * len(used))], used[-1]))
    print()
    print("%-60s %10s %7s" % ("driver group", "demand", "share"))
    for group, value in groups.most_common(arguments.rows):
        print("%-60s %10.0f %6.1f%%" % (group, value, 100.0 * value / total))

    if arguments.window:
        wx0, wx1, wy0, wy1 = arguments.window
        area = (wx1 - wx0 + 1) * (wy1 - wy0 + 1)
        print()
        print("window x %d to %d, y %d to %d: %.1f per tile"
              % (wx0, wx1, wy0, wy1, sum(window_groups.values()) / area))
        for group, value in window_groups.most_common(arguments.rows):
            print("%-60s %10.1f per tile" % (group, value / area))

    # Coarse map, mean per block of 8 by 8 tiles, top row first
    print()
    print("mean demand per block of 8 x 8 tiles, y 0 at the top")
    for y in range(0, HEIGHT + 1, 8):
        cells = []
        for x in range(0, WIDTH + 1, 8):
            block = [demand[j][i] for j in range(y, min(y + 8, HEIGHT + 1))
                     for i in range(x, min(x + 8, WIDTH + 1))]
            cells.append("%4.0f" % (sum(block) / len(block)))
        print("y %2d %s" % (y, "".join(cells)))


if __name__ == "__main__":
    main()
