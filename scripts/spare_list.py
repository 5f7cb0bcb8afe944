#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cells of a routed level as CSV
# ============================================================================

import argparse
import csv
import re
import sys

TIE_PREFIX = "spare_tie_"
SPARE_PREFIX = "spare_"
TIE_FANOUT = 8

PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"spare_list: {message}")


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

# Signal pins of each cell, {macro: {pin: direction}}
def read_pins(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    cells[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    del cells[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    return cells


# Statements of a section, one string each, without the leading dash
def statements(handle, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        if stripped.startswith("- "):
            text = [stripped[2:]]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"the DEF ends inside {section}")


def read_def(path):
    units = None
    cells = {}
    nets = {}
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(handle, "COMPONENTS"):
                    parts = statement.split()
                    place = PLACEMENT.search(statement)
                    cells[parts[0]] = (parts[1], place.groups() if place else None)
            elif words[0] == "NETS":
                sections.add("NETS")
                for statement in statements(handle, "NETS"):
                    name = statement.split()[0]
                    # Wiring follows the first '+', and its points look like pins
                    head = statement[len(name):].split(" + ")[0]
                    nets[name] = [pair for pair in CONNECTION.findall(head) if pair[0] != "PIN"]
    if units is None or sections != {"COMPONENTS", "NETS"}:
        fail(f"{path} lacks its units, components or nets")
    return units, cells, nets


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level as CSV")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the output pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="spares that an ECO took, one 'instance<TAB>use' line each")
    args = parser.parse_args()

    # Spares that an ECO took are listed with their use. Every other spare
    # must still be free.
    used = {}
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                if line.strip():
                    name, _, use = line.rstrip("\n").partition("\t")
                    used[name.replace("\\", "")] = use
        if not used:
            fail(f"{args.used} lists no spare")

    masters = read_pins(args.lef)
    units, cells, nets = read_def(args.def_file)

    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins.setdefault(inst, {})[pin] = net

    problems = []
    rows = []
    tie_nets = {}
    for name, (master, place) in sorted(cells.items()):
        if not name.startswith(TIE_PREFIX):
            continue
        net = pins.get(name, {}).get("L_LO") or pins.get(name, {}).get("L_HI")
        if net is None:
            problems.append(f"{name} drives no net")
            continue
        loads = len(nets[net]) - 1
        if loads > TIE_FANOUT:
            problems.append(f"{name} drives {loads} pins, over {TIE_FANOUT}")
        tie_nets[net] = name

    for name, (master, place) in sorted(cells.items()):
        if not name.startswith(SPARE_PREFIX) or name.startswith(TIE_PREFIX):
            continue
        if master not in masters:
            problems.append(f"{name}: no LEF for {master}")
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        connected = pins.get(name, {})
        ties = set()
        x, y, orient = place
        if name.replace("\\", "") in used:
            outputs = [pin for pin, direction in masters[master].items() if direction != "INPUT" and pin in connected]
            if not outputs:
                problems.append(f"{name} is listed as used but drives no net")
            rows.append([name, master, f"{int(x) / units:.2f}", f"{int(y) / units:.2f}", orient, "",
                         used.pop(name.replace("\\", ""))])
            continue
        for pin, direction in sorted(masters[master].items()):
            net = connected.get(pin)
            if direction != "INPUT":
                if net is not None:
                    problems.append(f"{name}/{pin} drives {net}")
            elif net is None:
                problems.append(f"{name}/{pin} is open")
            elif net in tie_nets:
                ties.add(net)
            else:
                problems.append(f"{name}/{pin} is on {net}, not on a spare tie")
        rows.append([name, master, f"{int(x) / units:.2f}", f"{int(y) / units:.2f}", orient, " ".join(sorted(ties)), ""])

    for name in sorted(used):
        problems.append(f"{name} is listed as used but is no spare of {args.def_file}")
    if not rows:
        problems.append(f"no spare cell in {args.def_file}")
    for problem in problems[:20]:
        print(f"spare_list: {problem}", file=sys.stderr)
    if problems:
        fail(f"{len(problems)} problems in {args.def_file}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "tie_nets", "used_for"])
        writer.writerows(rows)
    flops = sum(1 for row in rows if "df" in row[1] and not row[6])
    taken = sum(1 for row in rows if row[6])
    print(f"spare_list: {len(rows) - taken} free spares ({flops} flops), {taken} used by the ECO, "
          f"{len(tie_nets)} ties, written to {args.out}")


if __name__ == "__main__":
    main()
