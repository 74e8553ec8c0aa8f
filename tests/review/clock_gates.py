#!/usr/bin/env python3
"""Clock gates of a netlist: test enables, clock roots and loads, and the scan stage's lockup latches."""
import argparse
import os
import re
import sys

EXIT_FINDING = 1
EXIT_BROKEN = 2

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
]

GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w*$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INSERTED = re.compile(r"\.clock_gate_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Broken(Exception):
    pass


def plain(name):
    """A name as the chain listing writes it: no escape, no backslashes."""
    return name.lstrip("\\").replace("\\", "").strip()


# liberty pin directions
def pin_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Broken(f"liberty file {path} is missing")
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    for cell in ("sg13g2_slgcp_1", "sg13g2_dfrbpq_1"):
        if cell not in directions:
            raise Broken(f"cell {cell} is not in the liberty files")
    return directions


# structural Verilog
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # a port name or a constant stays the representative
        if right in self.ports or right.startswith("<"):
            left, right = right, left
        self.parent[right] = left


def tokens_of(path):
    if not os.path.isfile(path):
        raise Broken(f"netlist {path} is missing")
    text = open(path).read()
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        yield token, line


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x" * width
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit}>" for bit in bits]


def parse_netlist(path):
    stream = list(tokens_of(path))
    netlist = Netlist()
    index = 0

    def peek():
        return stream[index][0] if index < len(stream) else None

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Broken(f"{path}: the netlist ends early")
        token, line = stream[index]
        if expected is not None and token != expected:
            raise Broken(f"{path}:{line}: unparsed text at '{token}', expected '{expected}'")
        index += 1
        return token

    def line_here():
        return stream[min(index, len(stream) - 1)][1]

    def name_bits(name, select):
        if name not in netlist.widths:
            raise Broken(f"{path}:{line_here()}: net {name} is not declared")
        width = netlist.widths[name]
        if select is None:
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token is not None and re.match(r"\d+'", token):
            take()
            return constant_bits(token)
        if token is None or not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise Broken(f"{path}:{line_here()}: unparsed text at '{token}' in an expression")
        name = plain(take())
        select = None
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            select = (high, low)
        return name_bits(name, select)

    take("module")
    netlist.name = plain(take())
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")
    while True:
        token = peek()
        if token is None:
            raise Broken(f"{path}: no endmodule")
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "inout", "wire"):
            kind = take()
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [plain(take())]
            while peek() == ",":
                take(",")
                names.append(plain(take()))
            take(";")
            for name in names:
                netlist.widths[name] = width
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        if token == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Broken(f"{path}:{line_here()}: assignment of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                netlist.join(a, b)
            continue
        if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            cell = take()
            name = plain(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append((cell, name, pins))
            continue
        raise Broken(f"{path}:{line_here()}: unparsed text at '{token}'")
    if peek() is not None:
        raise Broken(f"{path}:{line_here()}: more than one module; a flat netlist was expected")
    return netlist


class Design:
    """Drivers and loads of every net, through the assignments."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.cells = {name: (cell, pins) for cell, name, pins in netlist.instances}
        self.drivers = {}
        self.loads = {}
        for name, kind in netlist.ports.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.drivers.setdefault(self.net(bit), []).append(("port", name))
        for cell, name, pins in netlist.instances:
            table = directions.get(cell)
            for pin, bits in pins.items():
                direction = table.get(pin) if table else None
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        self.drivers.setdefault(self.net(bit), []).append((name, label))
                    else:
                        self.loads.setdefault(self.net(bit), []).append((name, label))

    def bits(self, name):
        width = self.netlist.widths[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def net(self, bit):
        return self.netlist.find(bit)

    def pin_net(self, instance, pin):
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.net(bits[0])

    def driver(self, net):
        if net.startswith("<"):
            return ("constant", net.strip("<>"))
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "contention", net)
        return found[0]

    def source(self, net):
        """The port, constant or cell pin behind a net, through buffers."""
        for _ in range(64):
            kind, pin = self.driver(net)
            if kind in ("port", "constant", "undriven", "contention"):
                return kind, pin
            cell = self.cells[kind][0]
            if not BUFFER.match(cell):
                return kind, pin
            net = self.pin_net(kind, "A")
        return "loop", net

    def clock_root(self, net):
        """Root port of a clock net, through buffers and clock gates, with the gates passed."""
        gates = []
        for _ in range(64):
            kind, pin = self.source(net)
            if kind == "port":
                return pin, gates
            if kind in ("constant", "undriven", "contention", "loop"):
                return f"{kind} {pin}", gates
            if GATE.match(self.cells[kind][0]) and pin == "GCLK":
                gates.append(kind)
                net = self.pin_net(kind, "CLK")
                continue
            return f"{kind}/{pin}", gates
        return "loop", gates

    def sinks(self, net):
        """Loads of a net, through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance][0]
                if BUFFER.match(cell) and pin == "A":
                    pending.append(self.pin_net(instance, "X"))
                else:
                    found.append((instance, pin))
        return found


def check_gates(design, test_pin, min_flops, listed):
    findings = []
    gates = [(name, cell) for name, (cell, _) in design.cells.items() if GATE.match(cell)]
    if not gates:
        raise Broken("the netlist has no clock gate")
    if test_pin not in design.netlist.ports or design.netlist.ports[test_pin] != "input":
        raise Broken(f"the netlist has no input port {test_pin}")

    rows = []
    for name, cell in sorted(gates):
        inserted = bool(INSERTED.search(name))
        if cell != "sg13g2_slgcp_1":
            findings.append(f"{name} is a {cell}, which has no test enable")
            continue
        test = design.source(design.pin_net(name, "SCE"))
        if test != ("port", test_pin):
            findings.append(f"SCE of {name} comes from {test[0]} {test[1]}, not from {test_pin}")
        enable = design.source(design.pin_net(name, "GATE"))
        if enable[0] == "constant":
            findings.append(f"GATE of {name} is tied to {enable[1]}")
        root, passed = design.clock_root(design.pin_net(name, "CLK"))
        if root not in design.netlist.ports:
            findings.append(f"CLK of {name} does not come from a port ({root})")
        flops = 0
        latches = 0
        gated = 0
        for instance, pin in design.sinks(design.pin_net(name, "GCLK")):
            load = design.cells[instance][0]
            if FLOP.match(load) and pin == "CLK":
                flops += 1
            elif GATE.match(load) and pin == "CLK":
                gated += 1
            elif LOCKUP.match(load) and pin == "GATE_N":
                latches += 1
            else:
                findings.append(f"gated clock of {name} reaches {instance}/{pin} ({load})")
        if inserted and flops < min_flops:
            findings.append(f"{name} clocks {flops} flops, fewer than {min_flops}")
        if flops + gated == 0:
            findings.append(f"{name} clocks nothing")
        kind = "inserted" if inserted else "rtl"
        enable_text = enable[1] if enable[0] in ("port", "constant") else f"{enable[0]}/{enable[1]}"
        rows.append((name, kind, root + "".join(f" > {gate}" for gate in reversed(passed)), enable_text, flops, latches))

    for name, (cell, _) in sorted(design.cells.items()):
        if FLOP.match(cell):
            root, _ = design.clock_root(design.pin_net(name, "CLK"))
            if root not in design.netlist.ports:
                findings.append(f"flop {name} is clocked from {root}")

    if listed is not None:
        found = {name for name, _ in gates}
        for name in sorted(listed - found):
            findings.append(f"{name} is in the gate list but not in the netlist")
        for name in sorted(found - listed):
            findings.append(f"{name} is in the netlist but not in the gate list")
    return rows, findings


# chain listing and lockup latches
def read_listing(path):
    if not os.path.isfile(path):
        raise Broken(f"chain listing {path} is missing")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Broken(f"{path}:{number}: unparsed line '{line}'")
            bit, position, kind, instance, pin, clock = fields
            if kind not in ("flop", "lockup", "partition"):
                raise Broken(f"{path}:{number}: unknown kind '{kind}'")
            chains.setdefault(int(bit), []).append((kind, instance, pin, clock))
    if not chains:
        raise Broken(f"chain listing {path} has no chains")
    return chains


def check_lockups(design, chains, test_pin):
    findings = []
    lockups = 0
    crossings = 0
    names = {plain(name): name for name in design.cells}
    branches = {}
    for bit, entries in sorted(chains.items()):
        previous = None
        latch = None
        for kind, instance, pin, clock in entries:
            if kind == "partition":
                continue
            if instance not in names:
                findings.append(f"chain {bit}: {instance} is not in the netlist")
                continue
            name = names[instance]
            cell = design.cells[name][0]
            if kind == "lockup":
                lockups += 1
                if not LOCKUP.match(cell):
                    findings.append(f"chain {bit}: lockup {instance} is a {cell}")
                if previous is None or latch is not None:
                    findings.append(f"chain {bit}: lockup {instance} does not follow a flop")
                latch = (name, clock)
                continue
            if not FLOP.match(cell):
                findings.append(f"chain {bit}: {instance} is a {cell}, not a scan flop")
                continue
            branch = plain(design.pin_net(name, "CLK"))
            if branch != clock:
                findings.append(f"chain {bit}: {instance} is listed on {clock} but clocked by {branch}")
            branches.setdefault(branch, name)
            scan_source = design.source(design.pin_net(name, "SCD"))
            if previous is not None:
                previous_name, previous_branch = previous
                if previous_branch != branch:
                    crossings += 1
                    if latch is None:
                        findings.append(f"chain {bit}: no lockup latch from {plain(previous_name)} on {previous_branch} to {instance} on {branch}")
                    else:
                        latch_name, latch_clock = latch
                        if latch_clock != previous_branch:
                            findings.append(f"chain {bit}: lockup {plain(latch_name)} is listed on {latch_clock}, not on {previous_branch}")
                        if plain(design.pin_net(latch_name, "GATE_N")) != previous_branch:
                            findings.append(f"chain {bit}: GATE_N of {plain(latch_name)} is not {previous_branch}")
                        if design.source(design.pin_net(latch_name, "D")) != (previous_name, "Q"):
                            findings.append(f"chain {bit}: D of {plain(latch_name)} is not the Q of {plain(previous_name)}")
                        if scan_source != (latch_name, "Q"):
                            findings.append(f"chain {bit}: SCD of {instance} is not the Q of {plain(latch_name)}")
                else:
                    if latch is not None:
                        findings.append(f"chain {bit}: lockup {plain(latch[0])} between two flops on {branch}")
                    if scan_source != (previous_name, "Q"):
                        findings.append(f"chain {bit}: SCD of {instance} comes from {scan_source[0]}/{scan_source[1]}, not from {plain(previous_name)}")
            previous = (name, branch)
            latch = None

    # Every branch must run in shift, so every gate on its way must be
    # opened by the test pin.
    for branch, flop in sorted(branches.items()):
        root, passed = design.clock_root(design.pin_net(flop, "CLK"))
        if root not in design.netlist.ports:
            findings.append(f"branch {branch} does not come from a port ({root})")
        for gate in passed:
            if design.source(design.pin_net(gate, "SCE")) != ("port", test_pin):
                findings.append(f"branch {branch} passes {plain(gate)}, which {test_pin} does not open")
    return lockups, crossings, len(branches), findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate-list", help="the synthesis report of the clock gates")
    parser.add_argument("--chains", help="the scan stage's chain listing, with its stitched netlist")
    parser.add_argument("--test-pin", default="test_mode")
    parser.add_argument("--min-flops", type=int, default=4)
    parser.add_argument("--quiet", action="store_true", help="no table of gates")
    args = parser.parse_args()

    try:
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, pin_directions(LIBERTY))
        listed = None
        if args.gate_list:
            if not os.path.isfile(args.gate_list):
                raise Broken(f"gate list {args.gate_list} is missing")
            listed = set()
            for number, line in enumerate(open(args.gate_list), 1):
                line = line.strip()
                if not line:
                    continue
                match = re.match(r"^\S+?/(\S+)$", line)
                if not match:
                    raise Broken(f"{args.gate_list}:{number}: unparsed line '{line}'")
                listed.add(match.group(1))
            if not listed:
                raise Broken(f"gate list {args.gate_list} is empty")
        rows, findings = check_gates(design, args.test_pin, args.min_flops, listed)
        chains = read_listing(args.chains) if args.chains else None
    except Broken as error:
        print(f"clock gates: {error}")
        return EXIT_BROKEN

    print(f"netlist {args.netlist} ({netlist.name})")
    if not args.quiet:
        print(f"{'gate':44} {'kind':8} {'flops':>5} {'latches':>7}  enable / clock")
        for name, kind, root, enable, flops, latches in rows:
            print(f"{name:44} {kind:8} {flops:5d} {latches:7d}  {enable} / {root}")
    inserted = [row for row in rows if row[1] == "inserted"]
    print(f"gates: {len(rows)}, {len(inserted)} inserted by synthesis and {len(rows) - len(inserted)} from the RTL")
    print(f"flops behind inserted gates: {sum(row[4] for row in inserted)}")
    if chains is not None:
        lockups, crossings, branches, chain_findings = check_lockups(design, chains, args.test_pin)
        findings += chain_findings
        print(f"chains: {len(chains)}, clock branches: {branches}, branch changes: {crossings}, lockup latches: {lockups}")
    for finding in findings:
        print(f"FINDING {finding}")
    if findings:
        print(f"clock gates: {len(findings)} findings")
        return EXIT_FINDING
    print("clock gates: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
