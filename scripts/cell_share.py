#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or a netlist."""

import argparse
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_from_def(path):
    with open(path) as text:
        content = text.read()
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", content, re.S | re.M)
    if not match:
        raise ValueError(f"no COMPONENTS section in {path}")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def masters_from_verilog(path):
    masters = []
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
            if match:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, in percent")
    args = parser.parse_args()

    masters = masters_from_def(args.design) if args.design.endswith(".def") else masters_from_verilog(args.design)
    counts = {name: 0 for name in FLAVOURS.values()}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match or master.startswith(PHYSICAL):
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"SLVT SHARE FAIL no standard cells found in {args.design}")
        return 2

    for name, count in counts.items():
        print(f"{name:5s} {count:7d} {100.0 * count / total:6.2f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT SHARE {verdict} {share:.2f}% of {total} cells, limit {args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SLVT SHARE FAIL could not run: {error!r}")
        sys.exit(2)
