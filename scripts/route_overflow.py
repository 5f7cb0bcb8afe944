#!/usr/bin/env python3
# ============================================================================
# route_overflow.py
# Per-layer overflow of a stage's last global route
# ============================================================================

"""Reads the final congestion report of the last global route in a stage
log and writes its overflow per layer. Exits 1 when the log holds no such
report or a line of it cannot be read, and 2 with --zero when any layer
overflows."""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def last_report(text):
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        return None
    return reports[-1]


def overflow_by_layer(report):
    table = {}
    for line in report.splitlines():
        line = line.strip()
        if not line or line.startswith("-") or line.startswith("Layer"):
            if table and line.startswith("Total"):
                break
            continue
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$", line)
        if not match:
            if table:
                break
            continue
        name = match.group(1)
        table[name] = int(match.group(7))
        if name == "Total":
            break
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="stage log")
    parser.add_argument("--csv", help="write layer,overflow rows here")
    parser.add_argument("--zero", action="store_true", help="fail on any overflow")
    args = parser.parse_args()

    report = last_report(open(args.log).read())
    if report is None:
        print(f"{args.log}: no final congestion report", file=sys.stderr)
        return 1
    table = overflow_by_layer(report)
    if "Total" not in table or not any(layer in table for layer in LAYERS):
        print(f"{args.log}: congestion table not read", file=sys.stderr)
        return 1
    layers = [layer for layer in LAYERS if layer in table]
    if sum(table[layer] for layer in layers) != table["Total"]:
        print(f"{args.log}: layers do not add up to the total", file=sys.stderr)
        return 1

    rows = [(layer, table[layer]) for layer in layers] + [("Total", table["Total"])]
    for layer, tracks in rows:
        print(f"{layer:10s} {tracks:6d}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("layer,overflow\n")
            for layer, tracks in rows:
                out.write(f"{layer},{tracks}\n")
    if args.zero and table["Total"] > 0:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
