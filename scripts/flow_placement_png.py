#!/usr/bin/env python3
# ============================================================================
# flow_placement_png.py
# Placement density picture from a nextpnr placed SVG
# ============================================================================

"""Reads the SVG that nextpnr-ecp5 writes with --placed-svg, counts the used
bels of every tile and writes a small PNG: one square per tile, darker with
more used bels, with the shell regions of flow/floorplan.py outlined."""

import argparse
import os
import re
import struct
import sys
import zlib

# nextpnr draws one tile every 50 units, starting 75.5 units from the edge
TILE_PITCH  = 50.0
TILE_OFFSET = 75.5

USED_BEL = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" '
                      r'stroke="#FF3030" fill="#FF8080"/>')

REGION_COLOURS = [(0, 90, 200), (0, 150, 60), (200, 120, 0), (140, 0, 160)]


def regions():
    """Shell regions as defined for the placer, read without running nextpnr."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"REGIONS = \{(.*?)\}", text, re.S)
    if block is None:
        raise SystemExit("flow_placement_png: no REGIONS table in %s" % path)
    found = re.findall(r'"(\w+)":\s*\(\s*(\d+),\s*(\d+),\s*(\d+),\s*(\d+)\s*\)', block.group(1))
    return [(name, (int(x0), int(y0), int(x1), int(y1))) for name, x0, y0, x1, y1 in found]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5, help="pixels per tile")
    arguments = parser.parse_args()

    # Used bels per tile
    with open(arguments.svg) as handle:
        text = handle.read()
    counts = {}
    for x, y in USED_BEL.findall(text):
        tile = (int((float(x) - TILE_OFFSET) // TILE_PITCH),
                int((float(y) - TILE_OFFSET) // TILE_PITCH))
        counts[tile] = counts.get(tile, 0) + 1
    if not counts:
        raise SystemExit("flow_placement_png: no used bel found in %s" % arguments.svg)

    columns = max(x for x, _ in counts) + 2
    rows    = max(y for _, y in counts) + 2
    peak    = max(counts.values())
    scale   = arguments.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))

    # Density squares
    for (x, y), count in counts.items():
        shade = 255 - int(215 * count / peak)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes((shade, shade, shade))

    # Region outlines
    for index, (name, (x0, y0, x1, y1)) in enumerate(regions()):
        colour = bytes(REGION_COLOURS[index % len(REGION_COLOURS)])
        left, top = x0 * scale, y0 * scale
        right, bottom = min((x1 + 1) * scale, width) - 1, min((y1 + 1) * scale, height) - 1
        for px in range(left, right + 1):
            for py in (top, bottom):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour
        for py in range(top, bottom + 1):
            for px in (left, right):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = colour

    write_png(arguments.png, width, height, pixels)
    print("flow_placement_png: %s, %d tiles used, at most %d bels in one tile"
          % (arguments.png, len(counts), peak))


if __name__ == "__main__":
    sys.exit(main())
