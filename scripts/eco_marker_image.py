#!/usr/bin/env python3
"""Picture of a top ECO round's router violations and new hold buffers (PNG, standard library only).

Usage: eco_marker_image.py NEW_BOXES OLD_BOXES DRC_REPORT OUT.png

NEW_BOXES and OLD_BOXES are written by scripts/eco_cells.tcl from the ECO's database and from the
layout it started from; hold buffers in NEW_BOXES but not in OLD_BOXES are the ECO's own. Engines
are drawn grey, the ECO's hold buffers blue and each violation of the router's report as a red ring.
"""

import re
import struct
import sys
import zlib


def read_boxes(path):
    die = None
    items = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            else:
                items.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
    if die is None:
        raise SystemExit(f"eco_marker_image: no die line in {path}")
    return die, items


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    die, items = read_boxes(sys.argv[1])
    _, old_items = read_boxes(sys.argv[2])
    old_holds = {name for kind, name, _ in old_items if kind == "hold"}
    with open(sys.argv[3]) as handle:
        report = handle.read()
    markers = [[float(value) for value in match] for match in
               re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", report)]
    if report.count("violation type") != len(markers):
        raise SystemExit("eco_marker_image: a violation of the report has no box")

    width = 1200
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            offset = ((height - 1 - y) * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)

    def fill(box, colour):
        x0, y0 = int((box[0] - die[0]) * scale), int((box[1] - die[1]) * scale)
        x1, y1 = int((box[2] - die[0]) * scale), int((box[3] - die[1]) * scale)
        for y in range(y0, max(y1, y0 + 1) + 1):
            for x in range(x0, max(x1, x0 + 1) + 1):
                put(x, y, colour)

    def ring(cx, cy, radius, colour):
        for step in range(360):
            for r in (radius, radius + 1):
                angle = step * 3.14159265 / 180
                x = cx + r * __import__("math").cos(angle)
                y = cy + r * __import__("math").sin(angle)
                put(int(x), int(y), colour)

    fill(die, (235, 235, 235))
    new_holds = 0
    for kind, name, box in items:
        if kind == "engine":
            fill(box, (150, 150, 150))
    for kind, name, box in items:
        if kind == "hold" and name not in old_holds:
            fill([box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6], (30, 80, 220))
            new_holds += 1
    for box in markers:
        cx = int(((box[0] + box[2]) / 2 - die[0]) * scale)
        cy = int(((box[1] + box[3]) / 2 - die[1]) * scale)
        ring(cx, cy, 7, (220, 20, 20))

    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(sys.argv[4], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"eco_marker_image: {len(markers)} violations, {new_holds} new hold buffers, {sys.argv[4]} ({width} x {height})")


if __name__ == "__main__":
    main()
