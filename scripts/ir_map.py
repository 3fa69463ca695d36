#!/usr/bin/env python3
"""Draw a rail's static IR drop from sign-off's voltage table as a PNG map."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    """(x, y, drop in mV) of every cell terminal in the table."""
    points = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = supply - voltage if not ground else voltage
            points.append((float(row["X location"]), float(row["Y location"]), 1000.0 * drop))
    if not points:
        raise SystemExit(f"ir_map: no terminals in {path}")
    return points


def colour(fraction):
    """Blue through green and yellow to red as the drop rises to the scale's top."""
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    """pixels: rows from the top, each a list of (r, g, b)."""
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
    parser.add_argument("table", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=0.63, help="rail voltage, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
    parser.add_argument("--scale-mv", type=float, default=15.12, help="drop at the top of the colour scale")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    args = parser.parse_args()

    points = read_drops(args.table, args.supply, args.ground)
    columns = int(args.die[0] / args.um_per_pixel) + 1
    rows = int(args.die[1] / args.um_per_pixel) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(max(int(x / args.um_per_pixel), 0), columns - 1)
        row = min(max(int(y / args.um_per_pixel), 0), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Empty bins take the worst neighbour within a few pixels, so rows of
    # terminals read as areas; bins with none stay white (macros, keep-out).
    reach = 3
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            value = worst[row][column]
            if value is None:
                near = [worst[r][c]
                        for r in range(max(row - reach, 0), min(row + reach + 1, rows))
                        for c in range(max(column - reach, 0), min(column + reach + 1, columns))
                        if worst[r][c] is not None]
                value = max(near) if near else None
            line.append((255, 255, 255) if value is None else colour(value / args.scale_mv))
        pixels.append(line)
    write_png(args.png, columns, rows, pixels)

    drops = sorted(drop for _, _, drop in points)
    print(f"ir_map: {len(points)} terminals, worst {drops[-1]:.2f} mV, "
          f"mean {sum(drops) / len(drops):.2f} mV, scale 0 to {args.scale_mv:.2f} mV -> {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
