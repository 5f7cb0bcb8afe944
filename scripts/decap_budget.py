#!/usr/bin/env python3
# ============================================================================
# decap_budget.py
# Decap budget per floorplan region from instance power
# ============================================================================

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

import numpy as np

DECAP_CELL = "sg13g2_decap_8"
DECAP_FARAD = 35.5e-15
DECAP_AREA = 3.36 * 3.78
TILE = 10.0
FILL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+)$")

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+UNPLACED")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
REGION = re.compile(r"^\s*-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);")
BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------

def need_file(path):
    if not path or not os.path.isfile(path):
        raise Failure(f"missing file: {path}")
    return path


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(need_file(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_power(path):
    rows = {}
    total = np.zeros(4)
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if len(fields) != 6 or not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total differs from its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance listed twice: {fields[0]}")
            rows[fields[0]] = (fields[1], values)
            total += values
    return rows, total


def read_def(path):
    design = {"components": {}, "rows": [], "regions": {}, "blockages": [], "units": None}
    section = None
    for number, line in enumerate(open(need_file(path)), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(value) for value in POINT.findall(line)[0] + POINT.findall(line)[1]]
        elif words[0] == "ROW":
            match = ROW.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed row: {line.strip()}")
            design["rows"].append([int(value) for value in match.groups()])
        elif words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"{path}:{number}: component not placed or not parsed: {line.strip()}")
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
        elif section == "REGIONS" and words[0] == "-":
            match = REGION.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed region: {line.strip()}")
            points = [int(value) for pair in POINT.findall(match.group(2)) for value in pair]
            design["regions"][match.group(1)] = [points[index:index + 4] for index in range(0, len(points), 4)]
        elif section == "BLOCKAGES" and words[0] == "-":
            match = BLOCKAGE.match(line)
            if match:
                design["blockages"].append([int(value) for value in match.groups()])
    if design["units"] is None or "die" not in design or not design["components"] or not design["rows"]:
        raise Failure(f"{path}: no units, die area, components or rows")
    return design


def footprint(cell, x, y, orient, sizes, units):
    if cell not in sizes:
        raise Failure(f"no LEF size for {cell}")
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


# ----------------------------------------------------------------------------
# Regions from the floorplan
# ----------------------------------------------------------------------------

def floorplan(design, sizes, classes, lane_cell):
    units = design["units"]
    rows = np.array(design["rows"], dtype=float)
    core = (rows[:, 0].min() / units, rows[:, 1].min() / units,
            (rows[:, 0] + rows[:, 2] * rows[:, 4]).max() / units, rows[:, 1].max() / units + 3.78)

    banks, lanes = {}, {}
    for name, (cell, x, y, orient) in design["components"].items():
        if cell == lane_cell:
            lanes[name] = footprint(cell, x, y, orient, sizes, units)
        elif classes.get(cell) == "BLOCK" and cell.startswith("RM_IHPSG13"):
            box = footprint(cell, x, y, orient, sizes, units)
            # The SRAM pins lie on the south edge of the unflipped macro
            banks[name] = (box, "south" if orient in ("N", "FN") else "north")
    if not banks or not lanes:
        raise Failure("no bank or lane macros found in the DEF")

    row_bottoms = sorted({round(box[1], 2) for box, _ in banks.values()})
    bank_rows = []
    for bottom in row_bottoms:
        members = sorted((name for name, (box, _) in banks.items() if round(box[1], 2) == bottom),
                         key=lambda name: banks[name][0][0])
        top = max(banks[name][0][3] for name in members)
        faces = {banks[name][1] for name in members}
        if len(faces) != 1:
            raise Failure(f"bank row at {bottom} um faces both ways")
        bank_rows.append({"bottom": bottom, "top": top, "members": members, "face": faces.pop()})
    bank_rows.sort(key=lambda row: -row["bottom"])
    for index, row in enumerate(bank_rows):
        row["letter"] = chr(ord("A") + index)

    bands = []
    for upper, lower in zip(bank_rows, bank_rows[1:]):
        if upper["face"] == "south" and lower["face"] == "north":
            bands.append((f"channel {upper['letter']}", lower["top"], upper["bottom"]))
        elif upper["face"] == "north" and lower["face"] == "south":
            bands.append(("hub band", lower["top"], upper["bottom"]))
        else:
            raise Failure("bank rows between channels face the same way")
    lane_band = ("lane band", core[1], bank_rows[-1]["bottom"])

    columns = sorted({(round(box[0], 2), round(box[2], 2)) for box, _ in banks.values()})
    sides = ("west", "east") if len(columns) == 3 else [str(index) for index in range(len(columns) - 1)]
    inner = [(f"inner channel {side}", left[1], right[0])
             for side, left, right in zip(sides, columns, columns[1:])]

    ports = collections.defaultdict(list)
    for name, boxes in design["regions"].items():
        match = re.match(r"u_(port\d+)_(dclk_)?region$", name)
        if match:
            ports[match.group(1)] += [[value / units for value in box] for box in boxes]

    return {"core": core, "banks": banks, "lanes": lanes, "bank_rows": bank_rows, "bands": bands,
            "lane_band": lane_band, "columns": columns, "inner": inner, "ports": dict(ports)}


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def region_of(plan, x, y):
    core = plan["core"]
    if not inside(core, x, y):
        return "pad ring"
    for name, box in plan["lanes"].items():
        if inside(box, x, y):
            return lane_label(name)
    for name, (box, _) in plan["banks"].items():
        if inside(box, x, y):
            return "bank area"
    band_low, band_high = plan["lane_band"][1:]
    if band_low <= y < band_high:
        for port, boxes in sorted(plan["ports"].items()):
            if any(inside(box, x, y) for box in boxes):
                return f"lane band ({port.replace('port', 'port ')})"
        return "lane band (rest)"
    for label, left, right in plan["inner"]:
        if left <= x < right:
            for band, low, high in plan["bands"]:
                if band == "hub band" and low <= y < high:
                    return "hub band"
            return label
    for band, low, high in plan["bands"]:
        if low <= y < high:
            return band
    for row in plan["bank_rows"]:
        if row["bottom"] <= y < row["top"]:
            return f"outer channels (row {row['letter']})"
    return None


def lane_label(name):
    match = re.search(r"\[(\d+)\]", name)
    return f"lane {match.group(1)}" if match else name


# ----------------------------------------------------------------------------
# Free rows and the near share
# ----------------------------------------------------------------------------

def row_grid(design, sizes, origin, shape, skip):
    """Row area that decap cells can take: the gaps between placed cells,
    each cut down to whole decap_8 widths and at most one decap_4."""
    units = design["units"]
    taken = collections.defaultdict(list)
    for name, (cell, x, y, orient) in design["components"].items():
        if skip(cell) or FILL.match(cell):
            continue
        box = footprint(cell, x, y, orient, sizes, units)
        if (box[2] - box[0]) * (box[3] - box[1]) > 1e4:
            continue
        taken[y].append((box[0], box[2]))
    free = np.zeros(shape)
    for x, y, count, _, step, _ in design["rows"]:
        left, right = x / units, (x + count * step) / units
        edges = sorted(taken.get(y, []))
        cursor = left
        for start, stop in edges + [(right, right)]:
            gap = min(start, right) - cursor
            if gap >= 1.92:
                usable = 3.36 * math.floor(gap / 3.36)
                if gap - usable >= 1.92:
                    usable += 1.92
                paint(free, cursor - origin[0], y / units - origin[1],
                      cursor + usable - origin[0], y / units + 3.78 - origin[1], 1.0)
            cursor = max(cursor, stop)
    for left, bottom, right, top in design["blockages"]:
        paint(free, left / units - origin[0], bottom / units - origin[1],
              right / units - origin[0], top / units - origin[1], -1e9, clip=True)
    return free


def paint(grid, left, bottom, right, top, weight, clip=False):
    columns = range(max(int(left // TILE), 0), min(int(math.ceil(right / TILE)), grid.shape[1]))
    rows = range(max(int(bottom // TILE), 0), min(int(math.ceil(top / TILE)), grid.shape[0]))
    for row in rows:
        height = min(top, (row + 1) * TILE) - max(bottom, row * TILE)
        for column in columns:
            width = min(right, (column + 1) * TILE) - max(left, column * TILE)
            if width > 0 and height > 0:
                grid[row, column] += weight * width * height
    if clip:
        np.maximum(grid, 0.0, out=grid)


def diamond(radius):
    steps = int(radius // TILE)
    index = np.arange(-steps, steps + 1)
    return (np.abs(index)[:, None] + np.abs(index)[None, :] <= steps).astype(float)


def convolve(grid, kernel):
    rows = grid.shape[0] + kernel.shape[0] - 1
    columns = grid.shape[1] + kernel.shape[1] - 1
    result = np.fft.irfft2(np.fft.rfft2(grid, (rows, columns)) * np.fft.rfft2(kernel, (rows, columns)),
                           (rows, columns))
    offset = kernel.shape[0] // 2
    return np.clip(result[offset:offset + grid.shape[0], offset:offset + grid.shape[1]], 0.0, None)


def spread(needs, free, distance, density, passes=100):
    """Share each tile's decap area over the free rows within the distance,
    reweighting the rows towards an even fill at the density cap."""
    kernel = diamond(distance)
    capacity = density * free
    total = sum(needs.values())
    weight = free.copy()
    for _ in range(passes):
        reach = convolve(weight, kernel)
        ratio = np.where(reach > 1e-9, total / np.maximum(reach, 1e-9), 0.0)
        load = weight * convolve(ratio, kernel)
        weight *= np.where(load > 0, capacity / np.maximum(load, 1e-12), 1.0) ** 0.5
        weight = np.where(free > 0, np.clip(weight, 1e-6 * free, 1e6 * free), 0.0)
    reach = convolve(weight, kernel)
    load = weight * convolve(np.where(reach > 1e-9, total / np.maximum(reach, 1e-9), 0.0), kernel)
    excess = np.where(load > 0, np.clip(1.0 - capacity / np.maximum(load, 1e-12), 0.0, 1.0), 0.0)
    result = {}
    for label, need in needs.items():
        part = np.where(reach > 1e-9, need / np.maximum(reach, 1e-9), 0.0)
        share = weight * convolve(part, kernel)
        lost = float((share * excess).sum() + need[reach <= 1e-9].sum())
        result[label] = (share * (1.0 - excess), lost)
    return result, np.minimum(load, capacity)


def rail_distance(path, tech_lef, period, window, density):
    """Longest Metal1 run, in um, over which a row of decap still hands its
    charge to the logic within a third of the charge window."""
    sheet = None
    layer = None
    for line in open(need_file(tech_lef)):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == "Metal1" and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet = float(words[2])
    units, net, rail, straps = None, None, None, []
    for line in open(need_file(path)):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:2] == ["-", "VDD"] or words[:2] == ["-", "VSS"]:
            net = words[1]
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif net == "VDD" and "FOLLOWPIN" in words and words[1] == "Metal1" and rail is None:
            rail = int(words[2])
        elif net == "VDD" and "STRIPE" in words and words[1] == "TopMetal1":
            points = [int(value) for pair in POINT.findall(line) for value in pair]
            if len(points) == 4 and points[0] == points[2]:
                straps.append(points[0])
    straps = sorted(set(straps))
    if sheet is None or rail is None or units is None or len(straps) < 2:
        raise Failure("no Metal1 sheet resistance, followpin rail or TopMetal1 straps found")
    width = rail / units
    pitch = float(np.median(np.diff(straps))) / units
    # VDD and VSS rails in series, each shared by two rows, so four rail lengths per row length
    resistance = 4.0 * sheet / width
    capacitance = density * DECAP_FARAD / 3.36
    time = window * period
    reach = math.sqrt(2.0 * time / 3.0 / (resistance * capacitance))
    return {"sheet": sheet, "width": width, "pitch": pitch, "resistance": resistance,
            "capacitance": capacitance * 1e15, "time": time, "reach": reach}


# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

def budget(args):
    std_lefs = [os.path.join(args.platform, "lef", name) for name in
                ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
                 "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef")]
    sizes, classes = read_lef_sizes(std_lefs)
    chip = read_def(args.chip_def)
    lane = read_def(args.lane_def)
    units = lane["units"]
    lane_die = lane["die"]
    sizes[lane["name"]] = ((lane_die[2] - lane_die[0]) / units, (lane_die[3] - lane_die[1]) / units)
    classes[lane["name"]] = "BLOCK"

    power, file_total = read_power(args.power)
    lane_power, lane_total = read_power(args.lane_power)
    plan = floorplan(chip, sizes, classes, lane["name"])

    frequency = 1e9 / args.period_ns
    volts = args.vdd
    droop = args.droop_mv * 1e-3

    labels = collections.OrderedDict()
    placed = set()

    def entry(label):
        return labels.setdefault(label, {"instances": 0, "logic_cells": 0, "dynamic": 0.0, "leakage": 0.0,
                                         "logic_area": 0.0, "need": None})

    die = chip["die"]
    shape = (int(math.ceil(die[3] / chip["units"] / TILE)), int(math.ceil(die[2] / chip["units"] / TILE)))
    charge_map = collections.defaultdict(lambda: np.zeros(shape))

    for name, (cell, values) in power.items():
        if name not in chip["components"]:
            raise Failure(f"instance {name} of the power file is not in the chip DEF")
        cell_def, x, y, orient = chip["components"][name]
        if cell_def != cell:
            raise Failure(f"{name}: cell {cell} in the power file, {cell_def} in the DEF")
        box = footprint(cell, x, y, orient, sizes, chip["units"])
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if name in plan["banks"]:
            bank_box, face = plan["banks"][name]
            edge = bank_box[1] - 1.0 if face == "south" else bank_box[3] + 1.0
            label = region_of(plan, centre[0], edge) if args.banks == "faced" else f"bank {name.split('.')[0][-2:]}"
            spot = [(x_pos, edge) for x_pos in np.arange(bank_box[0] + TILE / 2, bank_box[2], TILE)]
        elif name in plan["lanes"]:
            if any(values):
                raise Failure(f"{name}: lane macro carries power in the chip file, which would be counted twice")
            label, spot = lane_label(name), []
        else:
            label = region_of(plan, *centre)
            spot = [centre]
        if label is None:
            raise Failure(f"instance {name} ({cell}) at {centre[0]:.1f} {centre[1]:.1f} um falls in no region")
        item = entry(label)
        item["instances"] += 1
        item["dynamic"] += values[0] + values[1]
        item["leakage"] += values[2]
        if not FILL.match(cell) and classes.get(cell, "").startswith("CORE") and name not in plan["banks"]:
            item["logic_area"] += (box[2] - box[0]) * (box[3] - box[1])
            item["logic_cells"] += 1
        if spot and values[0] + values[1] > 0:
            weight = (values[0] + values[1]) / len(spot)
            for x_pos, y_pos in spot:
                row, column = int(y_pos // TILE), int(x_pos // TILE)
                charge_map[label][min(max(row, 0), shape[0] - 1), min(max(column, 0), shape[1] - 1)] += weight
        placed.add(name)

    # Lane contents come from the lane's own run, once per placed lane
    for lane_name in sorted(plan["lanes"]):
        item = entry(lane_label(lane_name))
        for name, (cell, values) in lane_power.items():
            if name not in lane["components"]:
                raise Failure(f"lane instance {name} is not in the lane DEF")
            item["instances"] += 1
            item["dynamic"] += values[0] + values[1]
            item["leakage"] += values[2]
            cell_def, x, y, orient = lane["components"][name]
            if not FILL.match(cell):
                box = footprint(cell, x, y, orient, sizes, lane["units"])
                item["logic_area"] += (box[2] - box[0]) * (box[3] - box[1])
                item["logic_cells"] += 1

    # Every line of the file must land, and the lines must add up
    missing = set(power) - placed
    if missing:
        raise Failure(f"{len(missing)} instances not placed in a region, first {sorted(missing)[0]}")
    region_total = sum(item["dynamic"] + item["leakage"] for item in labels.values())
    expected = file_total[3] + len(plan["lanes"]) * lane_total[3]
    if abs(region_total - expected) > 1e-7 * expected:
        raise Failure(f"region sum {region_total * 1e3:.9f} mW differs from the files' {expected * 1e3:.9f} mW")
    # An estimate from mapped power files has no sign-off report to match
    if args.report:
        figures = json.load(open(need_file(args.report)))["figures"]
        if abs(figures["power_mw"] - expected * 1e3) > 1e-6 * figures["power_mw"]:
            raise Failure(f"report power {figures['power_mw']:.6f} mW differs from the files' {expected * 1e3:.6f} mW")

    # Charge, capacitance and decap per region
    for item in labels.values():
        item["c_switched"] = item["dynamic"] / (volts ** 2 * frequency)
        item["charge"] = item["dynamic"] / (volts * frequency)
        item["c_decap"] = item["charge"] / droop
        item["cells"] = int(math.ceil(item["c_decap"] / DECAP_FARAD))
        item["decap_area"] = item["cells"] * DECAP_AREA

    # Lane rows and lane charge join the chip's grid where each lane stands
    free = row_grid(chip, sizes, (0.0, 0.0), shape, lambda cell: cell == lane["name"])
    lane_shape = (int(math.ceil(lane_die[3] / units / TILE)), int(math.ceil(lane_die[2] / units / TILE)))
    lane_free = row_grid(lane, sizes, (0.0, 0.0), lane_shape, lambda cell: False)
    lane_map = np.zeros(lane_shape)
    for name, (cell, values) in lane_power.items():
        cell_def, x, y, orient = lane["components"][name]
        box = footprint(cell, x, y, orient, sizes, units)
        row = min(int((box[1] + box[3]) / 2 // TILE), lane_shape[0] - 1)
        column = min(int((box[0] + box[2]) / 2 // TILE), lane_shape[1] - 1)
        lane_map[row, column] += values[0] + values[1]
    for lane_name, box in plan["lanes"].items():
        if chip["components"][lane_name][3] != "N":
            raise Failure(f"{lane_name} is not placed unflipped, which the lane map assumes")
        row, column = int(round(box[1] / TILE)), int(round(box[0] / TILE))
        free[row:row + lane_shape[0], column:column + lane_shape[1]] = lane_free
        charge_map[lane_label(lane_name)][row:row + lane_shape[0], column:column + lane_shape[1]] += lane_map

    # Share of each budget that finds free rows within the distance
    needs = {label: charge_map[label] / (volts * frequency) / droop / DECAP_FARAD * DECAP_AREA
             for label in labels if label in charge_map}
    shares, load = spread(needs, free, args.distance, args.density)
    far_shares, _ = spread(needs, free, 2 * args.distance, args.density)
    region_index = tile_regions(plan, shape)
    reached = dilate(sum(charge_map.values()) > 0, args.distance)
    for label, item in labels.items():
        own = region_index == label
        item["near_rows"] = float(free[own & reached].sum())
        item["near_rows_density"] = float(load[own & reached].sum()) / max(item["near_rows"], 1e-9)
        item["free_area"] = float(free[own].sum())
        item["neighbour_free"] = float(free[dilate(charge_map[label] > 0, args.distance)].sum()) \
            if label in charge_map else 0.0
        item["near_share"] = 1.0 - shares[label][1] / max(item["decap_area"], 1e-12) if label in shares else 1.0
        item["far_share"] = 1.0 - far_shares[label][1] / max(item["decap_area"], 1e-12) if label in shares else 1.0
        item["placed_here"] = float(load[own].sum())
    return labels, plan, expected, file_total, lane_total


def tile_regions(plan, shape):
    index = np.empty(shape, dtype=object)
    for row in range(shape[0]):
        for column in range(shape[1]):
            index[row, column] = region_of(plan, (column + 0.5) * TILE, (row + 0.5) * TILE)
    return index


def dilate(mask, distance):
    return convolve(mask.astype(float), diamond(distance)) > 0.5


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

COLUMNS = [
    ("region", "{}", "region"),
    ("instances", "{:d}", "instances"),
    ("logic_cells", "{:d}", "logic_cells"),
    ("dynamic_mw", "{:.4f}", "dynamic"),
    ("leakage_mw", "{:.5f}", "leakage"),
    ("c_switched_pf", "{:.2f}", "c_switched"),
    ("charge_pc", "{:.2f}", "charge"),
    ("c_decap_pf", "{:.1f}", "c_decap"),
    ("decap8_cells", "{:d}", "cells"),
    ("decap_area_um2", "{:.0f}", "decap_area"),
    ("logic_area_um2", "{:.0f}", "logic_area"),
    ("free_area_um2", "{:.0f}", "free_area"),
    ("free_near_um2", "{:.0f}", "neighbour_free"),
    ("density_pct", "{:.1f}", "density"),
    ("near_rows_um2", "{:.0f}", "near_rows"),
    ("near_rows_density_pct", "{:.1f}", "near_rows_density"),
    ("decap_here_um2", "{:.0f}", "placed_here"),
    ("near_share_pct", "{:.1f}", "near_share"),
    ("share_2x_pct", "{:.1f}", "far_share"),
    ("near_required_pct", "{:.0f}", "near_required"),
]


def rows_out(labels):
    scale = {"dynamic": 1e3, "leakage": 1e3, "c_switched": 1e12, "charge": 1e12, "c_decap": 1e12}
    order = sorted(labels, key=sort_key)
    for label in order:
        item = dict(labels[label], region=label)
        for key, factor in scale.items():
            item[key] *= factor
        item["density"] = 100.0 * item["placed_here"] / item["free_area"] if item["free_area"] else 0.0
        item["near_rows_density"] *= 100.0
        item["near_share"] = 100.0 * min(item["near_share"], 1.0)
        item["far_share"] = 100.0 * min(item["far_share"], 1.0)
        item["near_required"] = 5.0 * math.floor(item["near_share"] / 5.0)
        yield item


def sort_key(label):
    for rank, prefix in enumerate(("hub", "inner", "channel", "outer", "lane band", "lane ", "bank", "pad")):
        if label.startswith(prefix):
            return (rank, label)
    return (len(label), label)


def main():
    parser = argparse.ArgumentParser(description="Decap budget per region of the chip")
    parser.add_argument("--power", required=True, help="instance power of the chip")
    parser.add_argument("--lane-power", required=True, help="instance power of the lane")
    parser.add_argument("--chip-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--report", help="sign-off report.json whose power_mw must match")
    parser.add_argument("--estimate", help="in place of --report: where the power files come from, for the title")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--period-ns", type=float, default=11.428)
    parser.add_argument("--droop-mv", type=float, default=60.0)
    parser.add_argument("--distance", type=float, help="um, rounded down from the rail reach when not given")
    parser.add_argument("--window", type=float, default=0.1, help="charge window as a share of the period")
    parser.add_argument("--density", type=float, default=0.9, help="largest decap share of free rows")
    parser.add_argument("--banks", choices=("faced", "own"), default="faced")
    parser.add_argument("--run", default="", help="run named in the CSV title line")
    parser.add_argument("--csv", help="output CSV")
    args = parser.parse_args()

    if bool(args.report) == bool(args.estimate):
        print("decap_budget: FAIL: give either --report or --estimate", file=sys.stderr)
        return 1
    try:
        rail = rail_distance(args.chip_def, os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
                             args.period_ns * 1e-9, args.window, 1.0)
        if args.distance is None:
            args.distance = 50.0 * math.floor(rail["reach"] / 50.0)
        labels, plan, expected, file_total, lane_total = budget(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"decap_budget: FAIL: {error}", file=sys.stderr)
        return 1

    items = list(rows_out(labels))
    total = {key: sum(item[key] for item in items) for key in
             ("instances", "logic_cells", "dynamic", "leakage", "c_switched", "charge", "c_decap", "cells",
              "decap_area", "logic_area", "free_area", "placed_here")}

    # Table
    print(f"Core {plan['core'][0]:.2f} {plan['core'][1]:.2f} {plan['core'][2]:.2f} {plan['core'][3]:.2f} um, "
          f"{len(plan['banks'])} banks, {len(plan['lanes'])} lanes")
    print(f"Chip file {file_total[3] * 1e3:.4f} mW, lane file {lane_total[3] * 1e3:.4f} mW x {len(plan['lanes'])}, "
          f"sum {expected * 1e3:.4f} mW")
    print(f"Metal1 {rail['sheet']} ohm/sq, rail {rail['width']:.2f} um, {rail['resistance']:.3f} ohm/um per row, "
          f"decap {rail['capacitance']:.2f} fF/um, window {rail['time'] * 1e9:.3f} ns, reach {rail['reach']:.0f} um, "
          f"straps {rail['pitch']:.0f} um apart")
    print(f"Droop bound {args.droop_mv:.1f} mV, {args.vdd:.2f} V, {1e3 / args.period_ns:.3f} MHz, "
          f"near distance {args.distance:.0f} um, density cap {100 * args.density:.0f}%")
    header = ["region", "cells", "Pdyn mW", "Pleak mW", "Csw pF", "Q pC", "Cdec pF", "decap_8",
              "logic um2", "free um2", "free near", "dens %", "near rows", "dens near", "near %", "2x %"]
    print("".join(f"{text:>11}" if index else f"{text:<30}" for index, text in enumerate(header)))
    for item in items:
        values = [item["region"], f"{item['logic_cells']:d}", f"{item['dynamic']:.3f}", f"{item['leakage']:.4f}",
                  f"{item['c_switched']:.1f}", f"{item['charge']:.1f}", f"{item['c_decap']:.0f}",
                  f"{item['cells']:d}", f"{item['logic_area']:.0f}", f"{item['free_area']:.0f}",
                  f"{item['neighbour_free']:.0f}", f"{item['density']:.1f}", f"{item['near_rows']:.0f}",
                  f"{item['near_rows_density']:.1f}", f"{item['near_share']:.1f}",
                  f"{item['far_share']:.1f}"]
        print("".join(f"{text:>11}" if index else f"{text:<30}" for index, text in enumerate(values)))
    print(f"{'total':<30}{total['logic_cells']:>11d}{total['dynamic']:>11.3f}{total['leakage']:>11.4f}"
          f"{total['c_switched']:>11.1f}{total['charge']:>11.1f}{total['c_decap']:>11.0f}{total['cells']:>11d}"
          f"{total['logic_area']:>11.0f}{total['free_area']:>11.0f}")
    near = sum(item["near_share"] * item["decap_area"] for item in items) / total["decap_area"]
    far = sum(item["far_share"] * item["decap_area"] for item in items) / total["decap_area"]
    print(f"Decap total {total['cells'] * DECAP_FARAD * 1e9:.2f} nF in {total['cells']} {DECAP_CELL}, "
          f"{total['decap_area'] / 1e6:.3f} mm2, {near:.1f}% within {args.distance:.0f} um, "
          f"{far:.1f}% within {2 * args.distance:.0f} um")

    if args.csv:
        with open(args.csv, "w") as handle:
            source = args.run or args.power
            if args.estimate:
                source = args.estimate
            handle.write(f"# generated by scripts/decap_budget.py from {source}, "
                         f"droop {args.droop_mv:g} mV, distance {args.distance:g} um\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(name for name, _, _ in COLUMNS)
            for item in items:
                writer.writerow(form.format(item[key]) for _, form, key in COLUMNS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
