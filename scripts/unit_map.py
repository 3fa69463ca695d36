#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros, the PLL keep-out and the
standard cells coloured by the unit that holds them."""

import argparse
import math
import re
import struct
import sys
import zlib

UNITS = {
    "u_fetch_prev": (230, 120, 30),
    "u_fetch_next": (230, 120, 30),
    "u_win_prev": (200, 60, 60),
    "u_win_next": (200, 60, 60),
    "u_bilinear": (40, 120, 220),
    "u_patch": (120, 80, 200),
    "u_bicubic": (40, 170, 90),
    "u_cand": (220, 190, 40),
    "u_seq": (230, 90, 170),
    "u_select": (20, 170, 190),
    "u_regs": (120, 120, 120),
}
OTHER = (185, 185, 185)
MACRO = (60, 60, 60)
KEEPOUT = (210, 30, 30)
BACKGROUND = (255, 255, 255)


def read_lef_sizes(paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, components (name, master, x, y, orientation) and hard blockages."""
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    components = []
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not body:
        raise SystemExit(f"unit_map: no COMPONENTS in {path}")
    for match in re.finditer(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            body.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def keepout_box(width, height, grid):
    """The PLL keep-out: a square of a tenth of the die at the northeast corner."""
    side = grid * math.ceil(math.sqrt(width * height / 10.0) / grid - 1e-9)
    return (width - side, height - side, width, height)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--grid", type=float, default=1.08, help="die grid of the keep-out's side, um")
    parser.add_argument("--width", type=int, default=800, help="picture width, pixels")
    parser.add_argument("--mark", nargs="+", help="draw the cells whose names start with one of these as black dots over the rest")
    parser.add_argument("--dot", type=float, default=3, help="size of a marked cell's dot, pixels")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    scale = args.width / width
    columns = args.width
    rows = int(round(height * scale))
    pixels = [[BACKGROUND] * columns for _ in range(rows)]

    def paint(x1, y1, x2, y2, rgb):
        for row in range(max(int(y1 * scale), 0), min(int(math.ceil(y2 * scale)), rows)):
            line = pixels[rows - 1 - row]
            for column in range(max(int(x1 * scale), 0), min(int(math.ceil(x2 * scale)), columns)):
                line[column] = rgb

    # Standard cells first, then macros over them
    counts = {}
    macros = []
    marked = []
    for name, master, x, y, orient in components:
        if args.mark and name.startswith(tuple(args.mark)):
            marked.append((x, y))
        if master.startswith("fakeram"):
            macros.append((name, master, x, y, orient))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = name.split(".")[0] if name.startswith("u_") else ""
        colour = UNITS.get(unit, OTHER)
        counts[unit or "other"] = counts.get(unit or "other", 0) + 1
        cell = sizes.get(master, (0.3, 0.27))
        paint(x, y, x + cell[0], y + cell[1], colour)
    for name, master, x, y, orient in macros:
        if master not in sizes:
            raise SystemExit(f"unit_map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        paint(x, y, x + w, y + h, MACRO)

    # Keep-out outline, two pixels wide
    kx1, ky1, kx2, ky2 = keepout_box(width, height, args.grid)
    line = 2 / scale
    for box in ((kx1, ky1, kx2, ky1 + line), (kx1, ky1, kx1 + line, ky2),
                (kx1, ky2 - line, kx2, ky2), (kx2 - line, ky1, kx2, ky2)):
        paint(*box, KEEPOUT)

    # Marked cells, a few pixels across so that each shows
    dot = args.dot / 2 / scale
    for x, y in marked:
        paint(x - dot, y - dot, x + dot, y + dot, (0, 0, 0))

    write_png(args.png, pixels)
    listed = ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()))
    print(f"unit_map: {len(macros)} macros, cells by unit: {listed} -> {args.png} ({columns} x {rows})")
    if args.mark:
        print(f"unit_map: {len(marked)} cells marked ({', '.join(args.mark)})")
        for prefix in args.mark:
            if not any(name.startswith(prefix) for name, *_ in components):
                print(f"unit_map: no cell name starts with {prefix}")
                return 1
    if len(macros) != 12:
        print(f"unit_map: expected 12 macros, found {len(macros)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
