#!/usr/bin/env python3
# ==============================================================================
# spef_drop_nets.py : copy of a SPEF without the nets that an ECO session changed
# ==============================================================================
"""Write a copy of a SPEF file without the *D_NET sections of the listed nets.

Usage: spef_drop_nets.py IN.spef NETS OUT.spef

NETS holds one database net name a line, as eco_corner.tcl writes it. The
second ECO session reads the extraction of the routed top; the nets that the
first session changed must not keep their old parasitics there, so that the
session estimates them from placement instead. Names are compared with every
backslash removed, since the database and the SPEF writer escape different
characters. Names of the list that the SPEF does not hold (nets that the first
session created) are counted, not an error.

The script fails on a file that it cannot read as a SPEF: no *NAME_MAP, a
*D_NET without its *END, or a *D_NET whose name it cannot resolve.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    spef_in, nets_in, spef_out = argv[1:]
    with open(nets_in) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    with open(spef_in) as handle:
        lines = handle.readlines()

    # *NAME_MAP: index to plain name
    names = {}
    in_map = False
    seen_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = seen_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER") \
                    or line.startswith("*GROUND"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = plain(fields[1])
            elif fields:
                sys.exit(f"spef_drop_nets: unparsed name map line: {line.rstrip()}")
    if not seen_map:
        sys.exit(f"spef_drop_nets: no *NAME_MAP in {spef_in}")

    kept = []
    dropped = set()
    total = 0
    skipping = False
    open_net = None
    for number, line in enumerate(lines, 1):
        if line.startswith("*D_NET"):
            if open_net is not None:
                sys.exit(f"spef_drop_nets: *D_NET {open_net} has no *END before line {number}")
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"spef_drop_nets: unparsed line {number}: {line.rstrip()}")
            ref = fields[1]
            name = names.get(ref, plain(ref)) if ref.startswith("*") else plain(ref)
            if ref.startswith("*") and ref not in names:
                sys.exit(f"spef_drop_nets: line {number}: {ref} is not in the name map")
            open_net = name
            total += 1
            skipping = name in wanted
            if skipping:
                dropped.add(name)
        if not skipping:
            kept.append(line)
        if line.startswith("*END") and open_net is not None:
            open_net = None
            skipping = False
    if open_net is not None:
        sys.exit(f"spef_drop_nets: *D_NET {open_net} has no *END")

    with open(spef_out, "w") as handle:
        handle.writelines(kept)
    print(f"spef_drop_nets: {total} nets in {spef_in}, {len(wanted)} listed, "
          f"{len(dropped)} dropped, {len(wanted - dropped)} listed nets not in the SPEF")


if __name__ == "__main__":
    main(sys.argv)
