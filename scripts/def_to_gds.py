#!/usr/bin/env python3
# ============================================================================
# def_to_gds.py
# Streams a DEF to GDS with its cells' layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
              "TopVia1": (125, 0), "TopVia2": (133, 0)}
DRAWN_DATATYPE = 0
PIN_DATATYPES = (2, 16)  # the kit's pin purpose, and the one of other flows' maps
LABEL_DATATYPE = 25


# ----------------------------------------------------------------------------
# Facts from the DEF and LEF text
# ----------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def_facts(path, lefs):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    masters = set(re.findall(r"^\s*- \S+ (\S+)", section(text, "COMPONENTS"), re.M))
    pins = {name.replace("\\", "") for name, body in re.findall(r"^\s*- (\S+) (.*?;)", section(text, "PINS"), re.S | re.M)
            if "+ LAYER" in body or "+ POLYGON" in body}

    defined = set(re.findall(r"^\s*- (\S+)", section(text, "VIAS"), re.M))
    for lef in lefs:
        defined |= set(re.findall(r"^\s*VIA\s+(\S+)", open(lef).read(), re.M | re.I))

    # Every name that follows a point of the wiring is a via
    vias = collections.Counter()
    wiring = section(text, "SPECIALNETS") + section(text, "NETS")
    point = r"\)\s+(?!(?:NEW|MASK|RECT|VIRTUAL|DO)\b)([A-Za-z_][^\s()+;]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
    for name, columns, rows in re.findall(point, wiring):
        vias[name] += int(columns or 1) * int(rows or 1)
    wires = len(re.findall(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW \w+", wiring))
    undefined = sorted(set(vias) - defined)
    return design, masters, pins, sum(vias.values()), undefined, wires


# ----------------------------------------------------------------------------
# Cell comparison
# ----------------------------------------------------------------------------

def digest(cell, memo):
    if cell.name not in memo:
        layout = cell.layout()
        shapes = {(info.layer, info.datatype, str(shape))
                  for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                  for shape in cell.shapes(index).each()}
        children = {(digest(instance.cell, memo), str(instance.cell_inst))
                    for instance in cell.each_inst()}
        memo[cell.name] = hash(frozenset(shapes | children))
    return memo[cell.name]


def differing_cells(layout, path):
    """Cells of path that the layout already defines, with other content."""
    incoming = db.Layout()
    incoming.read(path)
    own, theirs, found = {}, {}, []
    for cell in incoming.each_cell():
        if layout.has_cell(cell.name):
            present = layout.cell(cell.name)
            if not present.is_ghost_cell() and digest(present, own) != digest(cell, theirs):
                found.append(cell.name)
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells, read in this order")
    parser.add_argument("--tech", default=os.path.join(platform, "sg13g2.lyt"))
    parser.add_argument("--map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, args.map, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no file {path}")

    design, masters, pins, def_vias, undefined_vias, def_wires = read_def_facts(args.def_file, args.lef)
    print(f"{design}: {len(masters)} masters, {len(pins)} pins, {def_wires} wires, {def_vias} vias in the DEF")

    # Reader options
    # The technology reads every LEF that lies beside the DEF and takes its
    # relative paths from the DEF's folder, so every path is given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(args.map)
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_blockages = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    # Via cells are named after the design, so that a block's vias never meet
    # the like-named but different vias of the level above it
    via_prefix = f"{design}_via_"
    lefdef.via_cellname_prefix = via_prefix
    options.lefdef_config = lefdef

    # DEF and LEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(design):
        sys.exit(f"ERROR: the DEF gave no cell {design}")
    top = layout.cell(design)

    # The LEF views are emptied and marked as ghosts, which the cells'
    # layouts then fill, while a cell that one file already gave is kept
    for name in sorted(masters):
        if layout.has_cell(name):
            layout.cell(name).clear()
            layout.cell(name).ghost_cell = True

    # Cell layouts
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        differing = differing_cells(layout, path)
        if differing:
            sys.exit(f"ERROR: {path} redefines {len(differing)} cells: {' '.join(differing[:10])}")
        layout.read(path, gds_options)

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    failures = []

    # Every master has a layout
    missing = sorted(name for name in masters
                     if not layout.has_cell(name) or layout.cell(name).is_ghost_cell() or layout.cell(name).bbox().empty())
    ghosts = sorted(layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_ghost_cell() and layout.cell(index).name not in missing)
    if missing:
        failures.append(f"{len(missing)} cells have no layout: {' '.join(missing)}")
    if ghosts:
        failures.append(f"{len(ghosts)} cells below the top are not defined: {' '.join(ghosts[:20])}")

    # Vias of the DEF's wiring
    # The reader drops a via that it cannot build with no more than a warning.
    via_cells = collections.Counter()
    for instance in top.each_inst():
        if instance.cell.name.startswith(via_prefix):
            via_cells[instance.cell_index] += instance.cell_inst.size()
    placed_vias = sum(via_cells.values())
    cuts = {}
    for name, (number, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            cuts[name] = top.shapes(index).size() + sum(layout.cell(cell).shapes(index).size() * count
                                                         for cell, count in via_cells.items())
    print(f"vias: {placed_vias} placed of {def_vias} in the DEF; cuts "
          + " ".join(f"{name} {count}" for name, count in cuts.items()))
    if undefined_vias:
        failures.append(f"the DEF places vias that no DEF or LEF defines: {' '.join(undefined_vias[:10])}")
    if placed_vias < def_vias:
        failures.append(f"{def_vias - placed_vias} of the DEF's {def_vias} vias are missing")
    if def_wires and not sum(cuts.values()):
        failures.append(f"the DEF has {def_wires} wires, and the GDS has no cut on a via layer")

    # Every pin has its label, and drawn metal under it
    labels, bare = set(), []
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype == LABEL_DATATYPE:
            labels |= {shape.text.string for shape in top.shapes(index).each(db.Shapes.STexts)}
        if info.datatype in PIN_DATATYPES:
            drawn = layout.find_layer(info.layer, DRAWN_DATATYPE)
            pin_shapes = db.Region(top.shapes(index))
            if drawn is not None:
                pin_shapes -= db.Region(top.shapes(drawn))
            if not pin_shapes.is_empty():
                bare.append(f"{pin_shapes.count()} on {info.layer}/{info.datatype}")
    unlabelled = sorted(pins - labels)
    if unlabelled:
        failures.append(f"{len(unlabelled)} pins have no label: {' '.join(unlabelled[:20])}")
    if bare:
        failures.append(f"pin shapes lack drawn metal: {', '.join(bare)}")

    if failures:
        for failure in failures:
            print(f"ERROR: {failure}")
        sys.exit(1)

    # Output
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    top.write(args.out, save)
    print(f"wrote {args.out}: {len(masters)} cell layouts, {len(pins)} labelled pins")


if __name__ == "__main__":
    main()
