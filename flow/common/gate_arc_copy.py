#!/usr/bin/env python3
# ==============================================================================
# gate_arc_copy.py : run-time Liberty copies with the clock gates' arcs timed
# ==============================================================================
"""Copy the kit's sequential Liberty files without the clock gates' arc condition.

The kit's clock gate (ICGx*) gives its clock-to-GCLK arcs the condition
"(ENA) + (!ENA * SE)", under which OpenSTA passes no clock edge once a mode
holds SE or ENA at 1: the shift mode, which holds scan_en and test_mode at 1,
then leaves every register behind a clock gate unclocked, the AXI registers
behind the divider's gate among them. Sign-off times those registers. Each
copy has that condition taken off the gates' clock-to-GCLK timing arcs (not
off their power or pulse-width groups). Files whose names hold no _SEQ_ are
passed through unchanged.

Usage: gate_arc_copy.py OUTDIR LIBERTY...
Prints the list of files to read, copies in place of the sequential files.
Fails when a sequential file has no such condition, or when none is given.
"""

import gzip
import os
import re
import sys

CONDITION = re.compile(
    r'(timing_type : combinational_(?:rise|fall);)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main(argv):
    if len(argv) < 3:
        sys.exit("gate_arc_copy: usage: gate_arc_copy.py OUTDIR LIBERTY...")
    outdir, paths = argv[1], argv[2:]
    os.makedirs(outdir, exist_ok=True)
    result = []
    sequential = 0
    for path in paths:
        name = os.path.basename(path)
        if "_SEQ_" not in name:
            result.append(path)
            continue
        sequential += 1
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text, removed = CONDITION.subn(r"\1", text)
        if removed == 0:
            sys.exit(f"gate_arc_copy: no clock-gate arc condition found in {path}")
        copy = os.path.join(outdir, "gate_arcs_" + re.sub(r"\.gz$", "", name))
        partial = f"{copy}.{os.getpid()}"
        with open(partial, "w") as handle:
            handle.write(text)
        os.replace(partial, copy)
        print(f"gate_arc_copy: {removed} clock-gate arc conditions removed in {copy}",
              file=sys.stderr)
        result.append(copy)
    if sequential == 0:
        sys.exit("gate_arc_copy: no sequential Liberty file (_SEQ_) among " + " ".join(paths))
    print(" ".join(result))


if __name__ == "__main__":
    main(sys.argv)
