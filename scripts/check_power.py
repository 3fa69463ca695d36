#!/usr/bin/env python3
"""Cells' power at the workload against a release's figure, from a power report."""

import argparse
import re
import sys

ROWS = ("sequential", "combinational", "clock tree", "cells", "SRAMs", "total")


def workload_groups(path):
    """The workload section's headline and group table, every row parsed."""
    with open(path) as text:
        lines = text.read().splitlines()
    headline = [line for line in lines if line.startswith("CELLS POWER workload ")]
    if len(headline) != 1:
        raise ValueError(f"{len(headline)} workload headlines")
    match = re.fullmatch(r"CELLS POWER workload (\d+\.\d+) mW", headline[0])
    if not match:
        raise ValueError(f"unread headline '{headline[0]}'")

    start = lines.index("Power by group, workload, mW") + 2
    table = {}
    for line in lines[start:start + len(ROWS)]:
        title, values = line[:16].strip(), line[16:].split()
        if title not in ROWS or title in table:
            raise ValueError(f"unread group row '{line}'")
        table[title] = float(values[-2] if title != "total" else values[-1])
    if len(table) != len(ROWS):
        raise ValueError(f"group rows {sorted(table)}, not {list(ROWS)}")
    parts = table["sequential"] + table["combinational"] + table["clock tree"]
    if abs(parts - table["cells"]) > 0.002 or abs(table["cells"] - float(match.group(1))) > 0.001:
        raise ValueError(f"groups add to {parts:.3f} mW, cells row {table['cells']:.3f}, headline {match.group(1)}")
    return table["cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--release-mw", type=float, required=True, help="the earlier release's cells' power at the workload")
    parser.add_argument("--release", required=True, help="name of that release, for the message")
    parser.add_argument("--change-pct", type=float, required=True,
                        help="largest change against that release, in percent (negative for a saving)")
    args = parser.parse_args()

    try:
        cells = workload_groups(args.report)
    except (OSError, ValueError, IndexError) as error:
        print(f"POWER CHECK FAIL: {args.report} could not be read: {error}")
        return 1
    limit = args.release_mw * (1 + args.change_pct / 100)
    change = 100 * (cells / args.release_mw - 1)
    verdict = "PASS" if cells <= limit else "FAIL"
    print(f"POWER CHECK {verdict}: cells {cells:.3f} mW at the workload, {change:+.1f}% against {args.release}'s "
          f"{args.release_mw:.3f} mW (at most {limit:.3f} mW)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
