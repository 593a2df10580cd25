#!/usr/bin/env python3
"""Small PNG of a nextpnr --placed-svg picture: each tile shaded by the share of its sites in use."""

import argparse
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" [^>]*fill="([^"]*)"')
VIEW = re.compile(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"')
PITCH = 50.0
BACKGROUND = (255, 255, 255)
FREE = (235, 235, 235)
USED = (160, 20, 20)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    with open(args.svg) as handle:
        text = handle.read()
    view = VIEW.search(text)
    if view is None:
        print(f"FAIL: no viewBox in {args.svg}")
        return 1
    # nextpnr draws the tiles on a pitch of 50 units, the sites as squares inside them
    columns, rows = int(float(view.group(1)) // PITCH) + 1, int(float(view.group(2)) // PITCH) + 1
    sites, used = {}, {}
    for match in RECT.finditer(text):
        tile = (int(float(match.group(1)) // PITCH), int(float(match.group(2)) // PITCH))
        sites[tile] = sites.get(tile, 0) + 1
        used[tile] = used.get(tile, 0) + (match.group(3) != "none")
    if sum(used.values()) == 0:
        print(f"FAIL: no placed cell in {args.svg}")
        return 1

    size = max(1, args.width // columns)
    width, height = columns * size, rows * size
    pixels = [BACKGROUND] * (width * height)
    for (column, row), count in sites.items():
        share = used[(column, row)] / count
        colour = tuple(round(free + (full - free) * share) for free, full in zip(FREE, USED))
        for y in range(row * size, (row + 1) * size):
            for x in range(column * size, (column + 1) * size):
                pixels[y * width + x] = colour

    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} pixels, {sum(used.values())} of {sum(sites.values())} sites in use")
    return 0


if __name__ == "__main__":
    sys.exit(main())
