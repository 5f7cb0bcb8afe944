#!/usr/bin/env python3
# ============================================================================
# lane_antenna.py
# Gate and diffusion areas of the lane's pins
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the lane's pin antenna areas into a copy of its abstract")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the lane")
parser.add_argument("--cell-lef", required=True, nargs="+", help="LEF of the cells placed in the lane")
parser.add_argument("--lef", required=True, help="abstract written by the flow")
parser.add_argument("--out", required=True, help="abstract with the areas")
parser.add_argument("--report", required=True, help="table of each pin's areas")
args = parser.parse_args()


def fail(message):
    sys.exit(f"lane_antenna: {message}")


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

# A pin with several layers carries the cumulative area at each, so the
# largest one is the pin's whole area
gate_area = {}
diff_area = {}
for name in args.cell_lef:
    macro = pin = None
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
                table = gate_area if words[0] == "ANTENNAGATEAREA" else diff_area
                key = (macro, pin)
                table[key] = max(table.get(key, 0.0), float(words[1]))

# ----------------------------------------------------------------------------
# Routed lane
# ----------------------------------------------------------------------------

with open(args.def_file) as def_file:
    text = def_file.read()


def section(keyword):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (keyword, keyword), text, re.M | re.S)
    if not match:
        fail(f"no {keyword} section in {args.def_file}")
    return match.group(1)


masters = {}
for statement in section("COMPONENTS").split(";"):
    words = statement.split()
    if len(words) >= 3 and words[0] == "-":
        masters[words[1]] = words[2]

directions = {}
for statement in section("PINS").split(";"):
    words = statement.split()
    if len(words) >= 2 and words[0] == "-" and "DIRECTION" in words:
        directions[words[1]] = words[words.index("DIRECTION") + 1]

# Each net's connections stand before its first option
pin_gate = {}
pin_diff = {}
pin_cells = {}
unknown = set()
for statement in section("NETS").split(";"):
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    ports = [pin for inst, pin in connections if inst == "PIN"]
    if not ports:
        continue
    gate = diff = 0.0
    cells = 0
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = masters.get(inst)
        if master is None:
            unknown.add(inst)
            continue
        gate += gate_area.get((master, pin), 0.0)
        diff += diff_area.get((master, pin), 0.0)
        cells += 1
    for port in ports:
        pin_gate[port] = gate
        pin_diff[port] = diff
        pin_cells[port] = cells

if unknown:
    fail(f"{len(unknown)} instances on pin nets are not in COMPONENTS, first {sorted(unknown)[0]}")

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Gate areas are stated for every layer, as sign-off counts them at the
# top. A diffusion area keeps the layer at which the abstract says the
# lane's own wire reaches the driver, since the top's lower wires are
# etched before it joins.
with open(args.lef) as lef:
    lines = lef.read().split("\n")

output = []
rows = []
pin = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        old = {"gate": None, "diff": None, "layer": None}
        written = False
        output.append(line)
        continue
    if pin is None:
        output.append(line)
        continue
    if words[:1] == ["ANTENNAGATEAREA"]:
        old["gate"] = float(words[1])
        continue
    if words[:1] == ["ANTENNADIFFAREA"]:
        old["diff"] = float(words[1])
        old["layer"] = words[3] if words[2:3] == ["LAYER"] else None
        continue
    if words[:1] == ["ANTENNAMODEL"]:
        continue
    if words[:1] in (["ANTENNAMAXAREACAR"], ["PORT"]) and not written:
        if pin not in pin_gate and directions.get(pin) != "INOUT":
            fail(f"pin {pin} has no net in {args.def_file}")
        if pin in pin_gate:
            diff = pin_diff[pin]
            gate = pin_gate[pin]
            if diff > 0:
                suffix = f" LAYER {old['layer']}" if old["layer"] else ""
                output.append(f"    ANTENNADIFFAREA {diff:.6f}{suffix} ;")
            if gate > 0 or words[0] == "ANTENNAMAXAREACAR":
                output.append("    ANTENNAMODEL OXIDE1 ;")
            if gate > 0:
                output.append(f"    ANTENNAGATEAREA {gate:.6f} ;")
            rows.append((pin, directions.get(pin, "?"), pin_cells[pin], gate, old["gate"], diff, old["diff"]))
        written = True
    if words[:2] == ["END", pin]:
        pin = None
    output.append(line)

missing = sorted(set(pin_gate) - {row[0] for row in rows})
if missing:
    fail(f"{len(missing)} pins of the DEF are not in {args.lef}, first {missing[0]}")

with open(args.out, "w") as lef:
    lef.write("\n".join(output))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def shown(value):
    return "-" if value is None else f"{value:.4f}"


changed = 0
with open(args.report, "w") as report:
    report.write(f"{'pin':<24} {'dir':<6} {'cells':>5} {'gate um2':>10} {'abstract':>10} {'diff um2':>10} {'abstract':>10}\n")
    for pin, direction, cells, gate, old_gate, diff, old_diff in sorted(rows):
        differs = abs(gate - (old_gate or 0.0)) > 1e-4 or abs(diff - (old_diff or 0.0)) > 1e-4
        changed += differs
        report.write(f"{pin:<24} {direction:<6} {cells:>5} {gate:>10.4f} {shown(old_gate):>10} "
                     f"{diff:>10.4f} {shown(old_diff):>10}{'  differs' if differs else ''}\n")
    inputs = sum(1 for row in rows if row[1] == "INPUT")
    outputs = sum(1 for row in rows if row[1] == "OUTPUT")
    bare_inputs = [row[0] for row in rows if row[1] == "INPUT" and row[3] == 0]
    bare_outputs = [row[0] for row in rows if row[1] == "OUTPUT" and row[5] == 0]
    report.write(f"\n{inputs} inputs, {outputs} outputs, {changed} pins differ from the flow's abstract\n")
    report.write(f"inputs without gate area: {' '.join(bare_inputs) or 'none'}\n")
    report.write(f"outputs without diffusion area: {' '.join(bare_outputs) or 'none'}\n")

print(f"lane_antenna: {len(rows)} pins written, {changed} differ from the flow's abstract")
if bare_outputs:
    fail(f"outputs without a driver's diffusion: {' '.join(bare_outputs)}")
