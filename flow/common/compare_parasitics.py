#!/usr/bin/env python3
# ==============================================================================
# compare_parasitics.py : per-net parasitics of two SPEF files
# ==============================================================================

import argparse
import math
import os
import sys

# Both files are extractions of one routed database with the same rules, so
# every routed net must be in both.
MAX_ONE_SIDED = 0

# A net may differ by this share of its sign-off value, or by the floor on a
# net too small for the share to mean anything. Section 9.1 of the
# integration datasheet derives the share from the thinnest hold slack.
CAP_SHARE   = 1e-4
CAP_FLOOR   = 1e-3    # fF
RES_SHARE   = 1e-4
RES_FLOOR   = 1e-2    # ohm

# A net's stated total must equal the sum of its capacitors to within the
# rounding of six printed digits, or the record is taken as damaged.
TOTAL_SHARE = 1e-4
TOTAL_FLOOR = 1e-6    # fF

WORST_COUNT = 8

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
               "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
REQUIRED_KEYS = {"*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"}
LIST_SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"}


class ParseError(Exception):
    pass


class Net:
    __slots__ = ("stated", "cap", "res", "line")

    def __init__(self, stated, line):
        self.stated = stated
        self.cap = 0.0
        self.res = 0.0
        self.line = line


class Parasitics:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.nets = {}


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{path}:{line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ParseError(f"{path}:{line}: '{text}' is not a finite number")
    return value


# Escapes are dropped and the file's divider becomes /, so that one net has
# one key whichever divider and escapes its writer chose.
def plain(name, divider):
    out = []
    escaped = False
    for char in name:
        if escaped:
            out.append(char)
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == divider:
            out.append("/")
        else:
            out.append(char)
    return "".join(out)


# ------------------------------------------------------------------------------
# SPEF reader
# ------------------------------------------------------------------------------

def read_spef(path):
    if not os.path.isfile(path):
        raise ParseError(f"no file {path}")
    if os.path.getsize(path) == 0:
        raise ParseError(f"{path} is empty")

    spef = Parasitics(path)
    header = {}
    names = {}
    divider = "/"
    cap_scale = res_scale = None
    section = "header"
    listing = part = None
    net = None
    line = 0

    with open(path) as handle:
        for line, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]

            # Header
            if section == "header" and key in HEADER_KEYS:
                if key in header:
                    raise ParseError(f"{path}:{line}: {key} given twice")
                header[key] = fields[1:]
                continue
            if section == "header":
                missing = sorted(REQUIRED_KEYS - header.keys())
                if missing:
                    raise ParseError(f"{path}:{line}: header lacks {' '.join(missing)}")
                spef.design = " ".join(header["*DESIGN"]).strip('"')
                divider = header["*DIVIDER"][0] if header["*DIVIDER"] else ""
                if len(divider) != 1:
                    raise ParseError(f"{path}: unreadable *DIVIDER")
                cap_scale = unit(header["*C_UNIT"], CAP_UNITS, path, line)
                res_scale = unit(header["*R_UNIT"], RES_UNITS, path, line)
                section = "lists"

            # Name map, ports and supplies
            if section == "lists":
                if key in LIST_SECTIONS:
                    listing = key
                    continue
                if key == "*D_NET":
                    section = "nets"
                elif listing == "*NAME_MAP":
                    if len(fields) != 2 or not key.startswith("*") or not key[1:].isdigit():
                        raise ParseError(f"{path}:{line}: unreadable name map entry")
                    if key in names:
                        raise ParseError(f"{path}:{line}: {key} mapped twice")
                    names[key] = fields[1]
                    continue
                elif listing == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue
                elif listing in ("*POWER_NETS", "*GROUND_NETS") and not key.startswith("*"):
                    continue
                else:
                    raise ParseError(f"{path}:{line}: unexpected '{text.strip()}' in {listing or 'the header'}")

            # Nets
            if key == "*D_NET":
                if net is not None:
                    raise ParseError(f"{path}:{line}: *D_NET before the *END of the net at line {net.line}")
                if len(fields) != 3:
                    raise ParseError(f"{path}:{line}: unreadable *D_NET line")
                name = names.get(fields[1], fields[1])
                if fields[1].startswith("*") and fields[1] not in names:
                    raise ParseError(f"{path}:{line}: {fields[1]} is not in the name map")
                name = plain(name, divider)
                if name in spef.nets:
                    raise ParseError(f"{path}:{line}: net {name} given twice")
                net = Net(number(fields[2], path, line) * cap_scale, line)
                spef.nets[name] = net
                part = "net"
            elif net is None:
                raise ParseError(f"{path}:{line}: unexpected '{text.strip()}' between nets")
            elif key in ("*CONN", "*CAP", "*RES"):
                part = key
            elif key == "*END":
                if abs(net.stated - net.cap) > max(TOTAL_SHARE * abs(net.stated), TOTAL_FLOOR):
                    raise ParseError(f"{path}:{net.line}: net total {net.stated:g} fF, but its"
                                     f" capacitors sum to {net.cap:g} fF")
                net = None
            elif part == "*CONN" and key in ("*I", "*P", "*N") and len(fields) >= 2:
                continue
            elif part == "*CAP" and key.isdigit() and len(fields) in (3, 4):
                net.cap += number(fields[-1], path, line) * cap_scale
            elif part == "*RES" and key.isdigit() and len(fields) == 4:
                net.res += number(fields[3], path, line) * res_scale
            else:
                raise ParseError(f"{path}:{line}: unexpected '{text.strip()}' in {part}")

    if net is not None:
        raise ParseError(f"{path}:{line}: file ends inside the net at line {net.line}")
    if not spef.nets:
        raise ParseError(f"{path} holds no *D_NET")
    return spef


def unit(fields, scales, path, line):
    if len(fields) != 2 or fields[1].upper() not in scales:
        raise ParseError(f"{path}: unreadable unit '{' '.join(fields)}'")
    return number(fields[0], path, line) * scales[fields[1].upper()]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def rank(values, share):
    if not values:
        return 0.0
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def compare(signoff, handoff, report):
    failures = []
    only_signoff = sorted(signoff.nets.keys() - handoff.nets.keys())
    only_handoff = sorted(handoff.nets.keys() - signoff.nets.keys())
    common = sorted(signoff.nets.keys() & handoff.nets.keys())

    if signoff.design != handoff.design:
        failures.append(f"designs differ, {signoff.design} and {handoff.design}")

    rows = []
    over_cap = over_res = 0
    for name in common:
        before, after = signoff.nets[name], handoff.nets[name]
        cap = after.cap - before.cap
        res = after.res - before.res
        if abs(cap) > max(CAP_SHARE * before.cap, CAP_FLOOR):
            over_cap += 1
        if abs(res) > max(RES_SHARE * before.res, RES_FLOOR):
            over_res += 1
        rows.append((name, before.cap, cap, before.res, res))

    def share(delta, base):
        return abs(delta) / base if base > 0 else (0.0 if delta == 0 else math.inf)

    cap_abs = [abs(row[2]) for row in rows]
    cap_rel = [share(row[2], row[1]) for row in rows]
    res_abs = [abs(row[4]) for row in rows]
    res_rel = [share(row[4], row[3]) for row in rows]

    total = {}
    for label, spef in (("signoff", signoff), ("handoff", handoff)):
        total[label] = (sum(net.cap for net in spef.nets.values()),
                        sum(net.res for net in spef.nets.values()))

    # Report
    write = report.append
    write(f"  {'':34}{'sign-off':>18}{'hand-off':>18}")
    write(f"  {'Design':34}{signoff.design:>18}{handoff.design:>18}")
    write(f"  {'Nets':34}{len(signoff.nets):>18,}{len(handoff.nets):>18,}")
    write(f"  {'Nets in this file only':34}{len(only_signoff):>18,}{len(only_handoff):>18,}")
    write(f"  {'Total capacitance (fF)':34}{total['signoff'][0]:>18.3f}{total['handoff'][0]:>18.3f}")
    write(f"  {'Total resistance (ohm)':34}{total['signoff'][1]:>18.1f}{total['handoff'][1]:>18.1f}")
    write("")
    write(f"Difference per net, hand-off less sign-off, over the {len(rows):,} nets in both")
    write(f"  {'':20}{'cap (fF)':>14}{'cap (%)':>12}{'res (ohm)':>14}{'res (%)':>12}")
    for label, point in (("median", 0.5), ("99th percentile", 0.99), ("worst", 1.0)):
        write(f"  {label:20}{rank(cap_abs, point):>14.3e}{100 * rank(cap_rel, point):>12.4f}"
              f"{rank(res_abs, point):>14.3e}{100 * rank(res_rel, point):>12.4f}")
    write(f"  {'sum':20}{sum(row[2] for row in rows):>14.3e}{'':12}{sum(row[4] for row in rows):>14.3e}")
    write("")
    write("Nets with the largest capacitance difference")
    write(f"  {'sign-off (fF)':>14}{'diff (fF)':>12}{'sign-off (ohm)':>16}{'diff (ohm)':>12}  net")
    for name, cap, cap_delta, res, res_delta in sorted(rows, key=lambda row: (-abs(row[2]), -row[1], row[0]))[:WORST_COUNT]:
        write(f"  {cap:>14.4f}{cap_delta:>12.3e}{res:>16.2f}{res_delta:>12.3e}  {name}")
    for label, names in (("sign-off", only_signoff), ("hand-off", only_handoff)):
        if names:
            write(f"Nets in the {label} file only, first of {len(names):,}: {' '.join(names[:WORST_COUNT])}")
    write("")

    # Bounds
    one_sided = len(only_signoff) + len(only_handoff)
    checks = [
        ("nets in one file only", f"{MAX_ONE_SIDED}", f"{one_sided}", one_sided <= MAX_ONE_SIDED),
        ("nets over capacitance bound", f"{100 * CAP_SHARE:g}% or {CAP_FLOOR:g} fF", f"{over_cap}", over_cap == 0),
        ("nets over resistance bound", f"{100 * RES_SHARE:g}% or {RES_FLOOR:g} ohm", f"{over_res}", over_res == 0),
    ]
    write(f"  {'Check':34}{'bound':>22}{'found':>10}  result")
    for label, bound, found, passed in checks:
        write(f"  {label:34}{bound:>22}{found:>10}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{label}: {found}, bound {bound}")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the per-net parasitics of two SPEF files.")
    parser.add_argument("signoff", help="sign-off's SPEF")
    parser.add_argument("handoff", help="the hand-off's SPEF")
    parser.add_argument("--report", required=True, help="report to write")
    options = parser.parse_args()

    report = ["Parasitics, hand-off against sign-off",
              f"  sign-off  {options.signoff}",
              f"  hand-off  {options.handoff}",
              ""]
    try:
        signoff = read_spef(options.signoff)
        handoff = read_spef(options.handoff)
        failures = compare(signoff, handoff, report)
        status = 1 if failures else 0
    except (ParseError, OSError, UnicodeDecodeError) as error:
        failures = [f"cannot compare: {error}"]
        status = 2

    if report[-1]:
        report.append("")
    report.extend(f"compare_parasitics: FAIL: {failure}" for failure in failures)
    report.append(f"compare_parasitics: {'PASS' if status == 0 else 'FAIL'}")
    text = "\n".join(report) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
