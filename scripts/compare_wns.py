#!/usr/bin/env python3
"""Compare the worst setup slack of two endpoint tables (make timing-report)."""

import argparse
import csv
import sys


def worst(path):
    # An empty table means that no endpoint came under the report's bound, so
    # there is nothing to compare, not a slack of 0.
    try:
        with open(path, newline="") as text:
            rows = list(csv.DictReader(text, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"REFERENCE SLACK FAIL: {path} could not be read ({error.strerror})")
    try:
        slacks = [float(row["slack_ps"]) for row in rows]
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"REFERENCE SLACK FAIL: {path} has no slack_ps column of numbers")
    if not slacks:
        raise SystemExit(f"REFERENCE SLACK FAIL: {path} lists no endpoint")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="endpoints of the start database")
    parser.add_argument("after", help="endpoints of the changed database, timed with the same constraints")
    parser.add_argument("--max-loss-ps", type=float, required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    before = worst(args.before)
    after = worst(args.after)
    loss = before - after
    text = f"{args.label}WNS {after:.1f} ps against {before:.1f} ps, {loss:+.1f} ps lost, at most {args.max_loss_ps:.1f}"
    if loss > args.max_loss_ps:
        print(f"REFERENCE SLACK FAIL: {text}")
        return 1
    print(f"REFERENCE SLACK PASS: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
