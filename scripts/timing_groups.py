#!/usr/bin/env python3
"""Failing setup endpoints by unit and by path group, and the worst paths."""

import argparse
import collections
import sys

COLUMNS = ["slack_ps", "start", "start_cell", "start_clock", "end", "end_cell", "end_clock", "depth", "cells"]
GROUPS = ["register to register", "SRAM reads", "SRAM writes", "inputs", "outputs", "clock-gate enables",
          "crossings", "resets"]
SRAMS = ("fakeram_256x64", "fakeram7_256x32")


def unit(pin):
    """Top-level unit of a pin, or the port itself."""
    if "/" not in pin:
        return "ports"
    return pin.split(".")[0].split("/")[0]


def group(row):
    """Path group of a failing endpoint."""
    end_pin = row["end"].rsplit("/", 1)[-1]
    if row["start_clock"] != row["end_clock"] and "-" not in (row["start_clock"], row["end_clock"]):
        return "crossings"
    if end_pin in ("RESETN", "SETN"):
        return "resets"
    if row["start_cell"] in SRAMS:
        return "SRAM reads"
    if row["end_cell"] in SRAMS:
        return "SRAM writes"
    if row["start_cell"] == "port":
        return "inputs"
    if row["end_cell"] == "port":
        return "outputs"
    if row["end_cell"].startswith("ICG"):
        return "clock-gate enables"
    return "register to register"


def read(path):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            row["slack_ps"] = float(row["slack_ps"])
            row["depth"] = int(row["depth"])
            rows.append(row)
    return rows


def table(title, rows, key, order=None):
    by = collections.defaultdict(list)
    for row in rows:
        by[key(row)].append(row["slack_ps"])
    names = [name for name in (order or []) if name in by] + sorted(set(by) - set(order or []))
    print(title)
    print(f"{'':24} {'WNS ps':>8} {'TNS ps':>10} {'failing':>8}")
    for name in names:
        slacks = by[name]
        failing = [slack for slack in slacks if slack < 0]
        print(f"{name:24} {min(slacks):8.1f} {sum(failing):10.1f} {len(failing):8d}")
    print()


def cell_summary(cells):
    counts = collections.Counter(cell.split("_ASAP7")[0] for cell in cells.split(",") if cell)
    return " ".join(f"{name}x{count}" if count > 1 else name for name, count in counts.most_common())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="table written by scripts/timing_groups.tcl")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    try:
        rows = read(args.endpoints)
    except (OSError, ValueError) as error:
        print(f"TIMING GROUPS FAIL: {error}")
        return 1

    failing = [row for row in rows if row["slack_ps"] < 0]
    wns = min((row["slack_ps"] for row in rows), default=0.0)
    print(f"setup: WNS {wns:.1f} ps, TNS {sum(row['slack_ps'] for row in failing):.1f} ps, "
          f"{len(failing)} failing endpoints\n")
    table("By unit of the endpoint", rows, lambda row: unit(row["end"]))
    table("By path group", rows, group, GROUPS)

    print(f"The {args.worst} worst endpoints")
    for row in sorted(rows, key=lambda row: row["slack_ps"])[:args.worst]:
        print(f"{row['slack_ps']:7.1f}  {group(row)}, depth {row['depth']}: {row['start']} -> {row['end']}")
        print(f"         {cell_summary(row['cells'])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
