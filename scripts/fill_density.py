#!/usr/bin/env python3
# ============================================================================
# fill_density.py
# Fill density and seal ring table from a sign-off run
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

START = ".. density table start"
END = ".. density table end"

# Density rules of the kit's deck by layer
LAYER_RULES = {
    "Activ": r"AFil\.",
    "GatPoly": r"GFil\.",
    "Metal1": r"M1\.[jk]$|M1Fil\.|Slt\.i_M1$",
    "Metal2": r"M2\.[jk]$|M2Fil\.|Slt\.i_M2$",
    "Metal3": r"M3\.[jk]$|M3Fil\.|Slt\.i_M3$",
    "Metal4": r"M4\.[jk]$|M4Fil\.|Slt\.i_M4$",
    "Metal5": r"M5\.[jk]$|M5Fil\.|Slt\.i_M5$",
    "TopMetal1": r"TM1\.[cd]$|Slt\.i_TM1$",
    "TopMetal2": r"TM2\.[cd]$|Slt\.i_TM2$",
    "LBE": r"LBE\.",
}

DENSITY = re.compile(r":\s*(\w+)\s+Density %\s*=\s*([\d.]+)%\s*\[(.*?)\]")
LIMIT = re.compile(r"(Min|Max)\s*=\s*([\d.]+)%")
POLYGONS = re.compile(r":\s*(edgeseal_drw|edgeseal_bound) has (\d+) polygons")
CATEGORY = re.compile(r"<category>'?([^<']+)'?</category>")


def fail(message):
    sys.exit(f"fill_density: {message}")


parser = argparse.ArgumentParser(description="Write the fill density table of a sign-off run into a document")
parser.add_argument("--run", required=True, help="sign-off output folder of the chip")
parser.add_argument("--doc", required=True, help="document holding the table between its two markers")
args = parser.parse_args()

if not os.path.isfile(args.doc):
    fail(f"{args.doc} is missing")
with open(args.doc, encoding="utf-8") as doc:
    document = doc.read()
if document.count(START) != 1 or document.count(END) != 1:
    fail(f"{args.doc} must hold each of the lines '{START}' and '{END}' once")

drc = os.path.join(args.run, "drc")
log_name = os.path.join(drc, "density.log")
markers_name = os.path.join(drc, "density.lyrdb")
for name in (log_name, markers_name):
    if not os.path.isfile(name):
        fail(f"{name} is missing; the run must include the density deck")

# ----------------------------------------------------------------------------
# Density report
# ----------------------------------------------------------------------------

with open(log_name, encoding="utf-8", errors="replace") as log:
    log_text = log.read()
if "completed in" not in log_text:
    fail(f"{log_name} has no end; the density run did not finish")

layers = {}
for layer, value, bounds in DENSITY.findall(log_text):
    limits = dict(LIMIT.findall(bounds))
    layers[layer] = (float(value), limits.get("Min"), limits.get("Max"))
missing = [layer for layer in LAYER_RULES if layer not in layers]
if missing:
    fail(f"{log_name} gives no density for {' '.join(missing)}")

polygons = {name: int(count) for name, count in POLYGONS.findall(log_text)}
if "edgeseal_bound" not in polygons:
    fail(f"{log_name} does not count the seal ring's boundary")

with open(markers_name, encoding="utf-8") as markers:
    categories = CATEGORY.findall(markers.read().split("<items>", 1)[-1])
counts = {layer: 0 for layer in LAYER_RULES}
other = []
for category in categories:
    layer = next((name for name, rule in LAYER_RULES.items() if re.match(rule, category)), None)
    if layer:
        counts[layer] += 1
    else:
        other.append(category)

# The main deck's logs also count the seal ring's drawn shapes
drawn = None
for name in ("back.log", "front.log", "wells.log"):
    path = os.path.join(drc, name)
    if os.path.isfile(path):
        with open(path, encoding="utf-8", errors="replace") as log:
            found = re.search(r"edgeseal_drw has (\d+) polygons", log.read())
        if found:
            drawn = int(found.group(1))
            break

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rows = []
for layer in LAYER_RULES:
    value, low, high = layers[layer]
    inside = (low is None or value >= float(low)) and (high is None or value <= float(high))
    rows.append((layer, f"{value:.2f}", low or "-", high or "-", str(counts[layer]),
                 "met" if inside and counts[layer] == 0 else "missed"))

header = ("Layer", "Density (%)", "Min (%)", "Max (%)", "Markers", "Result")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = " ".join("=" * width for width in widths)


def line(cells):
    return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


run = os.path.normpath(args.run)
boundary = polygons["edgeseal_bound"]
if boundary == 0 or drawn == 0:
    seal = "absent"
elif boundary == 1:
    seal = "present"
else:
    seal = "ambiguous"
drawn_text = (f"{drawn} drawn EdgeSeal shape{'s' if drawn != 1 else ''}" if drawn is not None
              else "no count of drawn EdgeSeal shapes, since the main deck's logs are missing")
paragraphs = [
    f"The densities below are those that the kit's density deck reported in the sign-off run "
    f"``{run}``, over the whole die. A marker is a window or plate of the deck's own rules that "
    f"failed on that layer.",
    f"The seal ring is {seal}: the run found {boundary} EdgeSeal boundary "
    f"polygon{'s' if boundary != 1 else ''} and {drawn_text}.",
]
if other:
    paragraphs.append(f"The deck also marked {len(other)} shapes under other rules: {' '.join(sorted(set(other)))}.")
table = [rule, line(header), rule, *[line(row) for row in rows], rule]
text = [START, "", textwrap.fill(paragraphs[0], 78), "", *table]
for paragraph in paragraphs[1:]:
    text += ["", textwrap.fill(paragraph, 78)]
text += ["", END]

before, rest = document.split(START, 1)
after = rest.split(END, 1)[1]
with open(args.doc, "w", encoding="utf-8") as doc:
    doc.write(before + "\n".join(text) + after)

missed = [row[0] for row in rows if row[5] == "missed"]
print(f"fill_density: {len(rows)} layers from {run}, seal ring {seal}, "
      f"{'missed on ' + ' '.join(missed) if missed else 'every layer within its limits'}")
if missed or seal != "present" or other:
    sys.exit(1)
