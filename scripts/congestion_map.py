#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : congestion picture from a global-route report
# ============================================================================
"""Draw the overflow of a global route over the block's outline.

Each gcell edge that the router reports as congested adds its overflow to
the gcell's colour, from yellow (one track short) to red (the worst); macros
are drawn in grey. The picture is a PNG written with zlib alone.
"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4.0


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, text


def macro_boxes(def_text, units, lef_paths):
    sizes = {}
    for path in lef_paths:
        lef = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    boxes = []
    pattern = r"- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for master, x, y, orient in re.findall(pattern, def_text):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((int(x) / units, int(y) / units, w, h))
    return boxes


def read_overflow(path):
    cells = []
    text = open(path).read()
    pattern = (r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
               r"\(([\d.]+), ([\d.]+)\)")
    for over, x0, y0, x1, y1 in re.findall(pattern, text):
        cells.append((int(over), float(x0), float(y0), float(x1), float(y1)))
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py REPORT DEF PNG [LEF ...]")
    report, def_path, png = sys.argv[1:4]
    units, die, def_text = read_def(def_path)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    overflow = np.zeros((height, width))
    cells = read_overflow(report)
    for over, x0, y0, x1, y1 in cells:
        c0, c1 = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
        r0, r1 = int(y0 * SCALE), max(int(y1 * SCALE), int(y0 * SCALE) + 1)
        overflow[r0:r1, c0:c1] += over

    image = np.zeros((height, width, 3), dtype=np.uint8)
    for x, y, w, h in macro_boxes(def_text, units, sys.argv[4:]):
        c0, c1 = int(x * SCALE), int((x + w) * SCALE)
        r0, r1 = int(y * SCALE), int((y + h) * SCALE)
        image[r0:r1, c0:c1] = (70, 70, 70)
    worst = overflow.max() if overflow.max() > 0 else 1.0
    hot = overflow > 0
    share = overflow[hot] / worst
    image[hot, 0] = 255
    image[hot, 1] = (230 * (1.0 - share)).astype(np.uint8)
    image[hot, 2] = 0
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (255, 255, 255)
    write_png(png, image[::-1].copy())
    print(f"congestion map: {len(cells)} congested gcell edges, worst {worst:.0f} tracks")


if __name__ == "__main__":
    main()
