#!/usr/bin/env python3
# ==============================================================================
# delayed_flops.py : kit flops of a netlist with a clock-to-output delay
# ==============================================================================

import argparse
import re
import sys

# Zero-delay flops behind several levels of clock buffers take the new data of
# their neighbours, so every flop drives its output after the edge. Flops with
# an asynchronous set or reset (the clock divider and the reset synchronizers)
# switch first, so axi_clk rises before any core_clk flop changes, as in the
# RTL, where the divider is the only kit flop.
DELAY_NS = 0.02
ASYNC_DELAY_NS = 0.01

MODULE = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule\b", re.S)
FLOP = re.compile(r"^\s*(altos_dff\w*)\s*\(", re.M)


def read_flops(paths):
    flops = {}
    for path in paths:
        for name, ports, body in MODULE.findall(open(path).read()):
            primitives = [kind for kind in FLOP.findall(body) if not kind.endswith("_err")]
            if not primitives:
                continue
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            inputs = re.findall(r"^\s*input\s+([\w\s,]+);", body, re.M)
            if len(outputs) != 1 or len(inputs) != 1:
                sys.exit(f"delayed_flops: {name} in {path} has no single output and input list")
            flops[name] = {
                "ports": [port.strip() for port in ports.split(",")],
                "outputs": [port.strip() for port in outputs[0].split(",")],
                "async": any(kind != "altos_dff" for kind in primitives),
            }
    return flops


def wrapper(name, flop):
    delay = ASYNC_DELAY_NS if flop["async"] else DELAY_NS
    inputs = [port for port in flop["ports"] if port not in flop["outputs"]]
    lines = [f"module {name}_delayed ({', '.join(flop['ports'])});"]
    lines += [f"    output {port};" for port in flop["outputs"]]
    lines += [f"    input  {', '.join(inputs)};"]
    lines += [f"    wire   {port}_now;" for port in flop["outputs"]]
    connections = [f".{port}({port}_now)" if port in flop["outputs"] else f".{port}({port})"
                   for port in flop["ports"]]
    lines += [f"    {name} u_flop ({', '.join(connections)});"]
    lines += [f"    assign #{delay} {port} = {port}_now;" for port in flop["outputs"]]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="delayed copies of the kit flops that a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="netlist that instantiates the delayed copies")
    parser.add_argument("models", nargs="+", help="kit cell models")
    args = parser.parse_args()

    flops = read_flops(args.models)
    if not flops:
        sys.exit("delayed_flops: no flop in the cell models")

    text = open(args.netlist).read()
    used = sorted(name for name in flops if re.search(r"^\s*" + name + r"\s", text, re.M))
    if not used:
        sys.exit(f"delayed_flops: no kit flop instantiated in {args.netlist}")
    counts = {}
    for name in used:
        text, counts[name] = re.subn(r"^(\s*)" + name + r"(\s)", r"\1" + name + r"_delayed\2", text, flags=re.M)
    open(args.out, "w").write(text)

    sys.stdout.write("`timescale 1ns/1ps\n\n")
    for name in used:
        sys.stdout.write(wrapper(name, flops[name]) + "\n")
    for name in used:
        kind = "asynchronous" if flops[name]["async"] else "plain"
        print(f"delayed_flops: {counts[name]:7d} {name} ({kind})", file=sys.stderr)


main()
