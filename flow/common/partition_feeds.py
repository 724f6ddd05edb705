#!/usr/bin/env python3
# ==============================================================================
# partition_feeds.py : partition feed points from the top's grid
# ==============================================================================

import argparse
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
PARTITION = "tae_partition"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Top's connections to each partition
# ------------------------------------------------------------------------------

# Every M6-M7 via of a supply net that lands inside a partition, in the
# partition's own coordinates (a mirrored row flips y)
def connections(database_path):
    import odb

    if not os.path.isfile(database_path):
        raise CheckError(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise CheckError(f"{database_path} holds no block")
    dbu = block.getDbUnitsPerMicron()

    parts = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            if inst.getOrient() not in ("R0", "MX"):
                raise CheckError(f"{inst.getName()} is placed {inst.getOrient()}, not R0 or MX")
            parts[inst.getName()] = (inst.getBBox(), inst.getOrient())
    if not parts:
        raise CheckError(f"{database_path} holds no {PARTITION}")

    points = {rail: {name: set() for name in parts} for rail in RAILS}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None:
            raise CheckError(f"{database_path} has no net {rail}")
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    continue
                via = box.getBlockVia() or box.getTechVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if layers != {"M6", "M7"}:
                    continue
                x, y = box.getViaXY()
                for name, (outline, orient) in parts.items():
                    if outline.xMin() <= x <= outline.xMax() and outline.yMin() <= y <= outline.yMax():
                        local_y = y - outline.yMin() if orient == "R0" else outline.yMax() - y
                        points[rail][name].add((round((x - outline.xMin()) / dbu, 3), round(local_y / dbu, 3)))
    for rail in RAILS:
        for name, found in points[rail].items():
            if not found:
                raise CheckError(f"no M6-M7 via of {rail} lands on {name}")
    return points


# ------------------------------------------------------------------------------
# Sign-off's feed points
# ------------------------------------------------------------------------------

def configured(config_path):
    if not os.path.isfile(config_path):
        raise CheckError(f"no configuration {config_path}")
    text = open(config_path).read()
    sources = {}
    for rail in RAILS:
        found = re.search(rf"^sources\.{rail}\s*=\s*\[(.*?)^\]", text, re.S | re.M)
        if not found:
            raise CheckError(f"{config_path} gives no sources.{rail}")
        entries = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', found.group(1))
        left = re.sub(r'\[\s*"\w+"\s*,\s*[-\d.]+\s*,\s*[-\d.]+\s*\]|[\s,]', "", found.group(1))
        if left or not entries:
            raise CheckError(f"{config_path}: unreadable sources.{rail}")
        sources[rail] = [(layer, float(x), float(y)) for layer, x, y in entries]
    return text, sources


def sources_text(rail, points):
    rows = []
    ordered = sorted(points, key=lambda point: (point[1], point[0]))
    for start in range(0, len(ordered), 4):
        rows.append("  " + ", ".join(f'["M6", {x:7.3f}, {y:7.3f}]' for x, y in ordered[start:start + 4]) + ",")
    return f"sources.{rail} = [\n" + "\n".join(rows) + "\n]\n"


# ------------------------------------------------------------------------------
# Report and configurations
# ------------------------------------------------------------------------------

# Each set's sign-off drop beside the drop at the configured points
def drop_items(report_path):
    import json

    if not os.path.isfile(report_path):
        raise CheckError(f"no sign-off report {report_path}")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        raise CheckError(f"{report_path}: the ir check did not pass ({check.get('status') if check else 'absent'})")
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(VDD|VSS)$", item.get("name", ""))
        value = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item.get("text", ""))
        if not found or not value:
            raise CheckError(f"{report_path}: unparsed ir item {item}")
        drops[found.group(1)] = (float(value.group(1)), float(value.group(2)), value.group(3))
    if sorted(drops) != sorted(RAILS):
        raise CheckError(f"{report_path}: ir items for {sorted(drops)} only")
    return drops


def compare(args):
    reference = drop_items(args.reference)
    sets = sorted(name for name in os.listdir(args.out) if re.fullmatch(r"feeds_\d+\.toml", name))
    if not sets:
        raise CheckError(f"no feed sets in {args.out}")
    lines = [f"Sign-off drop at the configured points: {args.reference}", "",
             f"{'Set':<9} {'Rail':<5} {'Drop %':>7} {'mV':>7} {'Configured mV':>14} {'Change':>7}  Worst node"]
    worse = []
    for name in sets:
        stem = name[:-len(".toml")]
        drops = drop_items(os.path.join(args.out, stem, "report.json"))
        for rail in RAILS:
            percent, millivolts, where = drops[rail]
            change = millivolts - reference[rail][1]
            lines.append(f"{stem:<9} {rail:<5} {percent:7.3f} {millivolts:7.3f} {reference[rail][1]:14.3f} "
                         f"{change:+7.3f}  {where}")
            if change > 0:
                worse.append(f"{stem} {rail}")
    verdict = "FAIL" if worse else "PASS"
    lines.append("")
    lines.append(f"partition-feeds {verdict}" + (f": the configured points are not the worse case for {', '.join(worse)}"
                                                 if worse else ""))
    open(os.path.join(args.out, "compare.rpt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not worse else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("sets", "compare"))
    parser.add_argument("--top-odb")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--reference", help="report.json of the partition's sign-off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return sets(args) if args.step == "sets" else compare(args)
    except CheckError as error:
        print(f"FAIL partition-feeds: {error}")
        return 1


def sets(args):
    if not args.top_odb:
        raise CheckError("sets needs --top-odb")
    points = connections(args.top_odb)
    text, sources = configured(args.config)

    os.makedirs(args.out, exist_ok=True)
    lines = [f"Top database     {args.top_odb}",
             f"Configuration    {args.config}",
             ""]

    # one configuration for each distinct set of connections
    groups = []
    for name in sorted(points["VDD"]):
        key = (frozenset(points["VDD"][name]), frozenset(points["VSS"][name]))
        for group in groups:
            if group["key"] == key:
                group["names"].append(name)
                break
        else:
            groups.append({"key": key, "names": [name]})

    lines.append("Set  Instances             VDD points  VSS points  Sign-off's points off a via, worst distance um")
    body = re.sub(r"^sources\.(VDD|VSS)\s*=\s*\[.*?^\]\n?", "", text, flags=re.S | re.M)
    for index, group in enumerate(groups):
        spread = []
        for rail, rail_points in zip(RAILS, group["key"]):
            worst = 0.0
            for _, x, y in sources[rail]:
                worst = max(worst, min(math.hypot(x - px, y - py) for px, py in rail_points))
            spread.append(f"{rail} {worst:.3f}")
        lines.append(f"{index:<4} {' '.join(group['names']):<21} {len(group['key'][0]):>10}  {len(group['key'][1]):>10}  "
                     + ", ".join(spread))
        config = os.path.join(args.out, f"feeds_{index}.toml")
        with open(config, "w") as handle:
            handle.write(f"# Written by flow/common/partition_feeds.py from {args.config}, with the feed points\n")
            handle.write(f"# of {', '.join(group['names'])} as the top's grid connects them\n")
            handle.write(f'name = "{PARTITION}"\n')
            handle.write(body.rstrip() + "\n\n")
            for rail, rail_points in zip(RAILS, group["key"]):
                handle.write(sources_text(rail, rail_points) + "\n")
    lines.append("")
    lines.append(f"Sign-off feeds VDD at {len(sources['VDD'])} and VSS at {len(sources['VSS'])} points.")
    report = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "feeds.rpt"), "w").write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
