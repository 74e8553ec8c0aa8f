#!/usr/bin/env python3
"""A yosys netlist again, with every register output 50 ps late, for simulation with the kit's models."""
import re
import sys

SEQUENTIAL = re.compile(r"^\s*(sg13g2_(?:s?df|dl)\w*)\s+(\S+)\s*\($")
OUTPUT = re.compile(r"^(\s*)\.(Q|Q_N)\((.+)\)(,?)$")


def main():
    if len(sys.argv) != 3:
        print("usage: delay_outputs.py NETLIST OUTPUT")
        return 2
    source, target = sys.argv[1:]
    try:
        lines = open(source).read().split("\n")
    except OSError as error:
        print(f"delay_outputs: {error}")
        return 2

    # The kit's models change Q in the time step of the clock edge, so a flop
    # behind a clock gate would take a neighbour's new value at that edge.
    result = []
    delayed = 0
    inside = False
    header = 0
    pending = []
    for line in lines:
        if SEQUENTIAL.match(line):
            inside = True
            header = len(result)
            result.append(line)
            continue
        if inside:
            match = OUTPUT.match(line)
            if match:
                indent, pin, net, comma = match.groups()
                inner = f"review_q{delayed}"
                delayed += 1
                result.insert(header, f"  wire {inner};")
                header += 1
                pending.append(f"  assign #0.05 {net.strip()} = {inner};")
                result.append(f"{indent}.{pin}({inner}){comma}")
                continue
            if line.strip() == ");":
                inside = False
                result.append(line)
                result.extend(pending)
                pending = []
                continue
        result.append(line)

    if delayed == 0:
        print(f"delay_outputs: {source} has no register output")
        return 1
    with open(target, "w") as handle:
        handle.write("`timescale 1ns / 10ps\n" + "\n".join(result))
    print(f"delay_outputs: {delayed} register outputs delayed by 50 ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
