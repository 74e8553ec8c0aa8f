#!/usr/bin/env python3
"""Cell count per unit from Yosys 'stat -json' of the hierarchical netlist."""
import json
import re
import sys


def base_name(module):
    return module.split("$")[0]


def cell_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def main():
    stat_file, top = sys.argv[1], sys.argv[2]
    libraries = [arg for arg in sys.argv[3:] if arg.endswith(".lib")]
    units = [arg for arg in sys.argv[3:] if not arg.endswith(".lib")]
    areas = cell_areas(libraries)
    modules = {name.lstrip("\\"): data for name, data in json.load(open(stat_file))["modules"].items()}
    by_base = {}
    for name in modules:
        by_base.setdefault(base_name(name), []).append(name)

    # Leaf totals of every module, submodules included.
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        cells = buffers = flops = macros = 0
        area = 0.0
        for kind, count in modules[name]["num_cells_by_type"].items():
            if kind in modules:
                sub = total(kind)
                cells += count * sub["cells"]
                buffers += count * sub["buffers"]
                flops += count * sub["flops"]
                macros += count * sub["macros"]
                area += count * sub["area"]
            elif kind not in areas:
                macros += count
            else:
                cells += count
                buffers += count if kind.startswith("sg13g2_buf_") else 0
                flops += count if kind.startswith("sg13g2_dfr") else 0
                area += count * areas[kind]
        totals[name] = {"cells": cells, "buffers": buffers, "flops": flops, "macros": macros, "area": area}
        return totals[name]

    # How many times each module is instantiated under the top.
    copies = {}

    def walk(name, factor):
        copies[name] = copies.get(name, 0) + factor
        for kind, count in modules[name]["num_cells_by_type"].items():
            if kind in modules:
                walk(kind, factor * count)

    top_name = by_base[top][0]
    walk(top_name, 1)

    rows = []
    counted = {"cells": 0, "buffers": 0, "area": 0.0}
    for unit in units:
        names = [name for name in by_base.get(unit, []) if name in copies]
        if not names:
            rows.append((unit, 0, None))
            continue
        sums = {"cells": 0, "buffers": 0, "flops": 0, "area": 0.0}
        instances = 0
        for name in names:
            instances += copies[name]
            for key in sums:
                sums[key] += copies[name] * total(name)[key]
        rows.append((unit, instances, sums))
        for key in counted:
            counted[key] += sums[key]

    whole = total(top_name)
    print(f"{'unit':16} {'copies':>6} {'cells':>8} {'buffers':>8} {'logic':>8} {'flops':>7} {'area_um2':>11}")
    for unit, instances, sums in rows:
        if sums is None:
            print(f"{unit:16} {'missing':>6}")
            continue
        logic = sums["cells"] - sums["buffers"]
        print(f"{unit:16} {instances:6d} {sums['cells']:8d} {sums['buffers']:8d} {logic:8d} {sums['flops']:7d} {sums['area']:11.1f}")
    rest_cells = whole["cells"] - counted["cells"]
    rest_buffers = whole["buffers"] - counted["buffers"]
    rest_area = whole["area"] - counted["area"]
    print(f"{'other':16} {'':6} {rest_cells:8d} {rest_buffers:8d} {rest_cells - rest_buffers:8d} {'':7} {rest_area:11.1f}")
    print(f"{'total':16} {'':6} {whole['cells']:8d} {whole['buffers']:8d} {whole['cells'] - whole['buffers']:8d} {whole['flops']:7d} {whole['area']:11.1f}")
    print(f"macros and black boxes {whole['macros']}")
    missing = [unit for unit, _, sums in rows if sums is None]
    if missing:
        print("missing units: " + " ".join(missing))


if __name__ == "__main__":
    main()
