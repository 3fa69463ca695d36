#!/usr/bin/env python3
"""Map of the static drop of one rail, from sign-off's NET.voltage.csv, as a PNG."""

import argparse
import csv
import struct
import zlib


def read_pins(path):
    """(x, y, volts) of every cell supply pin in the file."""
    pins = []
    with open(path) as text:
        for row in csv.DictReader(text):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        raise SystemExit(f"{path}: no pins")
    return pins


def colour(share):
    """Blue through green and yellow to red, for a share from 0 to 1."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: its drop is the voltage itself")
    parser.add_argument("--scale-pct", type=float, default=2.4, help="drop shown in full red, in percent of the supply")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    pins = read_pins(args.voltages)
    die_width, die_height = args.die
    width = args.width
    height = round(width * die_height / die_width)
    worst = [[None] * width for _ in range(height)]
    for x, y, volts in pins:
        drop = volts if args.ground else args.supply - volts
        column = min(int(x / die_width * width), width - 1)
        row = min(int((die_height - y) / die_height * height), height - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Spread each bin to its empty neighbours so rows without pins don't show as gaps.
    for _ in range(3):
        filled = [line[:] for line in worst]
        for row in range(height):
            for column in range(width):
                if worst[row][column] is not None:
                    continue
                near = [worst[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                        if 0 <= r < height and 0 <= c < width and worst[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        worst = filled

    full = args.supply * args.scale_pct / 100
    rows = []
    for line in worst:
        pixels = []
        for drop in line:
            pixels.extend((255, 255, 255) if drop is None else colour(drop / full))
        rows.append(pixels)
    write_png(args.png, width, height, rows)

    x, y, volts = max(pins, key=lambda pin: pin[2] if args.ground else -pin[2])
    drop = volts if args.ground else args.supply - volts
    print(f"{args.png}: worst drop {1000 * drop:.1f} mV ({100 * drop / args.supply:.2f}%) at ({x:.1f}, {y:.1f}) um; "
          f"full red at {args.scale_pct}%")


if __name__ == "__main__":
    main()
