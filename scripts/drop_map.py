#!/usr/bin/env python3
# ============================================================================
# drop_map.py : static drop picture of the top per rail
# ============================================================================
"""Draw the top's static drop of both rails from the sign-off's analysis.

Each cell's drop (0.7 V less its voltage on VDD, its voltage on VSS) is
binned onto a grid, the worst cell setting the bin's colour, on a scale from
0 to 1.2% of the supply. Macros are outlined and the worst cell is marked.
The picture is a PNG written with zlib alone.
"""

import re
import struct
import sys
import zlib

import numpy as np

NOMINAL_VOLTS = 0.7
TOP_SHARE_PCT = 1.2
BIN_UM = 2.0
BIN_PIXELS = 3
MARGIN = 12
TEXT_SCALE = 2
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# Colour scale stops, from no drop to the top of the scale
SCALE_STOPS = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
SCALE_COLOURS = np.array([(25, 35, 120), (0, 110, 220), (0, 185, 120),
                          (240, 215, 0), (220, 30, 20)])
EMPTY = (45, 45, 45)
OUTLINE = (255, 255, 255)

# 5 x 7 glyphs, one row a number, the left column in bit 4
GLYPHS = {
    " ": (0, 0, 0, 0, 0, 0, 0),
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8),
    "%": (24, 25, 2, 4, 8, 19, 3), "(": (2, 4, 8, 8, 8, 4, 2),
    ")": (8, 4, 2, 2, 2, 4, 8), "-": (0, 0, 0, 31, 0, 0, 0),
    "A": (14, 17, 17, 17, 31, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28),
    "E": (31, 16, 16, 30, 16, 16, 31), "F": (31, 16, 16, 30, 16, 16, 16),
    "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17),
    "N": (17, 17, 25, 21, 19, 17, 17), "O": (14, 17, 17, 17, 17, 17, 14),
    "P": (30, 17, 17, 30, 16, 16, 16), "R": (30, 17, 17, 30, 20, 18, 17),
    "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4),
    "W": (17, 17, 17, 21, 21, 21, 10), "X": (17, 17, 10, 4, 10, 17, 17),
    "Y": (17, 17, 17, 10, 4, 4, 4),
    "m": (0, 0, 26, 21, 21, 17, 17), "u": (0, 0, 17, 17, 17, 19, 13),
}


def fail(message):
    sys.exit(f"drop map: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path}: no units, die area or components")
    scale = int(units.group(1))
    components = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section.group(2), re.M):
        place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append((name, master, int(place.group(1)) / scale,
                               int(place.group(2)) / scale, place.group(3)))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} placed components of {section.group(1)}")
    return [int(value) / scale for value in die.groups()], components


def macro_boxes(components, lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            lef = open(path).read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    boxes = []
    for name, master, x, y, orient in components:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, x, y, x + width, y + height))
    if not boxes:
        fail("no macro of the LEF files is placed in the DEF")
    return boxes


def read_drop(folder, rail, expected_rows):
    """Drop of each cell in percent of the supply, from one rail's voltages."""
    path = f"{folder}/{rail}.voltage.csv"
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        fail(f"{path}: the last line is cut short")
    lines = text.splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{path}: line 1 is not the header {HEADER!r}")
    names, xs, ys, volts = [], [], [], []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or fields[1] != rail:
                raise ValueError
            x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        names.append(fields[0])
        xs.append(x)
        ys.append(y)
        volts.append(volt)
    # One row per component, so a file cut at a line end is caught too
    if len(names) != expected_rows:
        fail(f"{path}: {len(names)} cells, the DEF has {expected_rows}")
    volts = np.array(volts)
    drop = NOMINAL_VOLTS - volts if rail == "VDD" else volts
    return names, np.array(xs), np.array(ys), 100.0 * drop / NOMINAL_VOLTS


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def colours(share):
    share = np.clip(share, 0.0, 1.0)
    channels = [np.interp(share, SCALE_STOPS, SCALE_COLOURS[:, c]) for c in range(3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_text(image, left, top, text, colour=(255, 255, 255)):
    for index, char in enumerate(text):
        for row, bits in enumerate(GLYPHS[char]):
            for column in range(5):
                if bits & (16 >> column):
                    r = top + row * TEXT_SCALE
                    c = left + (index * 6 + column) * TEXT_SCALE
                    image[r:r + TEXT_SCALE, c:c + TEXT_SCALE] = colour


def draw_box(image, r0, c0, r1, c1, colour):
    image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = colour
    image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = colour


def panel(die, xs, ys, drop, boxes):
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    col = np.clip(((xs - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, col), drop)
    grid = colours(worst / TOP_SHARE_PCT)
    grid[np.isinf(worst)] = EMPTY
    image = np.repeat(np.repeat(grid[::-1], BIN_PIXELS, axis=0), BIN_PIXELS, axis=1)
    height, width, _ = image.shape

    def pixel(x, y):
        c = int(round((x - die[0]) / BIN_UM * BIN_PIXELS))
        r = height - 1 - int(round((y - die[1]) / BIN_UM * BIN_PIXELS))
        return min(max(r, 0), height - 1), min(max(c, 0), width - 1)

    draw_box(image, 0, 0, height - 1, width - 1, (150, 150, 150))
    for _, x0, y0, x1, y1 in boxes:
        top, left = pixel(x0, y1)
        bottom, right = pixel(x1, y0)
        draw_box(image, top, left, bottom, right, OUTLINE)

    # Worst cell: a ring with a dark edge, so it shows on any colour
    centre = pixel(xs[np.argmax(drop)], ys[np.argmax(drop)])
    for radius, colour in ((13, (0, 0, 0)), (12, OUTLINE), (11, OUTLINE), (10, (0, 0, 0))):
        r0, c0 = max(centre[0] - radius, 0), max(centre[1] - radius, 0)
        r1, c1 = min(centre[0] + radius, height - 1), min(centre[1] + radius, width - 1)
        draw_box(image, r0, c0, r1, c1, colour)
    return image


def legend(width):
    line = 7 * TEXT_SCALE
    bar_width = min(width, 480)
    image = np.zeros((4 * line + 20, width, 3), dtype=np.uint8)
    bar = colours(np.linspace(0.0, 1.0, bar_width))
    image[0:line, 0:bar_width] = bar[np.newaxis, :, :]
    for tick in range(5):
        share = TOP_SHARE_PCT * tick / 4
        c = min(int(tick / 4 * (bar_width - 1)), bar_width - 1)
        image[line:line + 4, c] = OUTLINE
        label = f"{share:.1f}%" if tick else "0"
        left = min(max(c - text_width(label) // 2, 0), width - text_width(label))
        draw_text(image, left, line + 6, label)
    caption = (f"DROP IN % OF {NOMINAL_VOLTS} V, WORST CELL OF EACH {BIN_UM:.0f} um BIN, "
               f"GREY - NO CELL")
    draw_text(image, 0, 3 * line, caption)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data)))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Software\x00scripts/drop_map.py"))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_map.py IR_DIR DEF PNG LEF [LEF ...]")
    folder, def_path, png = sys.argv[1:4]
    die, components = read_def(def_path)
    boxes = macro_boxes(components, sys.argv[4:])

    parts = []
    for rail in RAILS:
        names, xs, ys, drop = read_drop(folder, rail, len(components))
        worst = int(np.argmax(drop))
        image = panel(die, xs, ys, drop, boxes)
        title = (f"{rail}  WORST {drop[worst]:.2f}% ({drop[worst] * NOMINAL_VOLTS * 10:.2f} mV)"
                 f" AT X {xs[worst]:.1f} Y {ys[worst]:.1f} um")
        heading = np.zeros((7 * TEXT_SCALE + 8, image.shape[1], 3), dtype=np.uint8)
        draw_text(heading, 0, 0, title)
        parts += [heading, image, np.zeros((MARGIN, image.shape[1], 3), dtype=np.uint8)]
        print(f"drop map: {rail} worst {drop[worst]:.3f}% at ({xs[worst]:.3f}, {ys[worst]:.3f})"
              f" {names[worst]}, {len(names)} cells")
    parts.append(legend(parts[1].shape[1]))

    body = np.concatenate(parts, axis=0)
    framed = np.zeros((body.shape[0] + 2 * MARGIN, body.shape[1] + 2 * MARGIN, 3), dtype=np.uint8)
    framed[MARGIN:-MARGIN, MARGIN:-MARGIN] = body
    write_png(png, framed)


if __name__ == "__main__":
    main()
