#!/usr/bin/env python3
# ============================================================================
# gds_layer_diff.py
# Layers that differ between two GDS files
# ============================================================================

import argparse
import hashlib
import re
import sys
import time

import klayout.db as db

# Layers of the metal masks: the metals and the vias between them, with
# every purpose (drawing, pin, text, fill). Any other layer is a base layer.
METAL_MASKS = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])\.")


def read_names(path):
    text = open(path).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
    if not names:
        sys.exit(f"gds_layer_diff: no layer names in {path}")
    return names


# Digest of a cell's shapes on one layer, with those of the cells it places
def layer_digest(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return None
    memo = {}

    def digest(cell):
        if cell.cell_index() in memo:
            return memo[cell.cell_index()]
        text = sorted(shape.to_s() for shape in cell.shapes(index).each())
        for instance in cell.each_inst():
            child = digest(instance.cell)
            if child is not None:
                text.append(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} "
                            f"{instance.na} {instance.nb} {child}")
        value = hashlib.sha256("\n".join(sorted(text)).encode()).hexdigest() if text else None
        memo[cell.cell_index()] = value
        return value

    return digest(top)


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = read_names(args.layers)

    def layer_name(number, datatype):
        return f"{names.get((number, datatype), 'unnamed')} {number}/{datatype}"

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_layer_diff: {path} has no cell {args.top}")
        layouts.append((layout, top))

    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("gds_layer_diff: no layers read")

    # A layer whose shapes and placements match in every cell is equal. The
    # others are compared as a whole, by XOR in tiles over the die.
    rows = []
    for number, datatype in sorted(keys):
        start = time.time()
        digests = [layer_digest(layout, top, number, datatype) for layout, top in layouts]
        if digests[0] == digests[1]:
            rows.append((number, datatype, 0, 0.0, time.time() - start))
            print(f"{layer_name(number, datatype)}: same shapes in every cell, {time.time() - start:.1f} s", flush=True)
            continue
        processor = db.TilingProcessor()
        processor.threads = args.threads
        processor.tile_size(500.0, 500.0)
        for name, (layout, top) in zip(("before", "after"), layouts):
            index = layout.find_layer(number, datatype)
            if index is None:
                index = layout.layer(number, datatype)
            processor.input(name, layout, top.cell_index(), index)
        area = [0]
        count = [0]

        class Sum(db.TileOutputReceiver):
            def put(self, ix, iy, tile, obj, dbu, clip):
                # Shapes across a tile's edge come in every tile they touch
                region = obj & db.Region(tile) if tile is not None else obj
                area[0] += region.area() * dbu * dbu
                count[0] += region.count()

        processor.output("diff", Sum())
        processor.queue("_output(diff, before ^ after)")
        processor.execute(f"xor {number}/{datatype}")
        rows.append((number, datatype, count[0], area[0], time.time() - start))
        print(f"{layer_name(number, datatype)}: {count[0]} shapes differ, {time.time() - start:.1f} s", flush=True)

    changed = [row for row in rows if row[2] > 0]
    base = [row for row in changed if not METAL_MASKS.match(names.get((row[0], row[1]), ""))]
    with open(args.report, "w") as handle:
        handle.write(f"GDS layers compared: {args.before} against {args.after}, cell {args.top}\n\n")
        handle.write(f"{'Layer':<28} {'Shapes':>10} {'Area (um2)':>14}  Result\n")
        for number, datatype, shapes, area, _ in rows:
            result = "differs" if shapes else "equal"
            handle.write(f"{layer_name(number, datatype):<28} {shapes:>10} {area:>14.3f}  {result}\n")
        handle.write(f"\nLayers that differ: {', '.join(layer_name(r[0], r[1]) for r in changed) or 'none'}\n")
        handle.write(f"Base layers that differ: {', '.join(layer_name(r[0], r[1]) for r in base) or 'none'}\n")
    print(open(args.report).read())
    if base:
        sys.exit("gds_layer_diff: a base layer differs")


if __name__ == "__main__":
    main()
