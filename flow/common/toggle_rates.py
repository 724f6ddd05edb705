#!/usr/bin/env python3
# ==============================================================================
# toggle_rates.py : toggle rates of a sign-off power workload
# ==============================================================================

import argparse
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="activity.tcl of a sign-off power run")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    groups = {"lanes": [], "flops": [], "lane flops": [], "all": []}
    clock_rate = None
    with open(args.activity) as handle:
        for number, line in enumerate(handle, start=1):
            # The table ends where the loop that applies it begins.
            if line.startswith("foreach {objects setter}"):
                break
            found = LINE.match(line.rstrip("\n"))
            if not found:
                sys.exit(f"ERROR {args.activity}:{number}: unparsed line")
            name = found.group(1).replace("\\", "")
            rate = float(found.group(2))
            if name == args.clock:
                clock_rate = rate
            if "." not in name or name.rsplit(".", 1)[1] not in OUTPUTS:
                continue
            lane = name.startswith("g_lane[")
            flop = name.endswith(".QN") or name.endswith(".Q")
            groups["all"].append(rate)
            if lane:
                groups["lanes"].append(rate)
            if flop:
                groups["flops"].append(rate)
            if lane and flop:
                groups["lane flops"].append(rate)

    # A clock toggles twice a cycle.
    if not clock_rate:
        sys.exit(f"ERROR no activity of {args.clock}")
    cycles = clock_rate / 2.0
    print(f"{'Group':<12} {'Outputs':>8} {'Toggles per cycle':>18}")
    for group, rates in groups.items():
        if not rates:
            sys.exit(f"ERROR no output pins in group {group}")
        print(f"{group:<12} {len(rates):8d} {sum(rates) / len(rates) / cycles:18.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
