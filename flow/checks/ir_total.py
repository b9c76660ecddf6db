#!/usr/bin/env python3
"""Static IR drop of the partition and the top added together, from each level's sign-off report."""
import json
import sys

LIMIT_PCT = 3.0


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"IR TOTAL CANNOT RUN: {path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"IR TOTAL CANNOT RUN: {path} has no ir_drop_pct figure")
    print(f"ir drop {report.get('top', '?'):9s} {figure:.3f}% from {path}")
    return float(figure)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_total.py PORT_REPORT TOP_REPORT")
    total = level_drop(sys.argv[1]) + level_drop(sys.argv[2])
    print(f"ir drop both levels {total:.3f}%, limit {LIMIT_PCT:.1f}%")
    if total > LIMIT_PCT:
        print(f"FAIL static IR drop of both levels {total:.3f}% is above {LIMIT_PCT:.1f}%")
        sys.exit(1)
    print("IR TOTAL PASS")


if __name__ == "__main__":
    main()
