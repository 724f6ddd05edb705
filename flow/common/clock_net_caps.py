#!/usr/bin/env python3
# ==============================================================================
# clock_net_caps.py : clock nets' total capacitance in two extractions
# ==============================================================================
# Usage: clock_net_caps.py BEFORE.spef AFTER.spef [--pattern REGEX] [--top N]
#
# Reads each *D_NET's total capacitance from two extractions of the same
# design, for the nets whose names match the pattern (by default the names
# that the tree builder and the top's trunk give clock nets), and lists the
# largest changes. For a change, the coupling capacitors of the net in the
# second file are summed per other net, so that a new neighbour shows.
# Not a pass/fail check: it exits non-zero only if a file holds no nets, the
# pattern matches none, or a line of a net's record cannot be read.

import argparse
import re
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def read_spef(path, pattern):
    names, totals, coupling = {}, {}, {}
    unit = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = None
                name = names.get(fields[1], fields[1])
                net = name if pattern.search(name) else None
                if net is not None:
                    totals[net] = float(fields[2])
                    coupling[net] = {}
            elif head == "*CAP":
                section = "cap"
            elif head in ("*RES", "*CONN", "*END", "*PORTS"):
                section = None
            elif section == "map" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
            elif section == "cap" and net is not None:
                if len(fields) == 4:
                    for node in fields[1:3]:
                        other = names.get(node.split(":")[0], node.split(":")[0])
                        if other != net:
                            coupling[net][other] = coupling[net].get(other, 0.0) + float(fields[3])
                elif len(fields) != 3:
                    sys.exit(f"{path}:{number}: unread capacitor line: {line.strip()}")
    if unit is None:
        sys.exit(f"{path}: no *C_UNIT")
    if not totals:
        sys.exit(f"{path}: no net matches {pattern.pattern}")
    scale = lambda values: {key: value * unit for key, value in values.items()}
    return scale(totals), {key: scale(value) for key, value in coupling.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--pattern", default=r"^clknet_|_clk|clk_")
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    pattern = re.compile(args.pattern)
    before, _ = read_spef(args.before, pattern)
    after, coupling = read_spef(args.after, pattern)
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("no clock net is in both files")
    changes = sorted((after[name] - before[name], name) for name in common)
    deltas = [change for change, _ in changes]
    print(f"clock nets in both files: {len(common)} (only before: {len(set(before) - set(after))}, "
          f"only after: {len(set(after) - set(before))})")
    print(f"change of total capacitance: {deltas[0]:+.2f} to {deltas[-1]:+.2f} fF, "
          f"{sum(1 for d in deltas if abs(d) > 1.0)} nets beyond 1 fF")
    for change, name in reversed(changes[-args.top:]):
        neighbours = sorted(coupling[name].items(), key=lambda item: -item[1])[:2]
        text = ", ".join(f"{other} {value:.2f} fF" for other, value in neighbours)
        print(f"  {change:+7.2f} fF  {name}  {before[name]:.2f} -> {after[name]:.2f} fF; most coupling after: {text}")


if __name__ == "__main__":
    main()
