#!/usr/bin/env python3
# ============================================================================
# map_power.py
# Sign-off instance power mapped onto another layout
# ============================================================================

import argparse
import collections
import re
import sys


def read_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        sys.exit(f"map_power: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Map sign-off instance power onto another layout's DEF")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout to map onto")
    parser.add_argument("--out", required=True, help="instances.tsv to write")
    args = parser.parse_args()

    components = read_components(args.def_path)
    rows = {}
    by_cell = collections.defaultdict(list)
    with open(args.power) as handle:
        header = handle.readline()
        if not header.startswith("instance\tcell"):
            sys.exit(f"map_power: {args.power} has no instance and cell columns")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            values = [float(value) for value in fields[2:6]]
            rows[fields[0]] = (fields[1], values)
            by_cell[fields[1]].append(values)
    mean = {cell: [sum(column) / len(column) for column in zip(*values)] for cell, values in by_cell.items()}

    # An instance of the same name and cell keeps its power, any other takes
    # the mean of its cell, and a cell the power file lacks is counted
    counts = collections.Counter()
    with open(args.out, "w") as handle:
        handle.write(header)
        for name, cell in components.items():
            if name in rows and rows[name][0] == cell:
                values = rows[name][1]
                counts["kept"] += 1
            elif cell in mean:
                values = mean[cell]
                counts["cell mean"] += 1
            else:
                counts["no power"] += 1
                continue
            handle.write("\t".join([name, cell] + [repr(value) for value in values]) + "\n")
    print(f"map_power: {counts['kept']} instances kept, {counts['cell mean']} at their cell's mean, "
          f"{counts['no power']} of cells without power")


if __name__ == "__main__":
    main()
