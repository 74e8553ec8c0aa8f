#!/usr/bin/env python3
"""Power of one level by unit, from the files of a sign-off run."""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict, namedtuple

TOLERANCE = 0.005
IDLE_CHANGES = 0.01
EVERY_EDGE = 0.999
EXAMPLES = 3
OTHER = "(other)"

# cell classes of the SG13G2 library, in the order they are tried
CLASSES = [
    ("flop", re.compile(r"sg13g2_s?df\w*_\d+$")),
    ("latch", re.compile(r"sg13g2_dl[hl]r?q?_\d+$")),
    ("gate", re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("buffer", re.compile(r"sg13g2_(buf|inv|dlygate4sd[123])_\d+$")),
    ("logic", re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor|mux|a\d+oi?|o\d+ai?)\w*_\d+$")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("diode", re.compile(r"sg13g2_antennanp$")),
    ("filler", re.compile(r"sg13g2_(fill|decap)_\d+$")),
    ("sram", re.compile(r"RM_IHPSG13_\w+$")),
    ("partition", re.compile(r"acq_lane$")),
]
CLOCK_PINS = {"flop": {"CLK"}, "latch": {"GATE", "GATE_N"}, "gate": {"CLK"},
              "sram": {"A_CLK", "B_CLK"}, "partition": {"clk"}}
CLOCK_CELL_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_\d+_\w*clk)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
# the loop that sign-off appends to apply the figures
ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
CLOCK_LINE = re.compile(r"^create_clock -name (\S+) .*\[get_ports \{?([^}\]\s]+)\}?\]\s*$")


class Failure(Exception):
    pass


class Register(namedtuple("Register", "name unit gated loads changes power clock")):
    @property
    def idle(self):
        return self.loads >= EVERY_EDGE and self.changes < IDLE_CHANGES


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if value != value or abs(value) == float("inf") or (value < 0 and not signed):
        raise Failure(f"{where}: '{text}' is out of range")
    return value


# sign-off files

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads("\n".join(read_lines(path)))
    except ValueError as error:
        raise Failure(f"{path}: {error}")
    total = report.get("figures", {}).get("power_mw")
    if not isinstance(total, (int, float)) or total <= 0:
        raise Failure(f"{path} has no power_mw figure")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path} has no power check")
    texts = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if len(texts) != 1:
        raise Failure(f"{path}: the power check has no single 'total' item")
    match = re.search(r"on the run (.+)$", texts[0])
    if not match:
        raise Failure(f"{path}: cannot read the workload from '{texts[0]}'")
    return float(total), match.group(1), report.get("name", "?")


def read_table(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}: first line is not the header '{header}'")
    table = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise Failure(f"{where}: unparsed line '{line[:80]}'")
        # Liberty allows negative internal power, so the parts may dip below zero
        internal, switching, leakage, total = (number(field, where, signed=True) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{where}: total {total} W is not the sum of its parts")
        if fields[0] in table:
            raise Failure(f"{where}: {fields[0]} is listed twice")
        table[fields[0]] = (fields[1], total)
    if not table:
        raise Failure(f"{path} lists no instance")
    return table


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_lines(path), 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            where = f"{path}:{line_number}"
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[key] = (number(match.group(2), where), number(match.group(3), where))
        elif line.strip() and line.strip() not in ACTIVITY_TRAILER:
            raise Failure(f"{path}:{line_number}: unparsed line '{line[:80]}'")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_clocks(path):
    clocks = {}
    for line in read_lines(path):
        if line.startswith("create_clock"):
            match = CLOCK_LINE.match(line)
            if not match:
                raise Failure(f"{path}: unparsed clock '{line[:80]}'")
            clocks[match.group(2)] = match.group(1)
    if not clocks:
        raise Failure(f"{path} creates no clock")
    return clocks


def read_macro_power(path):
    try:
        with open(path, "rb") as file:
            config = tomllib.load(file)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = config.get("power", {}).get("macro_mw", {})
    for cell, value in figures.items():
        if not isinstance(value, (int, float)) or value < 0:
            raise Failure(f"{path}: macro_mw.{cell} is not a power")
    return {cell: float(value) for cell, value in figures.items()}


# connectivity

def dump_connectivity(database, out, openroad, seconds):
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_connectivity.tcl")
    if not os.path.isfile(database):
        raise Failure(f"{database} is missing")
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    if os.path.exists(out):
        os.remove(out)
    environment = dict(os.environ, ODB=database, OUT=out)
    command = [openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", helper]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        raise Failure(f"{openroad} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"the connectivity dump took more than {seconds} s")
    if result.returncode != 0 or not os.path.isfile(out):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise Failure(f"the connectivity dump failed (status {result.returncode}):\n{tail}")


def read_connectivity(path):
    ports, cells, pins = {}, {}, defaultdict(list)
    instance = None
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if ended:
            raise Failure(f"{where}: line after the end")
        if fields[0] == "port" and len(fields) == 4:
            ports[plain(fields[1])] = (fields[2], plain(fields[3]))
        elif fields[0] == "inst" and len(fields) == 3:
            instance = plain(fields[1])
            cells[instance] = fields[2]
        elif fields[0] == "pin" and len(fields) == 4 and instance is not None:
            if fields[2] not in ("INPUT", "OUTPUT"):
                raise Failure(f"{where}: pin {instance}.{fields[1]} is {fields[2]}")
            pins[instance].append((fields[1], fields[2], plain(fields[3])))
        elif fields[0] == "end" and len(fields) == 2:
            if fields[1] != str(len(cells)):
                raise Failure(f"{where}: {fields[1]} instances announced, {len(cells)} read")
            ended = True
        else:
            raise Failure(f"{where}: unparsed line '{line[:80]}'")
    if not ended:
        raise Failure(f"{path} is cut short")
    return ports, cells, pins


def classify(cell):
    for kind, pattern in CLASSES:
        if pattern.match(cell):
            return kind
    return None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def bus_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


# the breakdown

class Level:
    def __init__(self, table, activity, clocks, ports, cells, pins, macro_power):
        self.activity, self.pins, self.cells = activity, pins, cells
        self.kind = {}
        unknown = sorted({cell for cell in cells.values() if classify(cell) is None})
        if unknown:
            raise Failure(f"cannot classify the cells {', '.join(unknown[:8])}")
        for name, cell in cells.items():
            self.kind[name] = classify(cell)

        # one to one with the power table
        missing = sorted(set(cells) - set(table))
        extra = sorted(set(table) - set(cells))
        if missing:
            raise Failure(f"{len(missing)} instances of the database are not in the power table, for example {missing[0]}")
        if extra:
            raise Failure(f"{len(extra)} instances of the power table are not in the database, for example {extra[0]}")
        for name, cell in cells.items():
            if table[name][0] != cell:
                raise Failure(f"{name} is {cell} in the database and {table[name][0]} in the power table")

        self.power = {name: table[name][1] * 1e3 for name in cells}
        for name, cell in cells.items():
            if cell in macro_power:
                self.power[name] += macro_power[cell]
        for name in cells:
            if self.kind[name] == "partition" and self.power[name] == 0:
                raise Failure(f"{name} ({cells[name]}) has no power in the table and no macro_mw")

        self.driver, self.sinks = {}, defaultdict(list)
        for port, (direction, net) in ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", port)
        for name, connections in pins.items():
            for pin, direction, net in connections:
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

        self.roots = {}
        for port, clock in clocks.items():
            if port not in ports:
                raise Failure(f"clock {clock} has no port {port} in the database")
            if port not in activity or activity[port][0] <= 0:
                raise Failure(f"clock port {port} has no activity")
            self.roots[port] = clock
        self.trace_clocks(ports)
        self.resolve_units()

    def outputs(self, name):
        return [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]

    def inputs(self, name):
        return [(pin, net) for pin, direction, net in self.pins[name] if direction == "INPUT"]

    def is_clock_pin(self, name, pin):
        return pin in CLOCK_PINS.get(self.kind[name], ())

    def trace_clocks(self, ports):
        # net -> (root port, gated), and every register's clock net
        self.clock_net, self.clock_cells, self.clock_diodes, self.leaf_net = {}, set(), set(), {}
        self.children = defaultdict(list)
        stack = [(ports[port][1], port, False) for port in self.roots]
        while stack:
            net, root, gated = stack.pop()
            if net in self.clock_net:
                raise Failure(f"clock net {net} is reached twice")
            self.clock_net[net] = (root, gated)
            for name, pin in self.sinks[net]:
                kind = self.kind[name]
                if kind == "buffer":
                    self.clock_cells.add(name)
                    for out in self.outputs(name):
                        self.children[net].append(out)
                        stack.append((out, root, gated))
                elif kind == "gate" and pin == "CLK":
                    self.clock_cells.add(name)
                    for out in self.outputs(name):
                        self.children[net].append(out)
                        stack.append((out, root, True))
                elif kind in ("flop", "latch", "sram", "partition") and self.is_clock_pin(name, pin):
                    self.leaf_net[name] = net
                elif kind == "diode":
                    self.clock_diodes.add(name)
                else:
                    raise Failure(f"clock {self.roots[root]} reaches pin {pin} of {name} ({self.cells[name]})")
        for name, kind in self.kind.items():
            if kind in ("flop", "latch") and name not in self.leaf_net:
                raise Failure(f"register {name} has no clock from a clock port")
            if CLOCK_CELL_NAME.match(name) and name not in self.clock_cells:
                raise Failure(f"cannot classify {name}: named as a clock tree cell but not on a clock net")

    def resolve_units(self):
        # Endpoints are the cells whose unit the name gives; anonymous
        # registers take the unit of what they drive, else of what drives them.
        self.endpoints = [name for name, kind in self.kind.items() if kind in ("flop", "latch", "gate", "sram")]
        self.bit = {name: index for index, name in enumerate(self.endpoints)}
        self.unit = {name: unit_of(name) for name in self.endpoints}
        for name, kind in self.kind.items():
            if kind == "partition" or (kind == "sram" and self.unit.get(name) is None):
                self.unit[name] = name
        self.forward, self.backward, self.rows_below = {}, {}, {}
        named = self.mask(lambda name: self.unit[name] is not None)
        anonymous = [name for name in self.endpoints if self.unit[name] is None]
        for name in anonymous:
            if self.kind[name] != "gate":
                self.unit[name] = self.majority(self.reach_cell(name) & named) or \
                    self.majority(self.source_cell(name) & named) or OTHER
        # an anonymous clock gate belongs to the unit it clocks most
        for name in anonymous:
            if self.kind[name] == "gate":
                counts = Counter()
                for net in self.outputs(name):
                    counts.update(self.clock_rows(net))
                self.unit[name] = max(sorted(counts), key=counts.get) if counts else OTHER
        self.masks = defaultdict(int)
        for name in self.endpoints:
            self.masks[self.unit[name]] |= 1 << self.bit[name]

    def mask(self, keep):
        value = 0
        for name in self.endpoints:
            if keep(name):
                value |= 1 << self.bit[name]
        return value

    def majority(self, bits):
        if not bits:
            return None
        counts = Counter()
        for name in self.endpoints:
            if bits >> self.bit[name] & 1 and self.unit[name] is not None:
                counts[self.unit[name]] += 1
        return max(sorted(counts), key=counts.get) if counts else None

    def reach_cell(self, name):
        return self.walk(self.outputs(name), self.forward, self.forward_step)

    def source_cell(self, name):
        nets = [net for pin, net in self.inputs(name) if not self.is_clock_pin(name, pin)]
        return self.walk(nets, self.backward, self.backward_step)

    def walk(self, nets, memo, step):
        # depth-first without recursion, since logic cones can be deep; a
        # net met again on its own path (a loop) counts as empty
        total = 0
        for start in nets:
            stack, on_path = [(start, False)], set()
            while stack:
                net, expanded = stack.pop()
                if net in memo or (net in on_path and not expanded):
                    continue
                bits, pending = step(net)
                if expanded:
                    for other in pending:
                        bits |= memo.get(other, 0)
                    memo[net] = bits
                    on_path.discard(net)
                else:
                    on_path.add(net)
                    stack.append((net, True))
                    stack.extend((other, False) for other in pending if other not in memo)
            total |= memo[start]
        return total

    def forward_step(self, net):
        bits, pending = 0, []
        for name, pin in self.sinks[net]:
            kind = self.kind[name]
            if name in self.bit:
                if self.is_clock_pin(name, pin):
                    raise Failure(f"data net {net} drives the clock pin {pin} of {name}")
                bits |= 1 << self.bit[name]
            elif kind in ("buffer", "logic"):
                pending.extend(self.outputs(name))
        return bits, pending

    def backward_step(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return 0, []
        name = source[0]
        if self.kind[name] in ("flop", "latch", "sram"):
            return 1 << self.bit[name], []
        if self.kind[name] in ("buffer", "logic"):
            return 0, [net_ for pin, net_ in self.inputs(name)]
        return 0, []

    def shares_of_bits(self, bits):
        counts = {unit: (bits & mask).bit_count() for unit, mask in self.masks.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        total = sum(counts.values())
        return {unit: count / total for unit, count in counts.items()}

    def data_shares(self, forward, backward):
        return self.shares_of_bits(forward) or self.shares_of_bits(backward) or {OTHER: 1.0}

    def clock_rows(self, net):
        # downstream clock sinks of a clock net, counted by row
        if net in self.rows_below:
            return self.rows_below[net]
        counts = Counter()
        for name, pin in self.sinks[net]:
            if self.leaf_net.get(name) == net:
                counts[self.row_of(name)] += 1
        for child in self.children[net]:
            counts.update(self.clock_rows(child))
        self.rows_below[net] = counts
        return counts

    def row_of(self, name):
        if self.kind[name] in ("sram", "partition"):
            return name
        return self.unit[name]

    def clock_basis(self, name):
        # A tree cell's power goes to the sinks below its output. A dummy
        # load or a diode drives nothing, so it goes to the sinks of its net.
        for net in self.outputs(name) if name in self.clock_cells else []:
            if self.clock_rows(net):
                return net
        for pin, net in self.inputs(name):
            if net in self.clock_net:
                return net
        return None

    def sink_clock_power(self, extra, ports):
        # each sink's part of every tree cell above it
        part = {}
        stack = [(ports[port][1], 0.0) for port in self.roots]
        while stack:
            net, carried = stack.pop()
            carried += extra.get(net, 0.0)
            for name, pin in self.sinks[net]:
                if self.leaf_net.get(name) == net:
                    part[name] = carried
            stack.extend((child, carried) for child in self.children[net])
        return part

    def breakdown(self, ports):
        columns = defaultdict(lambda: defaultdict(float))
        columns[OTHER]
        extra = defaultdict(float)
        self.basis_power = defaultdict(float)
        for name, kind in self.kind.items():
            power = self.power[name]
            if name in self.clock_cells or name in self.clock_diodes:
                basis = self.clock_basis(name)
                counts = self.clock_rows(basis) if basis else {}
                total = sum(counts.values())
                if total:
                    shares = {row: count / total for row, count in counts.items()}
                    extra[basis] += power / total
                    self.basis_power[basis] += power
                else:
                    shares = {OTHER: 1.0}
                column = "clock"
            elif kind in ("flop", "latch"):
                shares, column = {self.unit[name]: 1.0}, "register"
            elif kind in ("sram", "partition"):
                shares, column = {name: 1.0}, "macro"
            elif kind == "gate":
                raise Failure(f"clock gate {name} is not on a clock net")
            elif kind == "filler":
                shares, column = {OTHER: 1.0}, "logic"
            elif kind == "diode":
                net = self.inputs(name)[0][1] if self.inputs(name) else None
                forward = self.walk([net], self.forward, self.forward_step) if net else 0
                backward = self.walk([net], self.backward, self.backward_step) if net else 0
                shares, column = self.data_shares(forward, backward), "logic"
            else:
                forward = self.reach_cell(name)
                backward = 0 if forward else self.source_cell(name)
                shares, column = self.data_shares(forward, backward), "logic"
            for row, share in shares.items():
                columns[row][column] += power * share
        self.sink_clock = self.sink_clock_power(extra, ports)
        return columns

    def register_figures(self):
        figures = []
        for name, kind in self.kind.items():
            if kind not in ("flop", "latch"):
                continue
            root, gated = self.clock_net[self.leaf_net[name]]
            clock_pin = [pin for pin, _ in self.inputs(name) if self.is_clock_pin(name, pin)][0]
            output = ([pin for pin, direction, _ in self.pins[name] if direction == "OUTPUT"] or ["Q"])[0]
            rate = self.activity[root][0]
            loads = self.toggles(f"{name}.{clock_pin}") / rate
            changes = self.toggles(f"{name}.{output}") / (rate / 2)
            figures.append(Register(name, self.unit[name], gated, loads, changes,
                                    self.power[name], self.sink_clock[name]))
        return figures

    def gate_figures(self):
        # every clock gate with the registers and tree power below it
        figures = []
        for name, kind in sorted(self.kind.items()):
            if kind != "gate":
                continue
            out = self.outputs(name)[0]
            root = self.clock_net[out][0]
            power, stack = 0.0, [out]
            while stack:
                net = stack.pop()
                power += self.basis_power.get(net, 0.0)
                stack.extend(self.children[net])
            figures.append((name, self.unit[name], sum(self.clock_rows(out).values()),
                            self.toggles(f"{name}.GCLK") / self.activity[root][0], power))
        return figures

    def toggles(self, pin):
        if pin not in self.activity:
            raise Failure(f"no activity for the pin {pin}")
        return self.activity[pin][0]


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def register_columns(registers):
    count = len(registers)
    ungated = [register for register in registers if not register.gated]
    idle = [register for register in registers if register.idle]
    return [
        str(count) if count else "-",
        percent(len(ungated), count),
        percent(sum(register.loads for register in registers), count),
        percent(sum(register.changes for register in ungated), len(ungated)),
        str(len(idle)) if count else "-",
        f"{sum(register.power + register.clock for register in idle):.3f}",
    ]


def render(level, folder, workload, signoff_total, clocks, activity, columns, figures, gates):
    lines = [f"Power by unit: {level}", f"sign-off folder  {folder}", f"workload         {workload}"]
    for port, clock in sorted(clocks.items()):
        rate = activity[port][0]
        lines.append(f"clock            {clock} at {rate / 2e6:.1f} MHz ({rate:.4g} toggles/s at port {port})")
    lines.append("")

    by_row = defaultdict(list)
    for register in figures:
        by_row[register.unit].append(register)
    rows = sorted(columns, key=lambda row: (row == OTHER, row))
    width = max(len(row) for row in rows) + 2
    names = ["clock_mw", "register_mw", "logic_mw", "macro_mw", "total_mw", "share_pct",
             "registers", "ungated_pct", "loads_pct", "ungated_q_pct", "idle", "idle_mw"]
    sizes = [max(len(name) + 2, 10) for name in names]

    def line(label, values):
        return f"{label:<{width}}" + "".join(f"{value:>{size}}" for value, size in zip(values, sizes))

    total = sum(sum(column.values()) for column in columns.values())
    lines += [line("unit", names), "-" * (width + sum(sizes))]
    grand = defaultdict(float)
    for row in rows:
        column = columns[row]
        for key, value in column.items():
            grand[key] += value
        power = [column[key] for key in ("clock", "register", "logic", "macro")]
        lines.append(line(row, [f"{value:.3f}" for value in power + [sum(power)]]
                          + [percent(sum(power), total)] + register_columns(by_row.get(row, []))))
    lines.append("-" * (width + sum(sizes)))
    power = [grand[key] for key in ("clock", "register", "logic", "macro")]
    lines.append(line("total", [f"{value:.3f}" for value in power + [total]] + ["100.0"] + register_columns(figures)))
    difference = (total - signoff_total) / signoff_total
    lines.append(f"sign-off total {signoff_total:.3f} mW, rows {total:.3f} mW ({100 * difference:+.3f}%)")
    lines.append("")

    lines.append(f"Registers that take every clock edge and whose Q changes in under {100 * IDLE_CHANGES:.0f}% of cycles")
    lines.append(f"{'unit':<{width}}{'count':>7}{'register_mw':>13}{'clock_mw':>10}  largest groups (registers)")
    for row in rows:
        idle = [register for register in by_row.get(row, []) if register.idle]
        if not idle:
            continue
        groups = Counter(bus_of(register.name) for register in idle)
        largest = sorted(groups, key=lambda group: (-groups[group], group))[:EXAMPLES]
        lines.append(f"{row:<{width}}{len(idle):>7}{sum(register.power for register in idle):>13.3f}"
                     f"{sum(register.clock for register in idle):>10.3f}  "
                     + ", ".join(f"{group} ({groups[group]})" for group in largest))
    lines += ["", "Clock gates"]
    if gates:
        gate_width = max(len(gate[0]) for gate in gates) + 2
        lines.append(f"{'gate':<{gate_width}}{'unit':<{width}}{'registers':>11}{'open_pct':>10}{'tree_mw':>10}")
        for name, unit, count, open_share, power in gates:
            lines.append(f"{name:<{gate_width}}{unit:<{width}}{count:>11}{100 * open_share:>10.1f}{power:>10.3f}")
    else:
        lines.append("none")
    lines += ["", "Logic goes to the units of the registers that its output reaches through logic, in proportion",
              "to their number, or failing those, of the registers that reach its inputs. A clock tree cell goes",
              "to the clock sinks below it, shared equally. idle_mw is the register and clock tree power of the",
              "idle registers. Loads, Q changes and open_pct are shares of the cycles of the root clock, and",
              "tree_mw is the power of a clock gate and of the tree below it."]
    return "\n".join(lines) + "\n", difference


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["acq_lane", "dacnis_acq"])
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--config", help="sign-off configuration with the [power] macro_mw figures (signoff/LEVEL.toml)")
    parser.add_argument("--instances", help="power table to read instead of the folder's own")
    parser.add_argument("--connectivity", help="connectivity dump to read instead of dumping the folder's final database")
    parser.add_argument("--work", default="build/power", help="folder for the connectivity dump")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--out", help="also write the breakdown to this file")
    options = parser.parse_args()

    folder = options.signoff.rstrip("/")
    if options.out and os.path.exists(options.out):
        os.remove(options.out)
    config = options.config or f"signoff/{options.level}.toml"
    try:
        signoff_total, workload, name = read_report(folder)
        if name != options.level:
            raise Failure(f"{folder}/report.json is a run of {name}, not {options.level}")
        table = read_table(options.instances or os.path.join(folder, "power", "instances.tsv"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        clocks = read_clocks(os.path.join(folder, "power", "mode.sdc"))
        macro_power = read_macro_power(config)
        dump = options.connectivity
        if not dump:
            dump = os.path.join(options.work, options.level, "connectivity.tsv")
            dump_connectivity(os.path.join(folder, "layout", "final.odb"), dump, options.openroad, options.seconds)
        ports, cells, pins = read_connectivity(dump)

        data = Level(table, activity, clocks, ports, cells, pins, macro_power)
        columns = data.breakdown(ports)
        figures = data.register_figures()
        allotted = sum(sum(column.values()) for column in columns.values())
        if abs(allotted - sum(data.power.values())) > 1e-6 * allotted:
            raise Failure(f"the rows hold {allotted:.6f} mW of the table's {sum(data.power.values()):.6f} mW")
        text, difference = render(options.level, folder, workload, signoff_total, clocks, activity, columns, figures,
                                  data.gate_figures())
        if abs(difference) > TOLERANCE:
            raise Failure(f"the rows add up to {100 * difference:+.2f}% of the sign-off total of {signoff_total:.3f} mW "
                          f"(at most {100 * TOLERANCE:.1f}%)")
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    sys.stdout.write(text)
    if options.out:
        os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
        with open(options.out, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
