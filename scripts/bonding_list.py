#!/usr/bin/env python3
# ============================================================================
# bonding_list.py
# Bonding list of the chip from its routed DEF
# ============================================================================

import argparse
import math
import os
import re
import sys
import textwrap

PAD_COUNT = 64
SIDES = ("south", "east", "north", "west")
SUPPLY_USES = ("POWER", "GROUND")

# The seal ring is drawn by the kit's script when the GDS is written, so the
# DEF does not hold it. These insets from the die edge were measured on a
# ring that the script drew on a test outline.
SEAL_PASSIVATION = (25.0, 29.2)
SEAL_METAL = (32.2, 36.4)
SEAL_CORNER = 53.2

WRAPPER = re.compile(r"u_pad_(south|east|north|west)_(\d+)_(\w+)$")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BOND_PIN = re.compile(r"\(\s*(\S+)\.u_bond\s+\S+\s*\)")
ROTATED = ("E", "W", "FE", "FW")


def fail(message):
    sys.exit(f"bonding_list: {message}")


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------

def read_def(path):
    design = units = die = None
    statements = []
    bond_nets = {}
    uses = {}
    section = statement = net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # Pad wrapper components, joined over their lines
            if section == "COMPONENTS":
                if text.startswith("- "):
                    statement = [text] if text.split()[1].startswith("u_pad_") else None
                elif statement is not None:
                    statement.append(text)
                if statement is not None and text.endswith(";"):
                    statements.append(" ".join(statement))
                    statement = None
                continue

            # Nets of the bond pads
            if text.startswith("- "):
                net = text.split()[1]
            if "u_bond" in text:
                for wrapper in BOND_PIN.findall(text):
                    bond_nets.setdefault(wrapper, set()).add(net)
            if "+ USE " in text:
                uses[net] = text.split("+ USE ")[1].split()[0]

    if units is None or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    xs, ys = die[0::2], die[1::2]
    box = [value / units for value in (min(xs), min(ys), max(xs), max(ys))]
    return design, units, box, statements, bond_nets, uses


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def placed_box(placement, size, units):
    width, height = size
    if placement.group(3) in ROTATED:
        width, height = height, width
    left = int(placement.group(1)) / units
    bottom = int(placement.group(2)) / units
    return (left, bottom, left + width, bottom + height)


def edge_distances(box, die):
    return {"south": box[1] - die[1], "west": box[0] - die[0],
            "north": die[3] - box[3], "east": die[2] - box[2]}


def collect_wrappers(statements):
    wrappers = {}
    for statement in statements:
        fields = statement.split()
        name, master = fields[1], fields[2]
        wrapper, leaf = name.split(".")[0], name.split(".")[-1]
        if not WRAPPER.match(wrapper):
            fail(f"pad wrapper {wrapper} is not named u_pad_<side>_<nn>_<name>")
        parts = wrappers.setdefault(wrapper, {"u_cell": [], "u_bond": []})
        if leaf in parts:
            parts[leaf].append((master, PLACEMENT.search(statement)))
    return wrappers


def build_pads(wrappers, sizes, units, die, bond_nets, uses):
    pads = []
    for wrapper, parts in sorted(wrappers.items()):
        if not parts["u_bond"]:
            fail(f"{wrapper} has no bond pad (u_bond)")
        if not parts["u_cell"]:
            fail(f"{wrapper} has no pad cell (u_cell)")
        if len(parts["u_bond"]) > 1 or len(parts["u_cell"]) > 1:
            fail(f"{wrapper} has more than one bond pad or pad cell")
        cell, cell_placement = parts["u_cell"][0]
        bond, placement = parts["u_bond"][0]
        if placement is None or cell_placement is None:
            fail(f"{wrapper} is not placed")
        for master in (bond, cell):
            if master not in sizes:
                fail(f"no LEF size for {master}")
        nets = bond_nets.get(wrapper, set())
        if len(nets) != 1:
            fail(f"{wrapper}.u_bond is on {len(nets)} nets, not one")
        net = nets.pop()
        box = placed_box(placement, sizes[bond], units)

        # The side in the name must be the die edge nearest the bond pad,
        # and the bond pad must lie outside its cell
        edges = edge_distances(box, die)
        side = WRAPPER.match(wrapper).group(1)
        if min(edges, key=edges.get) != side:
            fail(f"{wrapper} lies nearest the {min(edges, key=edges.get)} edge")
        depth = box[3] - box[1] if side in ("south", "north") else box[2] - box[0]
        if edge_distances(placed_box(cell_placement, sizes[cell], units), die)[side] < edges[side] + depth:
            fail(f"{wrapper}: the bond pad is not between its pad cell and the die edge")

        pads.append({"wrapper": wrapper, "side": side, "net": net, "cell": cell,
                     "supply": uses.get(net) in SUPPLY_USES, "edge": edges[side],
                     "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2})
    return pads


# Counter-clockwise from the south-west corner
def number_pads(pads):
    along = {"south": lambda pad: pad["x"], "east": lambda pad: pad["y"],
             "north": lambda pad: -pad["x"], "west": lambda pad: -pad["y"]}
    ordered = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=along[side])
        for pad, following in zip(row, row[1:] + [None]):
            pad["pitch"] = None if following is None else \
                math.hypot(following["x"] - pad["x"], following["y"] - pad["y"])
        ordered += row
    for number, pad in enumerate(ordered, 1):
        pad["number"] = number
    return ordered


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def side_rows(pads):
    rows = []
    for side in SIDES:
        row = [pad for pad in pads if pad["side"] == side]
        pitches = [pad["pitch"] for pad in row if pad["pitch"] is not None]
        low, high = (min(pitches), max(pitches)) if pitches else (None, None)
        pitch = "" if low is None else um(low) if low == high else f"{um(low)} to {um(high)}"
        rows.append([side.capitalize(), len(row), sum(pad["supply"] for pad in row),
                     pitch, um(min(pad["edge"] for pad in row))])
    return rows


# Numbers stay on one line with their units
def paragraph(text, bullet=False):
    text = text.replace(" um", "\x00um")
    if bullet:
        lines = textwrap.wrap(text, 78, initial_indent="* ", subsequent_indent="  ")
    else:
        lines = textwrap.wrap(text, 78) + [""]
    return [line.replace("\x00", " ") for line in lines]


def render(design, die, bond_size, pads, def_name):
    rule = ".. " + "=" * 76
    width, height = die[2] - die[0], die[3] - die[1]
    outline = f"a {width:,.1f} um square die" if width == height else f"a {width:,.1f} x {height:,.1f} um die"
    pitches = [pad["pitch"] for pad in pads if pad["pitch"] is not None]
    least_pitch = min(pitches)
    tightest = sorted({pad["side"] for pad in pads if pad["pitch"] == least_pitch}, key=SIDES.index)
    least_edge = min(pad["edge"] for pad in pads)

    lines = [
        rule,
        ".. bonding.rst",
        ".. Bond pads of the scanner chip",
        rule,
        "",
        f".. Generated by scripts/bonding_list.py from {def_name}. Do not edit,",
        ".. run make bonding again.",
        "",
        "============================",
        "Olavarria-SCN Bonding List",
        "============================",
        "",
        "1. Design",
        "=========",
        "",
    ]
    lines += paragraph(
        f"Olavarria-SCN is an LTE-M and NB-IoT scanner chip in IHP SG13G2 on {outline}. "
        f"It is wire-bonded through a ring of {len(pads)} pads, each a kit I/O cell with a "
        f"{um(bond_size[0])} x {um(bond_size[1])} um bond pad between the cell and the die edge. "
        f"The positions below are those of the routed layout of ``{design}``.")

    lines += ["2. Pads", "=======", ""]
    lines += paragraph(
        "The pads are numbered counter-clockwise from the south-west corner, so the south "
        "side is counted west to east, the east side south to north, the north side east "
        "to west and the west side north to south. Every pad is listed below with its "
        "signal or supply rail, its pad cell and the centre of its bond pad, taken from "
        "the south-west corner of the die. The pitch is the distance between centres to "
        "the next pad on the same side.")
    lines += table(["Pad", "Side", "Signal or rail", "Pad cell", "X (um)", "Y (um)", "Pitch (um)"],
                   [[pad["number"], pad["side"].capitalize(), pad["net"], pad["cell"],
                     um(pad["x"]), um(pad["y"]), "" if pad["pitch"] is None else um(pad["pitch"])]
                    for pad in pads])

    lines += ["", "3. Die and seal ring", "====================", ""]
    lines += paragraph(
        f"The die outline is the DIEAREA of the layout, from ({um(die[0])}, {um(die[1])}) to "
        f"({um(die[2])}, {um(die[3])}) um. The seal ring is not part of the layout. It is "
        "added when the GDS is written, by the kit's seal ring script on this same outline, "
        "so its outer boundary is the die edge. Along each side its passivation ring lies "
        f"{um(SEAL_PASSIVATION[0])} to {um(SEAL_PASSIVATION[1])} um inside the die edge and "
        f"its metal and via rings {um(SEAL_METAL[0])} to {um(SEAL_METAL[1])} um inside. At "
        f"the corners the rings turn in 45-degree steps within {um(SEAL_CORNER)} um of both "
        "edges.")
    lines += paragraph(
        "The sides are summarized below. The edge distance is taken from the outer edge of "
        "the bond pads to the die edge, so no bond pad comes nearer than "
        f"{um(least_edge - SEAL_METAL[1])} um to the metal of the seal ring.")
    lines += table(["Side", "Pads", "Supply pads", "Pitch (um)", "Edge distance (um)"], side_rows(pads))

    lines += ["", "4. Board and package", "====================", ""]
    lines += paragraph(
        "The pinout of the scanner chip that this part replaces is not among the project's "
        "documents, so this list has not been compared with it. The south edge order, both "
        "sample ports between two I/O supply pairs, is the one chosen in the Olavarria-SCN "
        "Specification, section 8.1 Pads. Before the board and the package substrate are "
        "reused, the following must be checked:")
    lines += paragraph(
        f"the pad pitch, {um(least_pitch)} um at the least on the {' and '.join(tightest)} "
        "side, against the bonding rules of the package", bullet=True)
    lines += paragraph(
        "the placement of the supply pads against the supply rings of the substrate and "
        "the supply pins of the board", bullet=True)
    lines += paragraph(
        "the order of the sample pads (data, DCLK and frame of both ports) against the "
        "routing of the board from the two transceivers", bullet=True)
    lines += [""]
    lines += paragraph(
        "The ball assignment of the package is not given in the project's documents and "
        "is left to the package.")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the bonding list of the chip from its routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    design, units, die, statements, bond_nets, uses = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    wrappers = collect_wrappers(statements)
    if len(wrappers) != PAD_COUNT:
        fail(f"{len(wrappers)} pad wrappers in {args.def_path}, not {PAD_COUNT}")
    pads = number_pads(build_pads(wrappers, sizes, units, die, bond_nets, uses))

    bond_sizes = {sizes[parts["u_bond"][0][0]] for parts in wrappers.values()}
    if len(bond_sizes) != 1:
        fail("the bond pads are not all of one size")
    bond_size = bond_sizes.pop()
    text = render(design, die, bond_size, pads, os.path.basename(args.def_path))
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"bonding_list: {len(pads)} pads written to {args.out}")


if __name__ == "__main__":
    main()
