#!/usr/bin/env python3
# ==============================================================================
# ir_total.py : static IR of both levels per rail and partition
# ==============================================================================

import argparse
import collections
import csv
import json
import os
import re
import sys

import numpy as np

RAILS     = ("VDD", "VSS")
PARTITION = "tae_partition"
INSTANCES = [f"u_part{index}" for index in range(8)]
HEADER    = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MODELS    = ("node", "even", "weighted")

# A voltage may lie this far beyond its ideal supply before the map is
# taken as unreadable (solver rounding is far below it).
TOLERANCE_V = 1e-6

# The own analysis must repeat the top's sign-off map within this at every
# instance, or its strap figures stand on a different grid, load or feed.
AGREEMENT_MV = 0.1


class CheckError(Exception):
    pass


Survey = collections.namedtuple("Survey", "dbu die kinds instances")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------

def read_run(folder, design):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != design:
        raise CheckError(f"{path} is the run of {report.get('name')}, not {design}")
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail", "open"):
        status = ir.get("status") if ir else "missing"
        raise CheckError(f"{path}: the ir check did not complete (status {status})")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CheckError(f"{path} gives no power_mw")
    return power


# Die and instance boxes in um, the nets on each instance's supply pins, and
# the kind of each master
def read_survey(folder):
    path = os.path.join(folder, "placement", "survey.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"no survey {path}")
    dbu, die, kinds, instances = None, None, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "block":
                    dbu = int(fields[1])
                    die = tuple(int(value) / dbu for value in fields[3:7])
                elif fields[0] == "master":
                    kinds[fields[1]] = fields[2]
                elif fields[0] == "instance":
                    box = tuple(int(value) / dbu for value in fields[4:8])
                    nets = set(fields[9::2])
                    instances[plain(fields[1])] = (fields[2], box, nets)
            except (IndexError, ValueError, TypeError):
                raise CheckError(f"{path}:{number}: unreadable line") from None
    if dbu is None or not instances:
        raise CheckError(f"{path} holds no block or no instances")
    if any(master not in kinds for master, _, _ in instances.values()):
        raise CheckError(f"{path}: an instance has a master that the survey does not list")
    return Survey(dbu, die, kinds, instances)


# One row for every instance on the rail, and nothing else
def read_map(path, rail, expected):
    if not os.path.isfile(path):
        raise CheckError(f"no voltage map {path}")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER) or row[1] != rail:
                raise CheckError(f"{path}:{number}: unreadable row {row}")
            try:
                values = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {row}") from None
            if not np.isfinite(values).all():
                raise CheckError(f"{path}:{number}: a coordinate or voltage is not a number")
            name = plain(row[0])
            if name in rows:
                raise CheckError(f"{path}:{number}: {name} appears twice")
            rows[name] = values
    missing, extra = sorted(expected - rows.keys()), sorted(rows.keys() - expected)
    if missing:
        raise CheckError(f"{path} lacks {len(missing)} instances of the rail, such as {', '.join(missing[:3])}")
    if extra:
        raise CheckError(f"{path} has {len(extra)} instances that are not on the rail, such as {', '.join(extra[:3])}")
    return rows


# VDD drops below its supply, VSS rises above ground.
def drop_mv(rail, volts, supply):
    drop = supply - volts if rail == "VDD" else volts
    if drop < -TOLERANCE_V:
        raise CheckError(f"{rail} map has a node {-drop * 1e3:.3f} mV beyond its ideal supply")
    return 1000.0 * drop


def on_rail(instances, rail):
    return {name for name, (_, _, nets) in instances.items() if rail in nets}


# ------------------------------------------------------------------------------
# Sign-off's IR scripts
# ------------------------------------------------------------------------------

QUOTED = r'"(?:[^"\\]|\\.)*"'
BOX    = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'


def words(text):
    return [re.sub(r"\\(.)", r"\1", word[1:-1]) for word in re.findall(QUOTED, text)]


# Supply, power of each instance, layer resistances and feed boxes, as the
# sign-off handed them to its solver for one rail
def read_script(folder, rail, keys=("volts", "watts", "ohms", "sources")):
    path = os.path.join(folder, "ir", f"{rail}.tcl")
    if not os.path.isfile(path):
        raise CheckError(f"no IR script {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            setting = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
            if setting and setting.group(1) in keys:
                if setting.group(1) in found:
                    raise CheckError(f"{path} sets {setting.group(1)} twice")
                found[setting.group(1)] = setting.group(2)
    missing = sorted(set(keys) - found.keys())
    if missing:
        raise CheckError(f"{path} does not set {', '.join(missing)}")

    script = {}
    try:
        if "volts" in keys:
            if not re.fullmatch(QUOTED, found["volts"]):
                raise ValueError
            script["volts"] = float(words(found["volts"])[0])
            if script["volts"] <= 0:
                raise ValueError
        for key in ("watts", "ohms"):
            if key in keys:
                if not re.fullmatch(rf"\[list(?: {QUOTED})*\]", found[key]):
                    raise ValueError
                pairs = words(found[key])
                if len(pairs) % 2 or not pairs:
                    raise ValueError
                script[key] = {plain(pairs[index]): float(pairs[index + 1]) for index in range(0, len(pairs), 2)}
                if len(script[key]) != len(pairs) // 2 or min(script[key].values()) < 0:
                    raise ValueError
        if "sources" in keys:
            if not re.fullmatch(rf"\[list(?: {BOX})*\]", found["sources"]):
                raise ValueError
            script["sources"] = [(layer, tuple(int(value) for value in box))
                                 for layer, *box in re.findall(BOX, found["sources"])]
            if not script["sources"]:
                raise ValueError
    except (ValueError, IndexError):
        raise CheckError(f"{path}: unreadable {', '.join(keys)}") from None
    return script


# Both rails of one run must agree on everything but their feed
def read_scripts(folder):
    scripts = {rail: read_script(folder, rail) for rail in RAILS}
    for key in ("volts", "watts", "ohms"):
        if scripts["VDD"][key] != scripts["VSS"][key]:
            raise CheckError(f"{folder}: the VDD and VSS runs used different {key}")
    return scripts


# Feed boxes as centre points in um
def feed_centres(script, dbu):
    return [(layer, (box[0] + box[2]) / (2 * dbu), (box[1] + box[3]) / (2 * dbu)) for layer, box in script["sources"]]


# ------------------------------------------------------------------------------
# Own analysis
# ------------------------------------------------------------------------------

def inside(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


# The solver feeds a net over its block pins. Any pins of the net become
# plain wires, and the sign-off's feed boxes become its one pin.
def feed_at_sources(block, rail, sources):
    import odb

    tech = block.getDataBase().getTech()
    net = block.findNet(rail)
    wire = odb.dbSWire_create(net, "ROUTED")
    terms = list(net.getBTerms())
    for term in terms:
        for pin in list(term.getBPins()):
            for box in pin.getBoxes():
                odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
            odb.dbBPin_destroy(pin)
    term = terms[0] if terms else odb.dbBTerm_create(net, f"{rail}_feed")
    pin = odb.dbBPin_create(term)
    for layer, box in sources:
        if tech.findLayer(layer) is None:
            raise CheckError(f"{rail} feed box on unknown layer {layer}")
        odb.dbBox_create(pin, tech.findLayer(layer), *box)
    pin.setPlacementStatus("FIRM")


# Each connection of the top grid to a partition becomes a load of its own,
# placed on the via that lands on the partition's supply pin. The partition's
# pins are cut from the net, so its own straps carry nothing at this level.
def add_strap_loads(block):
    import odb

    database = block.getDataBase()
    tech = database.getTech()
    library = odb.dbLib_create(database, "strap_loads", tech, "/")
    masters, loads = {}, []
    for rail in RAILS:
        net = block.findNet(rail)
        vias = {}
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    vias.setdefault(via.getBottomLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for name in INSTANCES:
            inst = block.findInst(name)
            term = inst.findITerm(rail)
            pins = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                    for layer, rect in term.getGeometries()]
            layers = {layer for layer, _ in pins}
            if len(layers) != 1:
                raise CheckError(f"{name}/{rail} has pins on {sorted(layers)}, not on one layer")
            layer = layers.pop()
            outline = inst.getBBox()
            outline = (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())
            if inst.getOrient() not in ("R0", "MX"):
                raise CheckError(f"{name} is placed {inst.getOrient()}, and only R0 and MX are mapped")
            within = [via for via in vias.get(layer, []) if inside(via, outline)]
            landed = [via for via in within if any(inside(via, pin) for _, pin in pins)]
            if not landed or len(landed) != len(within):
                raise CheckError(f"{name}/{rail}: {len(landed)} of {len(within)} vias onto {layer} land on its pins")
            term.disconnect()
            for index, (x_min, y_min, x_max, y_max) in enumerate(landed):
                size = (rail, x_max - x_min, y_max - y_min)
                if size not in masters:
                    master = odb.dbMaster_create(library, "strap_load_{}_{}_{}".format(*size))
                    master.setType("BLOCK")
                    master.setWidth(size[1])
                    master.setHeight(size[2])
                    port = odb.dbMTerm_create(master, rail, "INOUT", "POWER" if rail == "VDD" else "GROUND")
                    odb.dbBox_create(odb.dbMPin_create(port), tech.findLayer(layer), 0, 0, size[1], size[2])
                    master.setFrozen()
                    masters[size] = master
                load = odb.dbInst_create(block, masters[size], f"{name}_strap_{rail}_{index}")
                load.setLocation(x_min, y_min)
                load.setPlacementStatus("FIRM")
                load.findITerm(rail).connect(net)
                x, y = (x_min + x_max) / 2, (y_min + y_max) / 2
                local_y = y - outline[1] if inst.getOrient() == "R0" else outline[3] - y
                loads.append((load.getName(), name, rail, x / 1000.0, y / 1000.0,
                              (x - outline[0]) / 1000.0, local_y / 1000.0))
    return loads


# Current that the partition's sign-off run drew from each of its feed
# points: the sum over the segments that meet the node under the point.
def feed_currents(folder, points, rail):
    path = os.path.join(folder, "ir", f"{rail}.current.csv")
    if not os.path.isfile(path):
        raise CheckError(f"no current map {path}")
    layer = {point[0] for point in points}
    if len(layer) != 1:
        raise CheckError(f"the partition's feed points of {rail} lie on {sorted(layer)}, not on one layer")
    layer = layer.pop()
    amps = collections.defaultdict(float)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, row in enumerate(reader, start=2):
            try:
                for on, x, y in (row[0:3], row[3:6]):
                    if on == layer:
                        amps[(float(x), float(y))] += abs(float(row[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unreadable row {row}") from None
    if not amps:
        raise CheckError(f"{path} has no node on {layer}")
    nodes = np.array(list(amps))
    values = np.array([amps[node] for node in amps])
    found = []
    for _, x, y in points:
        distance = np.hypot(nodes[:, 0] - x, nodes[:, 1] - y)
        nearest = int(distance.argmin())
        if distance[nearest] > 0.5:
            raise CheckError(f"{path}: no {layer} node within 0.5 um of the feed point ({x}, {y})")
        found.append((x, y, values[nearest]))
    return found


# Share of its partition's power for each load: even, or in proportion to the
# current of the partition's nearest feed point on the same strap, split over
# the loads that share that point.
def load_shares(loads, feeds):
    shares = {}
    for name in INSTANCES:
        for rail in RAILS:
            mine = [load for load in loads if load[1] == name and load[2] == rail]
            if feeds is None:
                shares.update({load[0]: 1.0 / len(mine) for load in mine})
                continue
            points = np.array([(x, y) for x, y, _ in feeds[rail]])
            owner = {}
            for load in mine:
                row = np.abs(points[:, 1] - load[6]) < 0.5
                if not row.any():
                    raise CheckError(f"{load[0]} lies on no strap with a feed point of the partition")
                candidates = np.flatnonzero(row)
                owner[load[0]] = candidates[np.abs(points[candidates, 0] - load[5]).argmin()]
            sharing = collections.Counter(owner.values())
            amps = {load: feeds[rail][point][2] / sharing[point] for load, point in owner.items()}
            total = sum(amps.values())
            if total <= 0:
                raise CheckError(f"{name}/{rail}: the partition's feed points carry no current")
            shares.update({load: value / total for load, value in amps.items()})
    return shares


def tcl_word(text):
    return '"' + re.sub(r'([\\"\[\]$])', r"\\\1", text) + '"'


# Sign-off's solver set-up on a prepared database: its resistances are
# already in the database, its powers and supplies are set here.
def analyze(database_path, watts, volts, outputs):
    from openroad import Design, Tech

    session = Tech()
    design = Design(session)
    design.readDb(database_path)
    block = design.getBlock()
    for net in block.getNets():
        if net.getSigType() == "POWER":
            design.evalTclString(f"set_pdnsim_net_voltage -net {tcl_word(net.getName())} -voltage {volts}")
        elif net.getSigType() == "GROUND":
            design.evalTclString(f"set_pdnsim_net_voltage -net {tcl_word(net.getName())} -voltage 0")

    power_path = os.path.splitext(database_path)[0] + ".power.tcl"
    with open(power_path, "w") as handle:
        handle.write("set watts [dict create]\n")
        for name, value in watts.items():
            handle.write(f"dict set watts {tcl_word(name)} {float(value)!r}\n")
    design.evalTclString(f"source {tcl_word(power_path)}")
    answer = design.evalTclString(r"""
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr count
  }
}
set count""")
    if answer != str(len(watts)):
        raise CheckError(f"powers for {len(watts)} instances were set on {answer}")

    for rail, result in outputs.items():
        if os.path.exists(result):
            os.remove(result)
        design.evalTclString(f"analyze_power_grid -net {rail} -voltage_file {tcl_word(result)}")
        if not os.path.isfile(result):
            raise CheckError(f"analyze_power_grid wrote no {result}")


# Feed, resistances and extra loads go into a copy of the database, since the
# timer knows no master that appears after loading and the solver then crashes.
def prepare(database_path, scripts, result_path, edit=None):
    import odb

    if not os.path.isfile(database_path):
        raise CheckError(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise CheckError(f"{database_path} holds no block")
    tech = database.getTech()
    for layer, value in scripts["VDD"]["ohms"].items():
        if tech.findLayer(layer) is None:
            raise CheckError(f"the sign-off sets a resistance on {layer}, which the database lacks")
        tech.findLayer(layer).setResistance(value)
    extra = edit(block) if edit else None
    for rail in RAILS:
        feed_at_sources(block, rail, scripts[rail]["sources"])
    odb.write_db(database, result_path)
    return block.getName(), extra


def solve(args):
    read_run(args.partition, PARTITION)
    read_run(args.top, "hoist_tae")
    scripts = read_scripts(args.top)
    watts = dict(scripts["VDD"]["watts"])
    for name in INSTANCES:
        if name not in watts:
            raise CheckError(f"the top's sign-off gives {name} no power")
    os.makedirs(args.work, exist_ok=True)
    database_path = os.path.join(args.work, f"{args.model}.odb")

    def check_parts(block):
        for name in INSTANCES:
            inst = block.findInst(name)
            if inst is None or inst.getMaster().getName() != PARTITION or not inst.isPlaced():
                raise CheckError(f"{args.top_odb}: {name} is not a placed {PARTITION}")
        return add_strap_loads(block) if args.model != "node" else None

    design, loads = prepare(args.top_odb, scripts, database_path, check_parts)
    if design != "hoist_tae":
        raise CheckError(f"{args.top_odb} holds {design}, not hoist_tae")
    if args.model != "node":
        feeds = None
        if args.model == "weighted":
            dbu = read_survey(args.partition).dbu
            feeds = {rail: feed_currents(args.partition, feed_centres(read_script(args.partition, rail, ("sources",)), dbu),
                                         rail) for rail in RAILS}
        shares = load_shares(loads, feeds)
        for load in loads:
            watts[load[0]] = watts[load[1]] * shares[load[0]]
        for name in INSTANCES:
            del watts[name]
        with open(os.path.join(args.work, f"{args.model}.csv"), "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["Load", "Partition", "Rail", "X location", "Y location", "Share"])
            table.writerows([(*load[:5], f"{shares[load[0]]:.6g}") for load in loads])

    analyze(database_path, watts, scripts["VDD"]["volts"],
            {rail: os.path.join(args.work, f"{args.model}_{rail}.voltage.csv") for rail in RAILS})
    return 0


# ------------------------------------------------------------------------------
# Sum of the levels
# ------------------------------------------------------------------------------

def read_loads(work, model):
    path = os.path.join(work, f"{model}.csv")
    if not os.path.isfile(path):
        raise CheckError(f"no strap loads {path}")
    loads = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                loads[row["Load"]] = (row["Partition"], row["Rail"], float(row["X location"]), float(row["Y location"]))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}") from None
    if not loads:
        raise CheckError(f"{path} holds no loads")
    return loads


# Worst drop over each partition's strap connections in one own model
def strap_drops(args, model, rail, top_instances, supply):
    loads = read_loads(args.work, model)
    mine = {name for name, (_, on, _, _) in loads.items() if on == rail}
    nodes = read_map(os.path.join(args.work, f"{model}_{rail}.voltage.csv"), rail,
                     (on_rail(top_instances, rail) - set(INSTANCES)) | mine)
    counts = collections.Counter(loads[load][0] for load in mine)
    worst = {}
    for load in mine:
        partition, _, x, y = loads[load]
        drop = drop_mv(rail, nodes[load][2], supply)
        if partition not in worst or drop > worst[partition][0]:
            worst[partition] = (drop, x, y, counts[partition])
    if sorted(worst) != INSTANCES:
        raise CheckError(f"{model}/{rail}: strap connections of {sorted(worst)} only")
    return worst


def total(args):
    part_power = read_run(args.partition, PARTITION)
    top_power = read_run(args.top, "hoist_tae")
    part_supply = read_script(args.partition, "VDD", ("volts",))["volts"]
    top_supply = read_script(args.top, "VDD", ("volts",))["volts"]
    if abs(part_supply - top_supply) > 1e-9:
        raise CheckError(f"supplies differ: {PARTITION} {part_supply} V, hoist_tae {top_supply} V")
    supply = top_supply
    top_instances = read_survey(args.top).instances
    part_instances = read_survey(args.partition).instances
    parts = sorted(name for name, (master, _, _) in top_instances.items() if master == PARTITION)
    if parts != INSTANCES:
        raise CheckError(f"the top's survey places {parts}, not {INSTANCES}")

    lines = [
        f"Top        {args.top} ({top_power:.2f} mW), sign-off",
        f"Partition  {args.partition} ({part_power:.2f} mW for each instance), sign-off",
        f"Own        {args.work}, analyze_power_grid on {args.top_odb}",
        f"Supply     {supply:.3f} V from the IR runs, drops scaled by {args.scale:g}",
        "",
        "Node is the top's drop at the partition's single node in the sign-off map.",
        "Even and Weighted are the own analysis's worst over the partition's strap",
        "connections, with the partition's power drawn over them evenly, or as its",
        "own sign-off run drew it from its feed points. Each model adds the",
        "partition's own worst (Part, sign-off): Spread takes the larger of Even and",
        "Weighted, Lumped takes Node. Drops in mV, the two totals in % of the supply",
        "after scaling, and the worse of them is judged.",
        "",
        "Own analysis against the top's sign-off map, same loads and feed points",
        f"{'Rail':<5} {'Rows':>7} {'Worst difference mV':>20}  At",
    ]

    results = {}
    for rail in RAILS:
        part_map = read_map(os.path.join(args.partition, "ir", f"{rail}.voltage.csv"), rail,
                            on_rail(part_instances, rail))
        part_mv = max(drop_mv(rail, volts, supply) for _, _, volts in part_map.values())
        top_map = read_map(os.path.join(args.top, "ir", f"{rail}.voltage.csv"), rail,
                           on_rail(top_instances, rail))
        own_map = read_map(os.path.join(args.work, f"node_{rail}.voltage.csv"), rail,
                           on_rail(top_instances, rail))
        difference = {name: 1000.0 * abs(own_map[name][2] - values[2]) for name, values in top_map.items()}
        where = max(difference, key=difference.get)
        lines.append(f"{rail:<5} {len(difference):7d} {difference[where]:20.4f}  {where}")
        if difference[where] > AGREEMENT_MV:
            raise CheckError(f"{rail}: the own analysis differs from the sign-off map by "
                             f"{difference[where]:.4f} mV at {where} (at most {AGREEMENT_MV} mV)")

        even = strap_drops(args, "even", rail, top_instances, supply)
        weighted = strap_drops(args, "weighted", rail, top_instances, supply)
        spine = max(drop_mv(rail, top_map[name][2], supply) for name in top_map if name not in INSTANCES)
        results[rail] = [("top", "-", spine, None, None, spine, None, "")]
        for name in INSTANCES:
            node = drop_mv(rail, top_map[name][2], supply)
            top_mv, x, y, _ = max(even[name], weighted[name])
            results[rail].append((name, even[name][3], node, even[name][0], weighted[name][0], top_mv, part_mv,
                                  f"({x:.1f}, {y:.1f})"))

    lines.append("")
    lines.append(f"{'Rail':<5} {'Where':<8} {'Straps':>6} {'Node':>7} {'Even':>7} {'Weighted':>8} {'Part':>6} "
                 f"{'Spread %':>8} {'Lumped %':>8} {'Limit %':>7}  Result  Worst strap")

    # The partition run holds its feed points at the ideal supply, so the top's
    # drop at the connections adds to the partition's own worst. Static drop is
    # linear in the load current, so the sum scales with power.
    def percent_of(drop_mv_sum):
        return 100.0 * args.scale * drop_mv_sum / (1000.0 * supply)

    worst = {}
    for rail in RAILS:
        percents = {"spread": [], "lumped": []}
        for where, straps, node, even_mv, weighted_mv, top_mv, part_mv, place in results[rail]:
            spread = percent_of(top_mv + (part_mv or 0.0))
            lumped = percent_of(node + (part_mv or 0.0))
            percents["spread"].append((spread, where))
            percents["lumped"].append((lumped, where))
            judged = max(spread, lumped)
            cells = ["-" if value is None else f"{value:.3f}" for value in (node, even_mv, weighted_mv, part_mv)]
            lines.append(f"{rail:<5} {where:<8} {straps:>6} {cells[0]:>7} {cells[1]:>7} {cells[2]:>8} {cells[3]:>6} "
                         f"{spread:8.3f} {lumped:8.3f} {args.limit:7.2f}  "
                         f"{'PASS' if judged <= args.limit else 'FAIL':<6}  {place}".rstrip())
        spread_worst = max(percents["spread"])
        lumped_worst = max(percents["lumped"])
        worst[rail] = max(spread_worst[0], lumped_worst[0])
        lines.append(f"{rail:<5} {'worst':<8} {'':>6} {'':>7} {'':>7} {'':>8} {'':>6} "
                     f"{spread_worst[0]:8.3f} {lumped_worst[0]:8.3f} {args.limit:7.2f}  "
                     f"{'PASS' if worst[rail] <= args.limit else 'FAIL':<6}  "
                     f"spread {spread_worst[1]}, lumped {lumped_worst[1]}")
        lines.append("")

    overall = max(worst.values())
    verdict = "PASS" if overall <= args.limit else "FAIL"
    lines.append(f"ir-total {overall:.3f} {args.limit:.3f} {verdict}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("solve", "total"))
    parser.add_argument("--top", required=True, help="sign-off output of hoist_tae")
    parser.add_argument("--partition", required=True, help="sign-off output of tae_partition")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", choices=MODELS)
    parser.add_argument("--scale", type=float)
    parser.add_argument("--limit", type=float, help="percent of the supply")
    parser.add_argument("--report")
    args = parser.parse_args(sys.argv[1:])
    if args.step == "solve":
        if not args.model:
            parser.error("solve needs --model")
        return solve(args)
    if args.scale is None or args.limit is None or not args.report:
        parser.error("total needs --scale, --limit and --report")
    return total(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR ir-total: {error}")
        sys.exit(1)
