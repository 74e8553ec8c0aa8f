#!/usr/bin/env python3
"""Clocked elements from the top's symbol pins to the capture macros, per lane."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

LANES = 4
REQUIRED = 5
GROUPS = ("data", "valid", "start", "tag")
CAPTURED = ("data", "valid", "start")
BUFFERS = ("u_cap0", "u_cap1")
WRITE_PINS = ("A_DIN", "A_BM", "A_WEN", "A_MEN", "A_ADDR")
SCAN_PINS = {"SCD", "SCE"}
MEMORIES = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")


class CheckError(Exception):
    pass


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError("unbalanced braces in Liberty")


def identifiers(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))


def sequential_cells(liberty_path):
    """Data pins of every flop, latch and clock gate in the library."""
    text = open(liberty_path).read()
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = text[match.end() - 1:matching_brace(text, match.end() - 1) + 1]
        clocks = set()
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:matching_brace(body, pin.end() - 1)]
            if re.search(r"\bclock\s*:\s*true\s*;", pin_body):
                clocks.add(pin.group(1))
        data = set()
        kinds = 0
        for state in re.finditer(r"\b(ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body):
            kinds += 1
            group = body[state.end() - 1:matching_brace(body, state.end() - 1)]
            if state.group(1) == "ff":
                expression = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", group)
            elif state.group(1) == "latch":
                expression = re.search(r"\bdata_in\s*:\s*\"([^\"]*)\"", group)
            else:
                expression = re.match(r"\s*\"([^\"]*)\"", state.group(2))
            if not expression:
                raise CheckError(f"{liberty_path}: cell {name}: {state.group(1)} group without a data function")
            data |= identifiers(expression.group(1)) - clocks
        # The scan path is a test-mode path, held off by scan_en in use.
        data -= SCAN_PINS
        if kinds:
            if not data:
                raise CheckError(f"{liberty_path}: cell {name}: no data pins found")
            found[name] = data
    if not found:
        raise CheckError(f"{liberty_path}: no sequential cells found")
    return found


def read_netlists(top_path, lane_path, libraries, work):
    for path in [top_path, lane_path] + libraries:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    json_path = os.path.join(work, "netlists.json")
    commands = [f"read_liberty -lib -overwrite {path}" for path in libraries]
    commands += [
        f"read_verilog -noautowire {lane_path}",
        f"read_verilog -noautowire {top_path}",
        "hierarchy -check -top dacnis_acq",
        f"write_json {json_path}",
    ]
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if run.returncode != 0:
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-15:])
        raise CheckError(f"yosys failed ({run.returncode}) on the netlists:\n{tail}")
    return json.load(open(json_path))


class Graph:
    """Net bits of one module, with an edge for every cell arc and its stage weight."""

    def __init__(self, module, sequential, name):
        self.edges = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.ports = {}
        for port, body in module["ports"].items():
            self.ports[port] = (body["direction"], body["bits"])
        for instance, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if not directions:
                raise CheckError(f"{name}: cell {instance} of unknown type {cell['type']}")
            self.add_cell(instance, cell, directions, sequential)

    def add_cell(self, instance, cell, directions, sequential):
        kind = cell["type"]
        connections = cell["connections"]
        outputs = [bit for pin, bits in connections.items() if directions[pin] == "output" for bit in bits]
        outputs = [bit for bit in outputs if isinstance(bit, int)]
        # Paths end at lanes and SRAMs. A path on through a macro carries data
        # already written, and one out of a lane and back in through the top
        # is the context loop, so neither is part of the symbol's way in.
        if kind == "acq_lane" or kind in MEMORIES:
            for pin, bits in connections.items():
                if directions[pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.sinks[bit].append((instance, pin, index))
            return
        if kind in sequential:
            data = sequential[kind]
            self.connect(connections, directions, outputs, 1, lambda pin: pin in data)
        else:
            self.connect(connections, directions, outputs, 0, lambda pin: True)

    def connect(self, connections, directions, outputs, weight, follows):
        for pin, bits in connections.items():
            if directions[pin] != "input" or not follows(pin):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    self.edges[bit].extend((output, weight) for output in outputs)

    def port_bits(self, port):
        if port not in self.ports:
            raise CheckError(f"port {port} is missing")
        return self.ports[port][1]

    def stages_from(self, bit):
        """Fewest clocked elements from a bit to every sink pin it reaches."""
        distance = {bit: 0}
        queue = collections.deque([bit])
        while queue:
            current = queue.popleft()
            for following, weight in self.edges.get(current, ()):
                candidate = distance[current] + weight
                if candidate < distance.get(following, candidate + 1):
                    distance[following] = candidate
                    if weight:
                        queue.append(following)
                    else:
                        queue.appendleft(following)
        reached = {}
        for current, stages in distance.items():
            for sink in self.sinks.get(current, ()):
                if stages < reached.get(sink, stages + 1):
                    reached[sink] = stages
        return reached


def group_of(port):
    match = re.fullmatch(r"sym(\d)_(data|valid|start|tag)", port)
    return (int(match.group(1)), match.group(2)) if match else None


def summary(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low}-{high}"


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/dacnis_acq/1_synth.v")
    parser.add_argument("--lane", default="build/acq_lane/1_synth.v")
    parser.add_argument("--cells", default=os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    arguments = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")

    libraries = [arguments.cells] + [os.path.join(kit, f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib") for name in MEMORIES]
    with tempfile.TemporaryDirectory() as work:
        design = read_netlists(arguments.top, arguments.lane, libraries, work)
    sequential = sequential_cells(arguments.cells)
    modules = design["modules"]
    for name in ("dacnis_acq", "acq_lane"):
        if name not in modules:
            raise CheckError(f"module {name} not found in the netlists")
    top = Graph(modules["dacnis_acq"], sequential, "dacnis_acq")
    lane = Graph(modules["acq_lane"], sequential, "acq_lane")

    lane_instances = sorted({sink[0] for sinks in top.sinks.values() for sink in sinks if sink[0].startswith("u_lane")})
    if lane_instances != [f"u_lane{index}" for index in range(LANES)]:
        raise CheckError(f"expected lanes u_lane0 to u_lane{LANES - 1}, found {lane_instances}")
    buffer_of = {}
    for buffer in BUFFERS:
        macros = [name for name, cell in modules["acq_lane"]["cells"].items()
                  if cell["type"] in MEMORIES and name.split(".")[0] == buffer]
        if len(macros) != 1:
            raise CheckError(f"acq_lane: expected one macro in {buffer}, found {macros}")
        buffer_of[macros[0]] = buffer

    # lane: from each input port bit to the capture macros' write pins
    lane_reach = {}
    for port, (direction, bits) in lane.ports.items():
        if direction != "input":
            continue
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            reach = {}
            for (instance, pin, _), stages in lane.stages_from(bit).items():
                if instance in buffer_of and pin in WRITE_PINS:
                    key = (buffer_of[instance], pin)
                    reach[key] = min(reach.get(key, stages + 1), stages + 1)
            lane_reach[(port, index)] = reach

    # top: from each symbol pin bit to the lane pins, then on through the lane
    faults = []
    grouped = collections.defaultdict(list)
    rows = collections.defaultdict(lambda: collections.defaultdict(list))
    for port in sorted(top.ports):
        group = group_of(port)
        if not group:
            continue
        stream, kind = group
        for index, bit in enumerate(top.port_bits(port)):
            label = f"{port}[{index}]" if len(top.port_bits(port)) > 1 else port
            at_lane = collections.defaultdict(list)
            totals = collections.defaultdict(dict)
            for (instance, pin, pin_index), stages in top.stages_from(bit).items():
                if not instance.startswith("u_lane"):
                    continue
                at_lane[instance].append(stages)
                for key, inside in lane_reach.get((pin, pin_index), {}).items():
                    total = stages + inside
                    totals[instance][key] = min(totals[instance].get(key, total), total)
            own = f"u_lane{stream}"
            strays = sorted(name for name in at_lane if name != own)
            if strays:
                faults.append(f"{label} reaches {', '.join(strays)} as well as {own}")
            if own not in at_lane:
                faults.append(f"{label} does not reach {own}")
                continue
            rows[(own, kind)]["lane pins"].append(min(at_lane[own]))
            for buffer in BUFFERS:
                pins = {pin: stages for (name, pin), stages in totals[own].items() if name == buffer}
                if pins:
                    fewest = min(pins.values())
                    rows[(own, kind)][buffer].append(fewest)
                    if fewest != REQUIRED:
                        grouped[f"to {own}.{buffer}, " +
                                ", ".join(f"{pin} {stages}" for pin, stages in sorted(pins.items()))].append(label)
                    for pin, stages in pins.items():
                        if stages == fewest:
                            rows[(own, kind)]["first pins"].append(pin)
                elif kind in CAPTURED:
                    grouped[f"no path to {own}.{buffer}"].append(label)
            rows[(own, kind)]["bits"].append(1)

    # report
    print(f"{'lane':8} {'group':6} {'bits':>4}  {'lane pins':>9}  {'u_cap0':>6}  {'u_cap1':>6}  first macro pins")
    for lane_index in range(LANES):
        name = f"u_lane{lane_index}"
        for kind in GROUPS:
            row = rows.get((name, kind))
            if not row:
                faults.append(f"{name}: no sym{lane_index}_{kind} bits found")
                continue
            print(f"{name:8} {kind:6} {len(row['bits']):>4}  {summary(row['lane pins']):>9}  "
                  f"{summary(row['u_cap0']):>6}  {summary(row['u_cap1']):>6}  {' '.join(sorted(set(row['first pins'])))}")
    tables = [[(kind, summary(rows[(f"u_lane{index}", kind)]["u_cap0"]), summary(rows[(f"u_lane{index}", kind)]["u_cap1"]))
               for kind in GROUPS] for index in range(LANES)]
    for text, labels in grouped.items():
        faults.append(f"{' '.join(labels[:4])}{' ...' if len(labels) > 4 else ''} ({len(labels)} bits): {text}")
    if any(table != tables[0] for table in tables):
        faults.append("the lanes differ")
    print(f"required: {REQUIRED} clocked elements from pin to macro for every data, valid and start bit, "
          f"and for any tag bit that reaches a capture macro")
    if faults:
        for fault in faults[:40]:
            print(f"FAIL  {fault}")
        if len(faults) > 40:
            print(f"FAIL  ... and {len(faults) - 40} more")
        print(f"stage_count: {len(faults)} faults")
        return 1
    print("stage_count: pass, five in every lane")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"stage_count: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"stage_count: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
