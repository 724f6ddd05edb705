#!/usr/bin/env python3
# ==============================================================================
# hot_spots.py : IR hot spots of both levels and their causes
# ==============================================================================

import argparse
import collections
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_total  # noqa: E402
from ir_total import INSTANCES, PARTITION, RAILS, CheckError, plain  # noqa: E402

TOP = "hoist_tae"

# Shares of the limit at 1.25 times the virus power (design specification,
# section 6). They must add up to the limit that ir-total applies.
SHARES = {TOP: 2.5, PARTITION: 0.5}

# A node is hot above this part of its share. A cell is a local peak when it
# stands above its neighbours' median by more than the rest of the share,
# because such a rise would cross the threshold at the worst place of the field.
NUMERIC = 0.75
RISE    = 1.0 - NUMERIC

RADIUS_UM = 10.0
CENTRE_UM = 20.0
FIELD_UM  = (10.0, 30.0)
HIGHEST   = 10

# Feed points of one bump lie 3.2 and 5.6 um apart, and the nearest bumps of a
# rail 70.7 um, so points closer than this are taken as one bump.
BUMP_JOIN_UM = 8.0

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TABLE_HEADER = ["level", "rail", "instance", "master", "x_um", "y_um", "drop_mv", "drop_pct",
                "scaled_mv", "scaled_pct", "rise_mv", "rise_pct", "clause", "lumped", "power_uw", "feed_um",
                "bump_um", "clock_cells", "clock_uw", "edge_um", "place"]

Level = collections.namedtuple("Level", "design folder power_mw die cells watts supply feeds bumps blocks clocks")
Map = collections.namedtuple("Map", "design rail names x y drop lumped rise neighbours")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def needed(path, inputs):
    if not os.path.isfile(path):
        raise CheckError(f"no input {path}")
    inputs.append(path)
    return path


# Master, role, box in um and supply nets of every instance. A clock cell
# drives a clock net, or only loads one (the tree's dummy loads), and a
# register is a sequential cell clocked from one.
def read_layout(path, design):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise CheckError(f"{path} holds no block")
    if block.getName() != design:
        raise CheckError(f"{path} holds {block.getName()}, not {design}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)

    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        rails, drives_clock, drives_signal, reads_clock = set(), False, False, False
        for term in inst.getITerms():
            net = term.getNet()
            if net is None:
                continue
            kind = net.getSigType()
            if kind in ("POWER", "GROUND"):
                rails.add(net.getName())
            elif term.isOutputSignal():
                drives_clock |= kind == "CLOCK"
                drives_signal |= kind != "CLOCK"
            elif kind == "CLOCK":
                reads_clock = True
        if master.isBlock():
            role = "block"
        elif drives_clock or (reads_clock and not drives_signal):
            role = "clock"
        elif reads_clock and master.isSequential():
            role = "register"
        else:
            role = "logic"
        box = inst.getBBox()
        name = plain(inst.getName())
        if name in cells:
            raise CheckError(f"{path}: two instances are named {name}")
        cells[name] = (master.getName(), role,
                       (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu), rails)
    if not cells:
        raise CheckError(f"{path} holds no instances")
    return dbu, die, cells


def read_power(path, cells):
    watts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER):
                    raise ValueError
                value = float(fields[5])
                if not np.isfinite(value) or value < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable line {line.rstrip()!r}") from None
            name = plain(fields[0])
            if name not in cells or cells[name][0] != fields[1]:
                raise CheckError(f"{path}:{number}: {name} is no {fields[1]} of the database")
            if name in watts:
                raise CheckError(f"{path}:{number}: {name} appears twice")
            watts[name] = value
    missing = sorted(cells.keys() - watts.keys())
    if missing:
        raise CheckError(f"{path} gives no power for {len(missing)} instances, such as {', '.join(missing[:3])}")
    return watts


# Feed points of one rail grouped into bumps, as centre points
def group_bumps(points):
    count = len(points)
    labels = np.arange(count)
    close = np.hypot(points[:, None, 0] - points[None, :, 0], points[:, None, 1] - points[None, :, 1]) <= BUMP_JOIN_UM
    while True:
        joined = np.where(close, labels[None, :], count).min(axis=1)
        if (joined == labels).all():
            break
        labels = joined
    return np.array([points[labels == label].mean(axis=0) for label in np.unique(labels)])


def read_level(folder, design, inputs):
    power_mw = ir_total.read_run(folder, design)
    inputs.append(os.path.join(folder, "report.json"))
    dbu, die, cells = read_layout(needed(os.path.join(folder, "layout", "final.odb"), inputs), design)
    watts = read_power(needed(os.path.join(folder, "power", "instances.tsv"), inputs), cells)

    supply, feeds, bumps, loads = None, {}, {}, None
    for rail in RAILS:
        needed(os.path.join(folder, "ir", f"{rail}.tcl"), inputs)
        script = ir_total.read_script(folder, rail, ("volts", "sources", "watts"))
        if supply is not None and script["volts"] != supply:
            raise CheckError(f"{folder}: the VDD and VSS runs used different supplies")
        if loads is not None and script["watts"] != loads:
            raise CheckError(f"{folder}: the VDD and VSS runs used different powers")
        supply, loads = script["volts"], script["watts"]
        feeds[rail] = np.array([(x, y) for _, x, y in ir_total.feed_centres(script, dbu)])
        bumps[rail] = group_bumps(feeds[rail])

    # The solver's load of a lumped node differs from instances.tsv (the SRAM
    # estimate, the partition's own run), so those nodes take the IR script's
    # figure. Every other cell must carry the power that the maps were solved at.
    blocks = {name: box for name, (_, role, box, _) in cells.items() if role == "block"}
    if not blocks:
        raise CheckError(f"{folder}: the database has no SRAM or partition")
    for name in blocks:
        if name not in loads:
            raise CheckError(f"{folder}: the IR scripts give {name} no power")
        watts[name] = loads[name]
    for name, value in watts.items():
        if name not in blocks and abs(loads.get(name, 0.0) - value) > 1e-9 * max(value, 1e-9):
            raise CheckError(f"{folder}: {name} draws {value:.4g} W in instances.tsv and "
                             f"{loads.get(name, 0.0):.4g} W in the IR scripts")

    clocks = [name for name, (_, role, _, _) in cells.items() if role == "clock"]
    if not clocks:
        raise CheckError(f"{folder}: the database has no clock cells")
    return Level(design, folder, power_mw, die, cells, watts, supply, feeds, bumps, blocks,
                 (centres(cells, clocks), np.array([watts[name] for name in clocks])))


def centres(cells, names):
    boxes = np.array([cells[name][2] for name in names])
    return np.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))


# ------------------------------------------------------------------------------
# Local medians
# ------------------------------------------------------------------------------

# Median of the values within the radius of each point, the point itself
# left out. Points are binned at a quarter of the radius, and each bin's
# points are measured against the bins within reach at once.
def local_medians(x, y, values, radius):
    size = radius / 4.0
    reach = 4
    column = np.floor((x - x.min()) / size).astype(np.int64)
    row = np.floor((y - y.min()) / size).astype(np.int64)
    width = int(column.max()) + 1
    key = row * width + column
    order = np.argsort(key, kind="stable")
    keys, starts, counts = np.unique(key[order], return_index=True, return_counts=True)
    spans = {int(k): (int(s), int(s + c)) for k, s, c in zip(keys, starts, counts)}

    medians = np.full(len(x), np.nan)
    neighbours = np.zeros(len(x), dtype=np.int64)
    for k, (begin, end) in spans.items():
        members = order[begin:end]
        bin_row, bin_column = divmod(k, width)
        pieces = []
        for step_row in range(-reach, reach + 1):
            for step_column in range(-reach, reach + 1):
                if 0 <= bin_column + step_column < width:
                    span = spans.get((bin_row + step_row) * width + bin_column + step_column)
                    if span:
                        pieces.append(order[span[0]:span[1]])
        near = np.concatenate(pieces)
        inside = (x[members, None] - x[near]) ** 2 + (y[members, None] - y[near]) ** 2 <= radius ** 2
        inside &= members[:, None] != near[None, :]
        table = np.where(inside, values[near][None, :], np.inf)
        table.sort(axis=1)
        count = inside.sum(axis=1)
        rows = np.arange(len(members))
        low = table[rows, np.maximum(count - 1, 0) // 2]
        high = table[rows, np.minimum(count // 2, table.shape[1] - 1)]
        medians[members] = np.where(count > 0, (low + high) / 2, np.nan)
        neighbours[members] = count
    return medians, neighbours


# ------------------------------------------------------------------------------
# Maps
# ------------------------------------------------------------------------------

def read_level_map(level, rail, inputs):
    path = needed(os.path.join(level.folder, "ir", f"{rail}.voltage.csv"), inputs)
    expected = {name for name, (_, _, _, rails) in level.cells.items() if rail in rails}
    if not expected:
        raise CheckError(f"{level.design}: no instance of the database is on {rail}")
    with open(path) as handle:
        if len([line for _, line in zip(range(2), handle) if line.strip()]) < 2:
            raise CheckError(f"{path} holds no nodes")
    rows = ir_total.read_map(path, rail, expected)
    names = sorted(rows)
    x = np.array([rows[name][0] for name in names])
    y = np.array([rows[name][1] for name in names])
    drop = np.array([ir_total.drop_mv(rail, rows[name][2], level.supply) for name in names])
    lumped = np.array([level.cells[name][1] == "block" for name in names])
    if lumped.all():
        raise CheckError(f"{path} holds no standard-cell node")

    # Lumped nodes stay out of the field, since one node stands for a whole block
    rise = np.full(len(names), np.nan)
    neighbours = np.zeros(len(names), dtype=np.int64)
    cells = np.flatnonzero(~lumped)
    medians, neighbours[cells] = local_medians(x[cells], y[cells], drop[cells], RADIUS_UM)
    rise[cells] = drop[cells] - medians
    if not np.isfinite(rise[cells]).any():
        raise CheckError(f"{path}: no cell has a neighbour within {RADIUS_UM:g} um")
    return Map(level.design, rail, names, x, y, drop, lumped, rise, neighbours)


def percent(drop_mv, scale, supply):
    return 100.0 * scale * drop_mv / (1000.0 * supply)


# Nearest feed point and bump, clock cells around, and the nearest block other
# than the point's own
def facts(level, rail, x, y, name):
    feed = float(np.hypot(*(level.feeds[rail] - (x, y)).T).min())
    bump = float(np.hypot(*(level.bumps[rail] - (x, y)).T).min()) if level.design == TOP else None
    near = np.hypot(*(level.clocks[0] - (x, y)).T) <= RADIUS_UM
    edges = [np.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
             for other, box in level.blocks.items() if other != name]
    return {"feed_um": feed, "bump_um": bump, "clock_cells": int(near.sum()),
            "clock_uw": 1e6 * float(level.clocks[1][near].sum()), "edge_um": min(edges) if edges else None}


# Greedy places: the worst node not yet taken and the nodes within the radius
def places(x, y, order):
    taken = np.zeros(len(x), dtype=bool)
    place = np.full(len(x), -1)
    heads = []
    for index in order:
        if taken[index]:
            continue
        near = (np.hypot(x - x[index], y - y[index]) <= RADIUS_UM) & ~taken
        place[near] = len(heads)
        taken |= near
        heads.append(index)
    return heads, place


# ------------------------------------------------------------------------------
# Total of both levels
# ------------------------------------------------------------------------------

# ir-total's table in either of its layouts: with the summed drop in mV and
# one percentage, or with the spread and lumped percentages side by side
VALUE  = r"(-|[\d.]+)"
LAYOUTS = {
    "summed": (r"Rail\s+Where\s+Straps\s+Node\s+Even\s+Weighted\s+Part\s+Sum\s+Scaled\s+% supply\s+Limit %",
               ("sum", "scaled", "spread_pct")),
    "split":  (r"Rail\s+Where\s+Straps\s+Node\s+Even\s+Weighted\s+Part\s+Spread %\s+Lumped %\s+Limit %",
               ("spread_pct", "lumped_pct")),
}


def row_pattern(columns):
    numbers = r"\s+".join([VALUE] * 4 + [r"([\d.]+)"] * (len(columns) + 1))
    return re.compile(rf"(VDD|VSS)\s+(top|u_part\d)\s+(?:-|\d+)\s+{numbers}\s+(?:PASS|FAIL)"
                      rf"(?:\s+\((-?[\d.]+), (-?[\d.]+)\))?")


def figure(text):
    return None if text == "-" else float(text)


def read_ir_total(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    report = {"rows": {}, "agreement": {}}
    in_agreement, columns, pattern = False, None, None
    for text in lines:
        supply = re.fullmatch(r"Supply\s+([\d.]+) V from the IR runs, drops scaled by ([\d.]+)", text)
        layout = [name for name, (header, _) in LAYOUTS.items() if re.match(header, text)]
        if supply:
            report["supply"], report["scale"] = float(supply.group(1)), float(supply.group(2))
        elif text.startswith("Own analysis against the top's sign-off map"):
            in_agreement = True
        elif layout:
            in_agreement, columns = False, LAYOUTS[layout[0]][1]
            pattern = row_pattern(columns)
        elif in_agreement and re.fullmatch(r"(VDD|VSS)\s+\d+\s+[\d.]+\s+\S+", text):
            report["agreement"][text.split()[0]] = float(text.split()[2])
        elif pattern and pattern.fullmatch(text):
            fields = pattern.fullmatch(text).groups()
            row = dict(zip(("node", "even", "weighted", "part"), map(figure, fields[2:6])))
            row.update(zip(columns, map(float, fields[6:6 + len(columns)])))
            row["strap"] = (float(fields[-2]), float(fields[-1])) if fields[-2] else None
            report["rows"][(fields[0], fields[1])] = row
        verdict = re.fullmatch(r"ir-total ([\d.]+) ([\d.]+) (PASS|FAIL)", text)
        if verdict:
            report["verdict"] = (float(verdict.group(1)), float(verdict.group(2)), verdict.group(3))

    for key, section in (("supply", "supply line"), ("verdict", "ir-total verdict line")):
        if key not in report:
            raise CheckError(f"{path} has no {section}")
    if columns is None:
        raise CheckError(f"{path} has no table of the levels in a known layout")
    for rail in RAILS:
        if rail not in report["agreement"]:
            raise CheckError(f"{path} has no agreement row of {rail} against the sign-off map")
        for where in ["top"] + INSTANCES:
            if (rail, where) not in report["rows"]:
                raise CheckError(f"{path} has no row of {where} on {rail}")
            row = report["rows"][(rail, where)]
            if row["node"] is None:
                raise CheckError(f"{path}: the row of {where} on {rail} has no node drop")
            if where != "top" and (None in (row["part"], row["even"], row["weighted"]) or not row["strap"]):
                raise CheckError(f"{path}: the row of {where} on {rail} lacks a figure")

            # Both totals from the drops, so that either layout gives the same rows
            spread = row["node"] if where == "top" else max(row["even"], row["weighted"])
            row["spread"] = spread + (row["part"] or 0.0)
            row["lumped"] = row["node"] + (row["part"] or 0.0)
    return report


# The report must come from the same maps, or its rows judge another build
def check_ir_total(report, path, maps, args, supply):
    if abs(report["supply"] - supply) > 5e-4 or abs(report["scale"] - args.scale) > 1e-9:
        raise CheckError(f"{path} is at {report['supply']} V and scale {report['scale']}, "
                         f"not {supply} V and {args.scale}")
    for rail in RAILS:
        part = maps[(PARTITION, rail)]
        top = maps[(TOP, rail)]
        node = dict(zip(top.names, top.drop))
        figures = [("top", "node", float(top.drop[~top.lumped].max()))]
        figures += [(name, "node", node[name]) for name in INSTANCES]
        figures += [(name, "part", float(part.drop.max())) for name in INSTANCES]
        for where, column, value in figures:
            if abs(report["rows"][(rail, where)][column] - value) > 6e-4:
                raise CheckError(f"{path}: {column} of {where} on {rail} is "
                                 f"{report['rows'][(rail, where)][column]:.3f} mV, the sign-off map gives {value:.4f} mV")
        for where in ["top"] + INSTANCES:
            row = report["rows"][(rail, where)]
            for total in ("spread", "lumped"):
                if f"{total}_pct" in row and abs(percent(row[total], args.scale, supply) - row[f"{total}_pct"]) > 1e-3:
                    raise CheckError(f"{path}: the {total} total of {where} on {rail} does not add up "
                                     f"at scale {args.scale}")
            if "sum" in row and abs(row["sum"] - row["spread"]) > 1.5e-3:
                raise CheckError(f"{path}: the sum of {where} on {rail} is not its drops' sum")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def text(value, form):
    return "-" if value is None or (isinstance(value, float) and not np.isfinite(value)) else format(value, form)


POINT_COLUMNS = (f"{'Level':<13} {'Rail':<4} {'Clause':<7} {'X':>7} {'Y':>7} {'1x mV':>7} {'1x %':>6} "
                 f"{'1.25x mV':>8} {'1.25x %':>7} {'Rise mV':>7} {'Rise %':>6} {'Lumped':<6} {'Power uW':>8} {'Feed um':>7} "
                 f"{'Bump um':>7} {'Clocks':>6} {'Clock uW':>8} {'Edge um':>7}  {'Master':<22} Instance")


def point_line(row, extra=""):
    return (f"{row['level']:<13} {row['rail']:<4} {row['clause']:<7} {row['x_um']:7.2f} {row['y_um']:7.2f} "
            f"{row['drop_mv']:7.3f} {row['drop_pct']:6.3f} {row['scaled_mv']:8.3f} {row['scaled_pct']:7.3f} "
            f"{text(row['rise_mv'], '7.3f'):>7} {text(row['rise_pct'], '6.3f'):>6} {row['lumped']:<6} {row['power_uw']:8.1f} "
            f"{text(row['feed_um'], '7.1f'):>7} {text(row['bump_um'], '7.1f'):>7} {row['clock_cells']:6d} "
            f"{row['clock_uw']:8.1f} {text(row['edge_um'], '7.1f'):>7}  {row['master']:<22} {row['instance']}{extra}")


def point_row(level, mapped, index, clause, args):
    name = mapped.names[index]
    drop = float(mapped.drop[index])
    rise = float(mapped.rise[index])
    row = {"level": level.design, "rail": mapped.rail, "instance": name, "master": level.cells[name][0],
           "x_um": float(mapped.x[index]), "y_um": float(mapped.y[index]), "drop_mv": drop,
           "drop_pct": percent(drop, 1.0, level.supply), "scaled_mv": args.scale * drop,
           "scaled_pct": percent(drop, args.scale, level.supply),
           "rise_mv": rise if np.isfinite(rise) else None,
           "rise_pct": percent(rise, args.scale, level.supply) if np.isfinite(rise) else None,
           "clause": clause, "lumped": "yes" if mapped.lumped[index] else "no", "power_uw": 1e6 * level.watts[name]}
    row.update(facts(level, mapped.rail, row["x_um"], row["y_um"], name))
    return row


def survey_point(level, mapped, point, args):
    def distance(xy):
        return np.hypot(xy[:, 0] - point[0], xy[:, 1] - point[1])

    nodes = dict(zip(mapped.names, range(len(mapped.names))))
    lines = []
    for role in ("clock", "register"):
        names = [name for name, (_, kind, _, _) in level.cells.items() if kind == role]
        near = [name for name, inside in zip(names, distance(centres(level.cells, names)) <= CENTRE_UM) if inside]
        if not near:
            lines.append(f"  {mapped.rail:<4} {role + 's':<9} {0:5d}  none within {CENTRE_UM:g} um")
            continue
        index = np.array([nodes[name] for name in near])
        worst = index[mapped.drop[index].argmax()]
        rises = mapped.rise[index]
        if not np.isfinite(rises).any():
            raise CheckError(f"no {role} cell near {point} has a neighbour within {RADIUS_UM:g} um")
        bar = RISE * SHARES[level.design]
        peaks = int((percent(rises, args.scale, level.supply) > bar).sum())
        highest = index[np.nanargmax(rises)]
        lines.append(f"  {mapped.rail:<4} {role + 's':<9} {len(near):5d} "
                     f"{1e3 * sum(level.watts[name] for name in near):9.3f} "
                     f"{mapped.drop[worst]:8.3f} {percent(mapped.drop[worst], args.scale, level.supply):7.3f} "
                     f"{mapped.rise[highest]:8.3f} {percent(mapped.rise[highest], args.scale, level.supply):7.3f} "
                     f"{peaks:5d}  {mapped.names[worst]}")
    around = distance(np.column_stack((mapped.x, mapped.y)))
    field = (around >= FIELD_UM[0]) & (around <= FIELD_UM[1]) & ~mapped.lumped
    if not field.any():
        raise CheckError(f"no {level.design} node lies {FIELD_UM[0]:g} to {FIELD_UM[1]:g} um from {point}")
    median = float(np.median(mapped.drop[field]))
    lines.append(f"  {mapped.rail:<4} field     {int(field.sum()):5d} {'':9} {median:8.3f} "
                 f"{percent(median, args.scale, level.supply):7.3f}  (median of the nodes "
                 f"{FIELD_UM[0]:g} to {FIELD_UM[1]:g} um away)")
    return lines


def run(args):
    inputs = []
    part = read_level(args.partition, PARTITION, inputs)
    top = read_level(args.top, TOP, inputs)
    if part.supply != top.supply:
        raise CheckError(f"supplies differ: {PARTITION} {part.supply} V, {TOP} {top.supply} V")
    if abs(sum(SHARES.values()) - args.limit) > 1e-9:
        raise CheckError(f"the shares {SHARES} do not add up to the limit of {args.limit}%")
    supply = top.supply
    levels = {PARTITION: part, TOP: top}

    maps = {(design, rail): read_level_map(levels[design], rail, inputs) for design in levels for rail in RAILS}
    report = read_ir_total(needed(args.ir_total, inputs))
    check_ir_total(report, args.ir_total, maps, args, supply)

    lines = ["Inputs"] + [f"  {path}" for path in inputs] + [""]
    lines += [f"Supply {supply:.3f} V, drops scaled by {args.scale:g} from the sign-off maps at the virus power "
              f"({PARTITION} {part.power_mw:.2f} mW, {TOP} {top.power_mw:.2f} mW).",
              f"A node is hot above {100 * NUMERIC:g}% of its share at {args.scale:g} times. A standard cell is a "
              f"local peak when its drop exceeds",
              f"the median of the standard-cell nodes within {RADIUS_UM:g} um by more than {100 * RISE:g}% of the "
              f"share. Lumped nodes (SRAMs, partitions)",
              "are judged only on the threshold. Clock cells are the buffers, inverters, gates and dummy loads "
              "of the clock trees.",
              "Rise is the drop above the neighbours' median, Feed and Bump the distance to the nearest feed point "
              "and bump of the rail,",
              f"Clocks the clock cells within {RADIUS_UM:g} um and their power, Edge the distance to the nearest "
              "SRAM (partition) or partition (top).",
              "",
              f"{'Level':<13} {'Share %':>7} {'Hot above %':>11} {'1x mV':>7} {'Rise bar %':>10} {'1x mV':>7}",
              ]
    bars = {}
    for design, share in list(SHARES.items())[::-1] + [("total", args.limit)]:
        hot, bar = NUMERIC * share, RISE * share
        bars[design] = hot
        rise_text = f"{bar:10.3f} {10 * bar * supply / args.scale:7.3f}" if design != "total" else f"{'-':>10} {'-':>7}"
        lines.append(f"{design:<13} {share:7.3f} {hot:11.3f} {10 * hot * supply / args.scale:7.3f} {rise_text}")

    lines += ["", f"{'Level':<13} {'Rail':<4} {'Feed points':>11} {'Bumps':>5} {'Clock cells':>11} {'Registers':>9}"]
    for design, level in levels.items():
        roles = collections.Counter(role for _, role, _, _ in level.cells.values())
        for rail in RAILS:
            bumps = f"{len(level.bumps[rail]):5d}" if design == TOP else f"{'-':>5}"
            lines.append(f"{design:<13} {rail:<4} {len(level.feeds[rail]):11d} {bumps} "
                         f"{roles['clock']:11d} {roles['register']:9d}")

    # Maps
    lines += ["", "Maps", f"{'Level':<13} {'Rail':<4} {'Nodes':>7} {'Cells':>7} {'Judged':>7} {'Worst mV':>8} "
              f"{'1.25x %':>7} {'Hot':>5} {'Peaks':>5}  Worst"]
    hot_rows, place_lines, rise_lines, summary = [], [], [], collections.Counter()
    for (design, rail), mapped in maps.items():
        level = levels[design]
        scaled = percent(mapped.drop, args.scale, supply)
        rises = np.where(np.isfinite(mapped.rise), percent(mapped.rise, args.scale, supply), -np.inf)
        numeric = scaled > NUMERIC * SHARES[design]
        peak = rises > RISE * SHARES[design]
        hot = np.flatnonzero(numeric | peak)
        worst = int(mapped.drop.argmax())
        lines.append(f"{design:<13} {rail:<4} {len(mapped.names):7d} {int((~mapped.lumped).sum()):7d} "
                     f"{int(np.isfinite(mapped.rise).sum()):7d} {mapped.drop[worst]:8.3f} {scaled[worst]:7.3f} "
                     f"{len(hot):5d} {int(peak.sum()):5d}  {mapped.names[worst]}")

        # Nodes of one grid point share a drop, so the cell that draws most heads its place
        power = np.array([level.watts[name] for name in mapped.names])
        heads, place = places(mapped.x[hot], mapped.y[hot], np.lexsort((-power[hot], -mapped.drop[hot])))
        rows = []
        for position, index in enumerate(hot):
            clause = "both" if numeric[index] and peak[index] else "numeric" if numeric[index] else "peak"
            rows.append(point_row(level, mapped, index, clause, args))
            rows[-1]["place"] = f"{design}/{rail}/{place[position] + 1}"
        for position, head in enumerate(heads):
            members = [rows[member] for member in np.flatnonzero(place == position)]
            clauses = "+".join(sorted({member["clause"] for member in members}))
            place_lines.append(point_line(rows[head], f"  ({len(members)} hot nodes, {clauses})"))
        hot_rows += sorted(rows, key=lambda row: (int(row["place"].rsplit("/", 1)[1]), -row["drop_mv"], -row["power_uw"]))
        summary["nodes"] += len(hot)
        summary["places"] += len(heads)
        summary["peaks"] += int(peak.sum())

        # Highest rises at distinct places
        cells = np.flatnonzero(np.isfinite(mapped.rise))
        order = cells[np.lexsort((-power[cells], -mapped.rise[cells]))]
        picked, taken = [], np.zeros(len(mapped.names), dtype=bool)
        for index in order:
            if taken[index]:
                continue
            picked.append(index)
            if len(picked) == HIGHEST:
                break
            taken |= np.hypot(mapped.x - mapped.x[index], mapped.y - mapped.y[index]) <= RADIUS_UM
        for index in picked:
            row = point_row(level, mapped, index, "peak" if peak[index] else "-", args)
            rise_lines.append(point_line(row, f"  ({mapped.neighbours[index]} neighbours)"))

    # Hot places
    lines += ["", "Hot places", f"Hot nodes within {RADIUS_UM:g} um of a worse hot node share its place, and each "
              "place shows its worst node.", f"Every hot node is listed under Hot nodes and in {args.table}.", "", POINT_COLUMNS]
    lines += place_lines or ["  none"]
    lines += ["", "Hot nodes", "", f"{'Place':<20} " + POINT_COLUMNS]
    lines += [f"{row['place']:<20} " + point_line(row) for row in hot_rows] or ["  none"]

    # Total of both levels
    lines += ["", "Total of both levels",
              "Spread adds the top's worst strap connection (the larger of Even and Weighted) to the partition's "
              "worst, Lumped adds the top's partition node.",
              "Bump is the distance from the worst strap connection, or from the partition node, to the nearest "
              "bump of the rail", "(for the spine alone, from its worst cell).", "",
              f"{'Rail':<4} {'Where':<8} {'Spread mV':>9} {'1.25x %':>7} {'Hot':<4} {'Bump um':>7} "
              f"{'Lumped mV':>9} {'1.25x %':>7} {'Hot':<4} {'Bump um':>7}  Worst strap"]
    total_hot = 0
    for rail in RAILS:
        top_map = maps[(TOP, rail)]
        node_at = {name: (top_map.x[i], top_map.y[i]) for i, name in enumerate(top_map.names)}
        spine = np.flatnonzero(~top_map.lumped)
        worst = spine[top_map.drop[spine].argmax()]
        node_at["top"] = (top_map.x[worst], top_map.y[worst])
        for where in ["top"] + INSTANCES:
            row = report["rows"][(rail, where)]
            spread, lumped = row["spread"], row["lumped"]
            cells = []
            for value, place in ((spread, row["strap"] or node_at["top"]), (lumped, node_at[where])):
                scaled = percent(value, args.scale, supply)
                hot = scaled > bars["total"]
                total_hot += hot
                bump = facts(top, rail, *place, where)["bump_um"]
                cells.append(f"{value:9.3f} {scaled:7.3f} {'yes' if hot else 'no':<4} {text(bump, '7.1f'):>7}")
            strap = f"({row['strap'][0]:.1f}, {row['strap'][1]:.1f})" if row["strap"] else "-"
            lines.append(f"{rail:<4} {where:<8} {cells[0]} {cells[1]}  {strap}")
    summary["nodes"] += total_hot
    summary["places"] += total_hot

    # Highest rises
    lines += ["", "Highest local rises",
              f"The {HIGHEST} highest rises of each level and rail, each at least {RADIUS_UM:g} um from a higher one, "
              "whether or not they pass the bar.", "", POINT_COLUMNS] + rise_lines

    # Spine centre and further points
    centre = ((top.die[0] + top.die[2]) / 2, (top.die[1] + top.die[3]) / 2)
    points = [("spine centre", centre)] + [("point", point) for point in args.point]
    for label, point in points:
        lines += ["", f"Around the {label} ({point[0]:.1f}, {point[1]:.1f}) of {TOP}",
                  f"Clock cells and registers within {CENTRE_UM:g} um, with the worst drop among them and "
                  "their highest rise.", "",
                  f"  {'Rail':<4} {'Kind':<9} {'Count':>5} {'Power mW':>9} {'Worst mV':>8} {'1.25x %':>7} "
                  f"{'Rise mV':>8} {'Rise %':>7} {'Peaks':>5}  Worst"]
        for rail in RAILS:
            lines += survey_point(top, maps[(TOP, rail)], point, args)
    lines += ["", f"Worst spine cell of {TOP}", "",
              f"  {'Rail':<4} {'X':>7} {'Y':>7} {'1x mV':>7} {'1.25x %':>7} {'From centre um':>14}  Instance"]
    for rail in RAILS:
        mapped = maps[(TOP, rail)]
        spine = np.flatnonzero(~mapped.lumped)
        worst = spine[mapped.drop[spine].argmax()]
        lines.append(f"  {rail:<4} {mapped.x[worst]:7.2f} {mapped.y[worst]:7.2f} {mapped.drop[worst]:7.3f} "
                     f"{percent(mapped.drop[worst], args.scale, supply):7.3f} "
                     f"{np.hypot(mapped.x[worst] - centre[0], mapped.y[worst] - centre[1]):14.1f}  {mapped.names[worst]}")

    lines += ["", f"hot-spots {summary['nodes']} hot points in {summary['places']} places, "
              f"{summary['peaks']} of them local peaks, at {args.scale:g} times the virus power"]

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.table, "w", newline="") as handle:
        table = csv.DictWriter(handle, TABLE_HEADER, delimiter="\t")
        table.writeheader()
        for row in hot_rows:
            table.writerow({key: ("-" if value is None else f"{value:.4f}" if isinstance(value, float) else value)
                            for key, value in row.items()})
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off output of hoist_tae")
    parser.add_argument("--partition", required=True, help="sign-off output of tae_partition")
    parser.add_argument("--ir-total", required=True, help="report of make ir-total")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--point", action="append", default=[], help="x,y in um of a further place to survey")
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args(sys.argv[1:])
    try:
        args.point = [tuple(float(value) for value in point.split(",")) for point in args.point]
        if any(len(point) != 2 for point in args.point):
            raise ValueError
    except ValueError:
        parser.error("--point takes x,y in um")
    return run(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR hot-spots: {error}")
        sys.exit(1)
