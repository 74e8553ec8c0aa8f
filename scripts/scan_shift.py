#!/usr/bin/env python3
"""Flushes patterns through every scan chain of a stitched netlist in Icarus."""
import argparse
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
]
MEMORY_CORE = os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl)\w*$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$|assign$")
ASSIGN = "assign"
PERIOD_NS = 40
QUIET_BITS = 16
EXTRA_BITS = 96
EXIT_REJECTED = 1
EXIT_BROKEN = 2

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Rejected(Exception):
    """The netlist or the shift result disagrees with the chain listing."""

    def __init__(self, message, chains=None):
        super().__init__(message)
        self.chains = chains


def net_name(text):
    """Normalised name of a one-bit net expression, as the listing writes it."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.vectors = {}
        self.directions = {}
        self.wires = []
        self.instances = []


def parse_netlist(path):
    """Structural Verilog as OpenROAD writes it: one module, cells and wires."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0

    def expression(start):
        """One connection expression, returned as raw text and bit list (MSB first)."""
        depth = 0
        position = start
        parts = []
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            parts.append(token)
            position += 1
        raw = " ".join(part + " " if part.startswith("\\") else part for part in parts)
        bits = []
        inner = parts[1:-1] if parts and parts[0] == "{" else parts
        current = []
        for token in inner + [","]:
            if token == ",":
                if current:
                    bits.append(net_name(current[0]) + "".join(current[1:]))
                current = []
            else:
                current.append(token)
        return raw, bits, position

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        index += 2
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                width = 1
                vector = ""
                if tokens[index] == "[":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    width = abs(msb - lsb) + 1
                    vector = f" [{msb}:{lsb}]"
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(net_name(tokens[index]))
                    index += 1
                index += 1
                for name in names:
                    if keyword == "wire":
                        module.wires.append((name, vector))
                    else:
                        module.ports.append(name)
                        module.widths[name] = width
                        module.vectors[name] = vector
                        module.directions[name] = keyword
                continue
            if keyword == "assign":
                # kept as a buffer from its right side to its left side
                equals = tokens.index("=", index)
                end = tokens.index(";", equals)
                sides = [tokens[index + 1:equals], tokens[equals + 1:end]]
                raws = [" ".join(part + " " if part.startswith("\\") else part for part in side) for side in sides]
                names = [net_name(side[0]) + "".join(side[1:]) for side in sides]
                module.instances.append({"cell": ASSIGN, "name": f"assign {names[0]}", "raw_name": "",
                                         "pins": [("X", raws[0], [names[0]]), ("A", raws[1], [names[1]])]})
                index = end + 1
                continue
            cell = keyword
            name = net_name(tokens[index + 1])
            raw_name = tokens[index + 1]
            index += 2
            if tokens[index] != "(":
                raise RuntimeError(f"{path}: cannot read instance {name} of {cell}")
            index += 1
            pins = []
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise RuntimeError(f"{path}: only named connections are read ({name})")
                pin = tokens[index + 1]
                raw, bits, index = expression(index + 3)
                pins.append((pin, raw, bits))
                index += 1
            index += 2
            module.instances.append({"cell": cell, "name": name, "raw_name": raw_name, "pins": pins})
        modules[module.name] = module
        index += 1
    return modules


def read_listing(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            bit, position, kind, instance, pin, clock = line.rstrip("\n").split("\t")
            chains.setdefault(int(bit), []).append((kind, instance, pin, clock))
    return chains


def connectivity(module, partitions):
    """Net loads and the output pins of every instance."""
    loads = {}
    outputs = {}
    driven = {}
    for instance in module.instances:
        partition = partitions.get(instance["cell"])
        for pin, _, bits in instance["pins"]:
            if partition:
                direction = partition.directions.get(pin)
                width = partition.widths.get(pin, 1)
                pin_bits = [f"{pin}[{width - 1 - offset}]" for offset in range(len(bits))] if width > 1 else [pin]
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
                width = len(bits)
                pin_bits = [f"{pin}[{width - 1 - offset}]" for offset in range(width)] if width > 1 else [pin]
            for net, pin_bit in zip(bits, pin_bits):
                if direction == "output":
                    outputs[(instance["name"], pin_bit)] = net
                    driven.setdefault(instance["name"], []).append(net)
                else:
                    loads.setdefault(net, []).append((instance, pin_bit))
    return loads, outputs, driven


def trace(nets, partitions, partition_lengths, bit):
    """Walks one chain from scan_in[bit] to scan_out[bit] through the netlist."""
    loads, outputs, driven = nets
    net = f"scan_in[{bit}]"
    end = f"scan_out[{bit}]"
    elements = []
    flops = 0
    for _ in range(100000):
        if net == end:
            return elements, flops
        frontier = [net]
        seen = set()
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("port", None, None))
                continue
            for instance, pin in loads.get(current, []):
                cell = instance["cell"]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, pin))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", instance, pin))
                elif cell in partitions and pin.startswith("scan_in["):
                    found.append(("partition", instance, pin))
                elif PASS_THROUGH.match(cell):
                    frontier.extend(driven.get(instance["name"], []))
        if len(found) != 1:
            where = elements[-1][1] if elements else f"scan_in[{bit}]"
            raise Rejected(f"chain {bit}: after {where} the scan path reaches {len(found)} scan pins")
        kind, instance, pin = found[0]
        if kind == "port":
            net = end
            continue
        if kind == "partition":
            inner = int(pin[len("scan_in["):-1])
            flops += partition_lengths[instance["cell"]][inner]
            elements.append((kind, instance["name"], pin))
            net = outputs.get((instance["name"], f"scan_out[{inner}]"))
        else:
            if kind == "flop":
                flops += 1
            elements.append((kind, instance["name"], pin))
            net = outputs.get((instance["name"], "Q"))
        if net is None:
            raise Rejected(f"chain {bit}: {instance['name']} drives no net")
    raise Rejected(f"chain {bit}: no end found")


def check_structure(module, partitions, partition_lengths, listing):
    lengths = {}
    nets = connectivity(module, partitions)
    for bit, entries in sorted(listing.items()):
        elements, flops = trace(nets, partitions, partition_lengths, bit)
        listed = [(kind, instance, pin) for kind, instance, pin, _ in entries]
        for position in range(max(len(elements), len(listed))):
            seen = elements[position] if position < len(elements) else None
            wanted = listed[position] if position < len(listed) else None
            if seen != wanted:
                raise Rejected(f"chain {bit}: element {position} is {seen} in the netlist and {wanted} in the listing")
        lengths[bit] = flops
    return lengths


def apply_case(path, lengths, breaks):
    """A case file changes the expectation (length BIT DELTA) or cuts a chain (break BIT POSITION)."""
    touched = set()
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "length" and len(words) == 3:
                lengths[int(words[1])] += int(words[2])
            elif words[0] == "break" and len(words) == 3:
                breaks.append((int(words[1]), int(words[2])))
            else:
                raise RuntimeError(f"cannot read '{line.strip()}' in {path}")
            touched.add(int(words[1]))
    return touched


def write_netlist(module, path, cut):
    """The netlist again, with every register output 50 ps late.

    The kit's models change Q in the time step of the clock edge, so a flop
    behind a clock gate or a clock buffer would take its neighbour's new
    value. The delay puts every capture of an edge ahead of any output change.
    """
    lines = ["`timescale 1ns/10ps", f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        lines.append(f"  {module.directions[port]}{module.vectors[port]} {port};")
    for name, vector in module.wires:
        lines.append(f"  wire{vector} \\{name} ;")
    delayed = 0
    for instance in module.instances:
        if instance["cell"] == ASSIGN:
            lines.append(f"  assign {instance['pins'][0][1]} = {instance['pins'][1][1]};")
            continue
        connections = []
        for pin, raw, _ in instance["pins"]:
            if SEQUENTIAL.match(instance["cell"]) and pin in ("Q", "Q_N") and raw:
                inner = f"scan_shift_q{delayed}"
                delayed += 1
                lines.append(f"  wire {inner};")
                lines.append(f"  assign #0.05 {raw} = {inner};")
                raw = inner
            if instance["name"] in cut and pin == "SCD":
                raw = "1'b0"
            connections.append(f".{pin}({raw})")
        lines.append(f"  {instance['cell']} {instance['raw_name']} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return delayed


def pattern(length):
    """Quiet bits, a walking one, alternating bits, then a PRBS7 sequence."""
    bits = [0] * QUIET_BITS + [1] + [0] * 15 + [0, 1] * 16
    state = 0x5A
    while len(bits) < length:
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
        bits.append(state & 1)
    return bits[:length]


def write_bench(module, path, stimulus, cycles, width):
    inputs = []
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        if port in ("clk", "pclk"):
            inputs.append(f".{port}(clock)")
        elif port in ("rst_n", "presetn", "scan_en", "test_mode"):
            inputs.append(f".{port}(1'b1)")
        elif port == "scan_in":
            inputs.append(".scan_in(scan_in)")
        else:
            inputs.append(f".{port}({module.widths[port]}'d0)")
    lines = f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;

  {module.name} dut ({', '.join(inputs + ['.scan_out(scan_out)'])});

  // shift clock, rising at 20 ns into every 40 ns cycle
  always #{PERIOD_NS // 2} clock = ~clock;

  initial begin
    $readmemh("{stimulus}", stimulus);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #10;
      $display("S %0d %b", cycle, scan_out);
      #{PERIOD_NS - 10};
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(lines)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{command[0]} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        raise RuntimeError(f"{command[0]} failed with exit code {result.returncode}, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST:CHAINS",
                        help="a partition's stitched netlist and chain listing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--case", help="a deliberately wrong expectation or cut chain")
    parser.add_argument("--expect-rejection", action="store_true",
                        help="pass only if the check rejects the run")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    start = time.time()
    report = []
    touched = set()
    rejected_chains = None
    try:
        for path in [args.netlist, args.chains, *CELL_MODELS]:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} is missing")

        # partitions first, their chain lengths count in the top's chains
        partitions = {}
        partition_lengths = {}
        sources = []
        for entry in args.partition:
            netlist, chains = entry.split(":")
            module = next(iter(parse_netlist(netlist).values()))
            partitions[module.name] = module
            partition_lengths[module.name] = check_structure(module, {}, {}, read_listing(chains))
            sources.append((module, []))
            report.append(f"partition {module.name}: chains {partition_lengths[module.name]}")

        modules = parse_netlist(args.netlist)
        if len(modules) != 1:
            raise RuntimeError(f"{args.netlist} holds {len(modules)} modules, one is expected")
        top = next(iter(modules.values()))
        listing = read_listing(args.chains)
        lengths = check_structure(top, partitions, partition_lengths, listing)
        width = top.widths["scan_in"]
        if sorted(lengths) != list(range(width)):
            raise Rejected(f"the listing has chains {sorted(lengths)} for {width} scan ports")

        expected = dict(lengths)
        breaks = []
        touched = set()
        if args.case:
            touched = apply_case(args.case, expected, breaks)
        cut = set()
        for bit, position in breaks:
            flops = [instance for kind, instance, _, _ in listing[bit] if kind == "flop"]
            cut.add(flops[position])
            report.append(f"case: chain {bit} cut at {flops[position]}")
        sources.insert(0, (top, cut))

        # stimulus: one pattern a chain, longer than the chain
        patterns = {bit: pattern(expected[bit] + EXTRA_BITS) for bit in range(width)}
        cycles = max(expected[bit] + len(patterns[bit]) for bit in range(width)) + 2
        stimulus = os.path.join(args.work, "stimulus.hex")
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                word = 0
                for bit in range(width):
                    if cycle < len(patterns[bit]) and patterns[bit][cycle]:
                        word |= 1 << bit
                handle.write(f"{word:x}\n")

        netlists = []
        for module, module_cut in sources:
            path = os.path.join(args.work, f"{module.name}.v")
            write_netlist(module, path, module_cut)
            netlists.append(path)
        bench = os.path.join(args.work, "scan_shift_tb.v")
        write_bench(top, bench, stimulus, cycles, width)

        memories = sorted({instance["cell"] for module, _ in sources for instance in module.instances
                           if instance["cell"].startswith("RM_IHPSG13_")})
        memory_models = [os.path.join(KIT, "sg13g2_sram", "verilog", f"{name}.v") for name in memories]
        if memories:
            memory_models.append(MEMORY_CORE)
        for path in memory_models:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} is missing")

        # compile and run
        image = os.path.join(args.work, "scan_shift.vvp")
        compile_start = time.time()
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench, *netlists, *CELL_MODELS, *memory_models],
            os.path.join(args.work, "compile.log"), args.timeout)
        simulate_start = time.time()
        log = os.path.join(args.work, "simulate.log")
        run(["vvp", "-n", image], log, args.timeout)
        finish = time.time()
        report.append(f"compile {simulate_start - compile_start:.0f} s, simulation {finish - simulate_start:.0f} s, "
                      f"{cycles} cycles")

        # compare
        observed = {}
        done = False
        with open(log) as handle:
            for line in handle:
                if not line.startswith("S ") and re.search(r"\b(error|fatal)\b", line, re.IGNORECASE):
                    raise RuntimeError(f"the simulation reports '{line.strip()}', log {log}")
                if line.startswith("S "):
                    _, cycle, value = line.split()
                    observed[int(cycle)] = value[::-1]
                elif line.startswith("SHIFT DONE"):
                    done = True
        if not done or len(observed) != cycles:
            raise RuntimeError(f"the simulation stopped after {len(observed)} of {cycles} cycles, log {log}")
        failures = []
        failed = set()
        for bit in range(width):
            length = expected[bit]
            bits = patterns[bit]
            wrong = [cycle for cycle in range(length, length + len(bits))
                     if observed[cycle][bit] != str(bits[cycle - length])]
            arrival = next((cycle for cycle in range(QUIET_BITS, cycles)
                            if observed[cycle][bit] == "1" and all(observed[earlier][bit] == "0"
                                                                  for earlier in range(max(0, cycle - QUIET_BITS), cycle))),
                           None)
            line = (f"chain {bit:2d}: {lengths[bit]:4d} flops, expected {length:4d}, walking one out at cycle "
                    f"{arrival} (expected {QUIET_BITS + length}), {len(bits) - len(wrong)}/{len(bits)} bits right")
            report.append(line)
            if wrong:
                failures.append(f"chain {bit}: first wrong bit at cycle {wrong[0]}, {len(wrong)} wrong")
                failed.add(bit)
        if failures:
            raise Rejected("; ".join(failures), failed)
        verdict = "SCAN SHIFT PASS"
        code = 0
    except Rejected as error:
        verdict = f"SCAN SHIFT FAIL: {error}"
        code = EXIT_REJECTED
        rejected_chains = error.chains
    except (RuntimeError, KeyError, ValueError, IndexError, OSError) as error:
        verdict = f"SCAN SHIFT BROKEN: {error}"
        code = EXIT_BROKEN

    report.append(verdict)
    report.append(f"total {time.time() - start:.0f} s")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.expect_rejection:
        # A case passes only if the comparison fails on exactly the chains
        # that the case changes, and not by a crash or a structural fault.
        if code == EXIT_REJECTED and touched and rejected_chains == touched:
            text += "CASE REJECTED AS EXPECTED\n"
            code = 0
        else:
            text += "CASE NOT REJECTED AS EXPECTED\n"
            code = EXIT_REJECTED if code in (0, EXIT_REJECTED) else code
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.exit(code)


if __name__ == "__main__":
    main()
