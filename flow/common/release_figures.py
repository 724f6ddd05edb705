#!/usr/bin/env python3
# ==============================================================================
# release_figures.py : the README's table of results from one build's reports
# ==============================================================================
# Usage: release_figures.py [--build build]
#
# Reads the reports that make signoff leaves in the build folder: each level's
# sign-off (signoff/NAME/report.json), flat timing (flat_timing/summary.txt),
# the level checks (level_checks/*.rpt) and the logs of the simulations
# (signoff/*.log), and prints the measured value of each row of the README's
# table of targets. A figure that cannot be read stops it with an error, so
# that no row is left blank or filled from elsewhere.

import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def need(match, what):
    if match is None:
        raise Missing(what)
    return match


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no file {path}")
    return path.read_text()


def report(build, level):
    return json.loads(read(build / "signoff" / level / "report.json"))


def items(rep, check):
    if check not in rep["checks"]:
        raise Missing(f"{rep['name']}: no check {check}")
    return {item["name"]: item["text"] for item in rep["checks"][check].get("items", [])}


def ns_to_ps(text, what):
    return float(need(re.match(r"(-?[\d.e+-]+) ns", text), what).group(1)) * 1000


def slack(rep, name):
    return ns_to_ps(items(rep, "slack")[name], f"{rep['name']} {name}")


def verdict(rep):
    if rep.get("verdict") != "PASS":
        return f"{rep.get('verdict')}"
    passed = sum(1 for check in rep["checks"].values() if check.get("status") == "pass")
    return f"SIGNOFF PASS ({passed} checks)"


def flat(build):
    values = {}
    for line in read(build / "flat_timing" / "summary.txt").splitlines():
        fields = line.split()
        if len(fields) == 4:
            values[fields[0]] = (float(fields[1]), fields[3])
    return values


def flat_value(values, key):
    if key not in values:
        raise Missing(f"flat timing has no {key}")
    return values[key][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    args = parser.parse_args()
    build = Path(args.build)
    rows = []
    try:
        part = report(build, "tae_partition")
        top = report(build, "hoist_tae")
        figures = top["figures"]
        rows.append(("Candidate spacing (cycles)", f"{figures['bench_candidate_cycles']:,.0f}"))
        rows.append(("Refinement loop (cycles)", f"{figures['bench_refine_cycles']:,.0f}"))
        rows.append(("Line / branch coverage (top)",
                     f"{figures['lines_percent']:.1f}% / {figures['branches_percent']:.1f}%"))
        rows.append(("Partition sign-off", verdict(part)))
        rows.append(("Partition setup, SS", "%+.2f ps" % min(slack(part, "setup/func/SS"),
                                                              slack(part, "output_setup/func/SS"))))
        rows.append(("Partition hold, FF", "%+.1f ps" % min(slack(part, "hold/func/FF"),
                                                             slack(part, "hold/shift/FF"))))
        rows.append(("Partition static IR, virus power", items(part, "ir")["drop/VSS"].split(" (")[0]
                     + " VSS, " + items(part, "ir")["drop/VDD"].split(" (")[0] + " VDD"))
        rows.append(("Top sign-off", verdict(top)))
        rows.append(("Top setup, SS", "%+.1f ps" % min(slack(top, "setup/func/SS"),
                                                        slack(top, "output_setup/func/SS"))))
        for mode in ("func", "shift"):
            rows.append((f"Top hold, SS / FF, {mode}", "%+.1f / %+.1f ps" % (
                min(slack(top, f"hold/{mode}/SS"), slack(top, f"output_hold/{mode}/SS")),
                min(slack(top, f"hold/{mode}/FF"), slack(top, f"output_hold/{mode}/FF")))))
        rows.append(("Top recovery, SS, func / shift", "%+.1f / %+.1f ps" % (
            slack(top, "recovery/func/SS"), slack(top, "recovery/shift/SS"))))
        slew = need(re.search(r"worst \S+ ([\d.]+) ns", items(top, "electrical")["slew/func/SS"]), "top slew")
        rows.append(("Top slew, SS", f"{float(slew.group(1)) * 1000:.1f} ps worst"))
        rows.append(("Top port skew, clock slew", f"{figures['port_skew_ns'] * 1000:.1f} ps, "
                                                   f"{figures['clock_slew_ps']:.1f} ps"))
        ir = items(top, "ir")
        rows.append(("Top static IR, virus power", f"{ir['drop/VDD'].split(' (')[0]} VDD, "
                                                   f"{ir['drop/VSS'].split(' (')[0]} VSS; "
                                                   + re.sub(r".* at (\S+) .*", r"\1", ir['drop/VDD'])))
        rows.append(("Top DRC and LVS", f"drc {top['checks']['drc']['status']}, "
                                        f"lvs {top['checks']['lvs']['status']}"))
        values = flat(build)
        rows.append(("Flat setup, SS", "%+.2f ps" % flat_value(values, "func_slow_setup_wns_ps")))
        rows.append(("Flat hold, FF, func / shift", "%+.2f / %+.2f ps" % (
            flat_value(values, "func_fast_hold_wns_ps"), flat_value(values, "shift_fast_hold_wns_ps"))))
        for clock in ("core_clk", "axi_clk"):
            rows.append((f"{clock} insertion / skew, flat, SS", "%.2f / %.2f ps" % (
                flat_value(values, f"func_slow_{clock}_insertion_ps"),
                flat_value(values, f"func_slow_{clock}_skew_ps"))))
        rows.append(("axi_clk mean offset, SS / FF (magnitude)", "%.2f / %.2f ps" % (
            flat_value(values, "func_slow_axi_clk_mean_offset_ps"),
            flat_value(values, "func_fast_axi_clk_mean_offset_ps"))))
        total = read(build / "level_checks" / "ir_total.rpt")
        for rail in ("VDD", "VSS"):
            worst = need(re.search(rf"^{rail}\s+worst\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+(\w+)\s+spread (\S+), lumped (\S+)",
                                   total, re.M), f"ir-total {rail} worst")
            rows.append((f"IR at 1.25x, {rail}, spread / lumped",
                         f"{worst.group(1)}% ({worst.group(4)}) / {worst.group(2)}% ({worst.group(5)})"))
        slvt = need(re.search(r"^slvt-share ([\d.]+) ", read(build / "level_checks" / "slvt_share.rpt"), re.M), "slvt")
        rows.append(("SLVT share of cells", f"{slvt.group(1)}%"))
        channels = need(re.search(r"^channel-widths ([\d.]+) ", read(build / "level_checks" / "channel_widths.rpt"),
                                  re.M), "channels")
        rows.append(("Channels between partitions", f"{channels.group(1)} um"))
        for name, pattern in (("top-scan-sim", r"^(\d+) passed, (\d+) failed"),
                              ("part-scan-sim", r"^(\d+) passed, (\d+) failed")):
            found = need(re.search(pattern, read(build / "signoff" / f"{name}.log"), re.M), name)
            rows.append((f"Scan shift, {name}", f"{found.group(1)} passed, {found.group(2)} failed"))
        for name, pattern in (("top-fourstate", r"^FOURSTATE (PASS|FAIL)"), ("fourstate", r"^FOURSTATE (PASS|FAIL)")):
            found = need(re.search(pattern, read(build / "signoff" / f"{name}.log"), re.M), name)
            rows.append((f"Four-state, {name}", found.group(1)))
        bist = need(re.search(r"^BIST (PASS|FAIL) in (\d+) cycles", read(build / "signoff" / "top-bist-sim.log"),
                              re.M), "bist")
        rows.append(("Memory BIST, final netlists", f"{bist.group(1)} in {int(bist.group(2)):,} cycles"))
    except (Missing, KeyError) as error:
        for name, value in rows:
            print(f"{name:<44} {value}")
        sys.exit(f"release_figures: {error}")
    for name, value in rows:
        print(f"{name:<44} {value}")


if __name__ == "__main__":
    main()
