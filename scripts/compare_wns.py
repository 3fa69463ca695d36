#!/usr/bin/env python3
"""Compare the worst setup slack of two timing reports (make timing-report)."""

import argparse
import re
import sys

LINE = re.compile(r"^setup: WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, ([0-9]+) failing endpoints$")


def worst(path):
    try:
        with open(path) as text:
            for line in text:
                found = LINE.match(line.strip())
                if found:
                    return float(found.group(1))
    except OSError as error:
        raise SystemExit(f"REFERENCE SLACK FAIL: {path} could not be read ({error.strerror})")
    raise SystemExit(f"REFERENCE SLACK FAIL: {path} has no setup summary line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="summary of the start database")
    parser.add_argument("after", help="summary of the changed database, timed with the same constraints")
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
