#!/usr/bin/env python3
# ============================================================================
# fill_gds.py
# Density fill in a layout's top cell
# ============================================================================

import argparse
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers, rules and patterns (um)
# ----------------------------------------------------------------------------

EDGE_SEAL = (39, 0)
BOND_PAD = (41, 0)
OUTLINE = (189, 4)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21)]
FILL_DATATYPE = 22

SEAL_MARGIN = 6.0        # fill inside the seal ring, past Seal.b (4.9)
SEAL_TO_CELL = 7.5       # Pad.d, from a bond pad to the seal ring
EDGE_MARGIN = 1.0        # inside a block's outline
MACRO_SIZE = 50.0        # smaller side above which a cell counts as a macro
TILE = 250.0

# An Activ square under a GatPoly bar that runs across the footprint, as in
# the kit's own fill. The bar's ends pass the square by 0.5 (GFil.j asks
# 0.18), and the bars of neighbouring footprints join into stripes. Both keep
# 1.5 from every cell's outline, past GFil.d, GFil.e, AFil.c and AFil.d (1.1
# at most). Activ covers 64 % of a footprint, below AFil.g3 (65 %).
CELL_SPACE = 1.5
FRONT_END_PITCH = (5.0, 5.0)
ACTIV_BOX = (0.5, 0.5, 4.5, 4.5)
GATPOLY_BOX = (0.0, 1.6, 5.0, 3.4)

# Each metal: layer, space to drawn metal (MFil.c 0.42, TM1Fil.c 3.0), space
# to TRANS (MFil.d, TM1Fil.d), then the fill shapes with their pitches, in the
# order in which they go in. Bars take what the squares leave, along the
# layer's routing direction so that they fit between wires, and small squares
# take the rest. Metal1's bars lie between two rails (3.78 apart) where no
# cell stands. The pitches leave 0.45 or more between fill shapes (MFil.b
# 0.42), and 3.2 on the top metals (TM1Fil.b 3.0).
SQUARE = ((3.5, 3.5), (5.0, 5.0))
ACROSS = [((2.0, 4.0), (2.45, 4.45)), ((1.0, 4.0), (1.45, 4.45)), ((1.0, 2.0), (1.45, 2.45))]
ALONG = [((4.0, 2.0), (4.45, 2.45)), ((4.0, 1.0), (4.45, 1.45)), ((2.0, 1.0), (2.45, 1.45))]
SMALL = ((1.0, 1.0), (1.45, 1.45))
TOP_SQUARE = ((7.0, 7.0), (10.2, 10.2))
METALS = {
    "Metal1":    (8,   0.45, 1.0, [SQUARE, ((4.5, 1.8), (5.0, 2.3)), SMALL]),
    "Metal2":    (10,  0.45, 1.0, [SQUARE, *ACROSS, SMALL]),
    "Metal3":    (30,  0.45, 1.0, [SQUARE, *ALONG, SMALL]),
    "Metal4":    (50,  0.45, 1.0, [SQUARE, *ACROSS, SMALL]),
    "Metal5":    (67,  0.45, 1.0, [SQUARE, *ALONG, SMALL]),
    "TopMetal1": (126, 3.1,  4.9, [TOP_SQUARE]),
    "TopMetal2": (134, 3.1,  4.9, [TOP_SQUARE]),
}

# Squares go only where the free area is this wide open, such as the ring
# outside the core. Among the routed wires a fixed grid of squares leaves
# most gaps empty, where bars set on each gap's own grid fit.
OPEN_WIDTH = 20.0

# Each footprint may reach this far past the free area, since its shape
# keeps at least as much inside it. Fill shapes then stand 0.45 apart
# (MFil.b 0.42) and as far from drawn metal as the free area allows. No
# gap in the free area is narrower than twice this, so none is bridged.
OVERHANG = 0.225


def log(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def layer(layout, pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.layer(*pair)


def all_shapes(layout, cell, pairs, skipped=()):
    shapes = db.RecursiveShapeIterator(layout, cell, [layer(layout, pair) for pair in pairs])
    if skipped:
        shapes.unselect_cells(list(skipped))
    return shapes


def centred(size, pitch):
    return ((pitch[0] - size[0]) / 2, (pitch[1] - size[1]) / 2, (pitch[0] + size[0]) / 2, (pitch[1] + size[1]) / 2)


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for pair, box in boxes:
        cell.shapes(layer(layout, pair)).insert(db.DBox(*box).to_itype(layout.dbu))
    return cell


def free_area(layout, frame, blocked, shapes, space, threads):
    """The frame less the blocked region and the shapes grown by space, worked out in tiles."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = frame.bbox().to_dtype(layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(space + 1.0, space + 1.0)
    processor.input("frame", frame)
    processor.input("blocked", blocked)
    processor.input("shapes", shapes)
    free = db.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, (frame & _tile) - blocked - shapes.sized({round(space / layout.dbu)}))")
    processor.execute("free area")
    return free.merged()


def place(top, region, cell, pitch, remaining=None):
    """Fills the region with the cell on a grid that each polygon sets for itself; returns the count.

    Footprints never overlap, so their shapes keep the margins that the
    footprint leaves around them, whichever grid each stands on.
    """
    footprint = db.DBox(0, 0, *pitch).to_itype(top.layout().dbu)
    top.fill_region(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                    None, remaining, db.Vector(0, 0), None)
    return sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seal-ring", action="store_true", help="the layout must hold a seal ring, clear of every cell")
    parser.add_argument("--top-metal", choices=list(METALS), default=list(METALS)[-1],
                        help="the highest metal to fill; a block fills only what its abstract blocks")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"ERROR: {args.gds} has {len(tops)} top cells, and fill needs exactly one")
    top, dbu = tops[0], layout.dbu

    # Fill frame
    seal = db.Region(all_shapes(layout, top, [EDGE_SEAL])).merged()
    if not seal.is_empty():
        inside = seal.holes()
        frame = inside.sized(-round(SEAL_MARGIN / dbu))
        log(f"{top.name}: inside the seal ring, {frame.bbox().to_dtype(dbu)}")
    elif args.seal_ring:
        sys.exit(f"ERROR: {args.gds} has no seal ring")
    else:
        outline = db.Region(top.shapes(layer(layout, OUTLINE)))
        frame = (outline if not outline.is_empty() else db.Region(top.bbox())).sized(-round(EDGE_MARGIN / dbu))
        log(f"{top.name}: inside the outline, {frame.bbox().to_dtype(dbu)}")
    if frame.is_empty():
        sys.exit("ERROR: nothing to fill")

    # Seal ring against the pads
    if not seal.is_empty():
        clear = inside.sized(-round(SEAL_TO_CELL / dbu))
        cells = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.bbox(layer(layout, EDGE_SEAL)).empty()])
        outside = cells.merged() - clear
        if not outside.is_empty():
            sys.exit(f"ERROR: cells come within {SEAL_TO_CELL} um of the seal ring or beyond it, at "
                     + " ".join(str(shape.bbox().to_dtype(dbu)) for shape in list(outside.each())[:5]))
        hole, extent = inside.bbox(), cells.bbox()
        gap = min(extent.left - hole.left, extent.bottom - hole.bottom, hole.right - extent.right, hole.top - extent.top) * dbu
        log(f"cells stand {gap:.1f} um inside the seal ring's inner edge")

    # Cells and macros
    # A macro is left unfilled on each metal that it draws itself, and its own
    # shapes are then never read, which spares flattening pads and memories.
    # Nothing is filled under a bond pad.
    front_end = [layer(layout, pair) for pair in FRONT_END]
    outlines, macros, pads, kinds = db.Region(), {}, db.Region(), {}
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in kinds:
            cell = instance.cell
            devices = any(not cell.bbox(each).empty() for each in front_end) and cell.bbox(layer(layout, EDGE_SEAL)).empty()
            large = min(cell.dbbox().width(), cell.dbbox().height()) > MACRO_SIZE
            kinds[index] = (devices, devices and large, not cell.bbox(layer(layout, BOND_PAD)).empty())
        has_devices, is_macro, is_pad = kinds[index]
        if has_devices:
            outlines.insert(instance.bbox())
        if is_macro:
            macros.setdefault(index, []).append(instance.bbox())
        if is_pad:
            pads.insert(instance.bbox())
    log(f"{outlines.count()} cells, {sum(len(boxes) for boxes in macros.values())} of them macros, {pads.count()} bond pads")

    # Activ and GatPoly
    loose = db.RecursiveShapeIterator(layout, top, front_end)
    loose.max_depth = 0
    blocked = outlines + pads + db.Region(loose) + db.Region(all_shapes(layout, top, [TRANS], macros.keys()))
    region = frame - blocked.sized(round(CELL_SPACE / dbu))
    pair = fill_cell(layout, f"{top.name}_fill_front_end",
                     [((1, FILL_DATATYPE), ACTIV_BOX), ((5, FILL_DATATYPE), GATPOLY_BOX)])
    log(f"Activ and GatPoly: {place(top, region, pair, FRONT_END_PITCH)} squares under bars")

    # Metals
    for name in list(METALS)[:list(METALS).index(args.top_metal) + 1]:
        number, space, trans_space, shapes = METALS[name]
        drawn = [(number, 0), (number, 2), (number, 23), (number, 24)]
        blocked = pads.dup()
        for index, boxes in macros.items():
            if any(not layout.cell(index).bbox(layer(layout, each)).empty() for each in drawn):
                blocked.insert(boxes)
        blocked = blocked.sized(round(space / dbu))
        blocked += db.Region(all_shapes(layout, top, [TRANS], macros.keys())).sized(round(trans_space / dbu))
        blocked += db.Region(all_shapes(layout, top, [NO_METAL_FILL]))
        region = free_area(layout, frame, blocked, all_shapes(layout, top, drawn, macros.keys()), space, args.threads)

        counts = []
        for at, (size, pitch) in enumerate(shapes):
            cell = fill_cell(layout, f"{top.name}_fill_{name}_{at}", [((number, FILL_DATATYPE), centred(size, pitch))])
            overhang = round(min(OVERHANG, (pitch[0] - size[0]) / 2, (pitch[1] - size[1]) / 2) / dbu)
            if len(shapes) > 1 and at == 0:
                half = round(OPEN_WIDTH / 2 / dbu)
                target = region.sized(-half).sized(half) & region
                rest = region - target
            else:
                target, rest = region, db.Region()
            left = db.Region()
            counts.append(place(top, target.sized(overhang), cell, pitch, left))
            region = (left.sized(-overhang) & target) + rest
        log(f"{name}: {' + '.join(map(str, counts))} shapes")

    # Output
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
