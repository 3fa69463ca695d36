#!/usr/bin/env python3
"""Write the design description of another main-clock rate, or of patched
sources, from design.json."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of the 1.188 GHz rate")
    parser.add_argument("output")
    parser.add_argument("--period-ns", type=float, required=True, help="main clock period")
    parser.add_argument("--sources", help="folder holding patched copies of rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as its plusargs")
    args = parser.parse_args()

    with open(args.source) as text:
        design = json.load(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        print(f"design_rate: {len(clocks)} clocks named clk in {args.source}")
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    # Patched copies keep the layout of rtl/ and tb/.
    if args.sources:
        folder = args.sources.rstrip("/")

        def moved(path):
            if path.startswith(("rtl/", "tb/")):
                return f"{folder}/{path}"
            return path

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"])
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            print(f"design_rate: the run {run} is there already")
            return 1
        design["bench"]["plusargs"].append(run)

    # Paths in the description count from the project's root.
    with open(args.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
