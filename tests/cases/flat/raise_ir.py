#!/usr/bin/env python3
"""Copy a sign-off report with its static IR drop figure raised by some points."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: raise_ir.py REPORT OUTPUT POINTS")
    source, output, points = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if not isinstance(figures.get("ir_drop_pct"), (int, float)):
        sys.exit(f"raise_ir.py: {source} has no ir_drop_pct figure")
    figures["ir_drop_pct"] += points
    with open(output, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"raise_ir.py: ir_drop_pct {figures['ir_drop_pct']:.3f} in {output}")


if __name__ == "__main__":
    main()
