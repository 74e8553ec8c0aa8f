#!/usr/bin/env python3
"""Setup endpoints of scripts/endpoint_slack.tcl grouped by unit and kind of path."""
import argparse
import re
import sys

HEADER = ["endpoint", "startpoint", "slack_ns", "launch_clock", "capture_clock"]
FIRST_LINE = re.compile(r"# parasitics: (?P<parasitics>[^;]+); (?P<level>\w+) (?P<database>\S+), slow corner, "
                        r"clk (?P<period>[0-9.]+) ns, setup slack below (?P<limit>-?[0-9.]+) ns$")
OTHER = "other"

# Rules are tried in order and the first match wins, so every endpoint falls
# in exactly one class. A class name may take the unit from a named group.
RULES = {
    "acq_lane": [
        ("{unit}: SRAM read (A_DOUT)", r"^(?P<unit>\S+)\.u_macro/A_DOUT\[", r""),
        ("u_report: report outputs (rpt_*)", r"", r"^rpt_"),
        ("u_ctx, u_regs: hub outputs (ctx_req_*, cfg_ready, cfg_rdata)", r"", r"^(ctx_req_|cfg_ready|cfg_rdata)"),
        ("u_regs: configuration inputs (cfg_*)", r"^cfg_", r""),
        ("u_ctx, u_report: hub inputs (ctx_*, rpt_ready)", r"^(ctx_|rpt_ready)", r""),
        ("u_ingress: symbol ports (sym_*, time_sync)", r"^(sym_|time_sync)", r""),
        ("u_ingress: symbol ports (sym_*, time_sync)", r"", r"^sym_ready$"),
        ("test ports (scan_*)", r"^scan_in", r""),
        ("test ports (scan_*)", r"", r"^scan_out"),
        ("reset input (rst_n)", r"^rst_n$", r""),
        ("u_est: FWHT read-modify-write on the score map", r"^u_est\.u_fwht\.", r""),
        ("u_est: FWHT read-modify-write on the score map", r"", r"^u_est\.u_fwht\."),
        ("u_est: FWHT read-modify-write on the score map", r"^u_score\.read_data", r"^u_est\."),
        ("{unit}: SRAM inputs (A_DIN, A_ADDR, controls)", r"", r"^(?P<unit>\S+)\.u_macro/"),
        ("{unit}: SRAM wrapper registers (address_q, data_q, mask_q)", r"", r"^(?P<unit>u_cap[01]|u_score)\.\w+_q\b"),
        ("u_est: level store to squarer", r"^u_est\.(store|level)\[", r"^u_est\.square_(now|earlier)\["),
        ("u_est: squares to paired figure", r"^u_est\.square_(now|earlier)\[", r""),
        ("u_est: pilot power", r"", r"^u_est\.(square_value|square_second|power)\b"),
        ("u_est: chip sums", r"", r"^u_est\.(sum_[iq]|known_[iq])\["),
        ("u_est: shift-add accumulator", r"", r"^u_est\.acc\["),
        ("u_est: rotation setup", r"", r"^u_est\.rot_"),
        ("u_est: refinement divider", r"^u_est\.", r"^u_est\.(remainder|quotient|divisor)\b"),
        ("u_est: best figure and interpolation levels", r"", r"^u_est\.(best_|level_plus|level_minus|result_count)"),
        ("u_est: capture read data (read_i, read_q)", r"", r"^u_est\.read_[iq]\["),
        ("u_est: sequencer and results", r"^u_est\.", r"^u_est\."),
        ("u_peak: sweep writes into best, second and total", r"^u_corr\.", r"^u_peak\."),
        ("u_peak: divider and threshold decision", r"^u_peak\.", r"^u_peak\."),
        ("u_corr: drains and score rings", r"", r"^u_corr\.g_drain\["),
        ("u_corr: sequencer and reference", r"^u_corr\.", r"^u_corr\."),
        ("u_rotator: rotation", r"", r"^u_rotator\."),
        ("u_ingress: time base and window stamps", r"^u_ingress\.", r"^u_ingress\."),
        ("u_regs: status counters", r"", r"^u_regs\."),
    ],
    "dacnis_acq": [
        ("{unit}: SRAM read (A_DOUT)", r"^(?P<unit>\S+)\.u_macro/A_DOUT\[", r""),
        ("u_report: lane report outputs (u_laneN/rpt_*)", r"^u_lane\d/rpt_", r""),
        ("u_scheduler: lane context requests (u_laneN/ctx_req_*)", r"^u_lane\d/ctx_req_", r""),
        ("u_apb: APB slave and its crossing", r"^(u_apb\.|apb_)", r""),
        ("u_apb: APB slave and its crossing", r"", r"^(u_apb\.|apb_)"),
        ("u_registers: lane configuration buses (u_laneN/cfg_*)", r"^u_lane\d/cfg_", r""),
        ("u_registers: lane configuration buses (u_laneN/cfg_*)", r"", r"^u_lane\d/cfg_"),
        ("u_ingress: symbol channel stages", r"^(sym\d_|u_ingress\.(pin_|lane_sym_|lane_time_sync|sym_ready))", r""),
        ("u_ingress: symbol channel stages", r"", r"^(sym\d_ready|u_lane\d/(sym_|time_sync)|u_ingress\.(pin_|lane_))"),
        ("u_ingress: time base", r"^u_ingress\.", r"^u_ingress\."),
        ("test ports (scan_*)", r"^(scan_in|u_lane\d/scan_out)", r""),
        ("test ports (scan_*)", r"", r"^(scan_out|u_lane\d/scan_in)"),
        ("resets (rst_n, presetn, synchronizers)", r"^(rst_n|presetn|u_core_reset\.|u_apb_reset\.)", r""),
        ("u_logger: log stream (log_t*)", r"^(log_t|u_logger\.log_t)", r""),
        ("u_logger: log stream (log_t*)", r"", r"^log_t"),
        ("{unit}: SRAM inputs (A_DIN, A_ADDR, controls)", r"", r"^(?P<unit>\S+)\.u_macro/"),
        ("u_logger: append and drain", r"^u_logger\.", r"^u_logger\."),
        ("u_statistics: record into the statistics update", r"^u_report\.rec_", r"^u_statistics\."),
        ("u_statistics: read-modify-write of u_stats", r"^u_statistics\.u_stats\.read_data", r""),
        ("u_statistics: sequencer", r"^u_statistics\.", r"^u_statistics\."),
        ("u_scheduler: record into the context update", r"^u_report\.rec_", r"^u_scheduler\."),
        ("u_scheduler: context word judged after the read", r"^u_scheduler\.u_ctx\.read_data", r""),
        ("u_scheduler: due time from the interval", r"^u_registers\.interval", r"^u_scheduler\."),
        ("u_scheduler: due check on the time base", r"^u_ingress\.time_", r"^u_scheduler\."),
        ("u_scheduler: context responses to the lanes", r"", r"^u_lane\d/ctx_"),
        ("u_scheduler: sequencer and owners", r"^u_scheduler\.", r"^u_scheduler\."),
        ("u_registers: register file and SRAM access", r"", r"^u_registers\."),
        ("u_report: arbiter", r"^u_report\.", r"^(u_report\.|u_lane\d/rpt_ready)"),
    ],
}


class CheckError(Exception):
    pass


def read_endpoints(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise CheckError(f"{path} is empty")
    first = FIRST_LINE.match(lines[0])
    if not first:
        raise CheckError(f"{path}:1: not a first line of endpoint_slack.tcl: {lines[0]!r}")
    if len(lines) < 2 or lines[1].split("\t") != HEADER:
        raise CheckError(f"{path}:2: expected the header {' '.join(HEADER)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or any(not field or field != field.strip() for field in fields):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        endpoint, startpoint, slack, launch, capture = fields
        try:
            slack = float(slack)
        except ValueError:
            raise CheckError(f"{path}:{number}: slack {slack!r} is not a number")
        if endpoint in seen:
            raise CheckError(f"{path}:{number}: endpoint {endpoint} is listed twice")
        seen.add(endpoint)
        rows.append({"endpoint": endpoint, "startpoint": startpoint, "slack": slack,
                     "launch": launch, "capture": capture})
    if not rows:
        raise CheckError(f"{path} lists no endpoint below {first['limit']} ns")
    return first.groupdict(), rows


def classify(rows, rules):
    compiled = [(name, re.compile(start), re.compile(end)) for name, start, end in rules]
    names = [name for name, _, _ in rules if "{unit}" not in name]
    classes = {name: [] for name in dict.fromkeys(names)}
    classes[OTHER] = []
    for row in rows:
        label = OTHER
        for name, start, end in compiled:
            start_match = start.search(row["startpoint"])
            end_match = end.search(row["endpoint"])
            if start_match and end_match:
                groups = {**end_match.groupdict(), **start_match.groupdict()}
                label = name.format(**groups) if "{unit}" in name else name
                break
        classes.setdefault(label, []).append(row)
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="TSV written by scripts/endpoint_slack.tcl")
    parser.add_argument("--level", choices=sorted(RULES), help="rule set, by default the level in the first line")
    parser.add_argument("--paths", type=int, default=0, metavar="N",
                        help="also list the N worst endpoints of every class with negative slack")
    parser.add_argument("--list", metavar="FILE", help="write the endpoints of those paths to FILE, one a line")
    parser.add_argument("--empty", action="store_true", help="also list classes without endpoints")
    arguments = parser.parse_args()

    first, rows = read_endpoints(arguments.table)
    level = arguments.level or first["level"]
    if level not in RULES:
        raise CheckError(f"no rules for level {level}")
    classes = classify(rows, RULES[level])

    def worst(members):
        return min(row["slack"] for row in members)

    shown = [(name, members) for name, members in classes.items()
             if members or arguments.empty or name == OTHER]
    shown.sort(key=lambda item: (item[0] == OTHER, worst(item[1]) if item[1] else float("inf")))
    width = max(len(name) for name, _ in shown)
    print(f"{level}, {first['parasitics']}, {len(rows)} endpoints below {first['limit']} ns at clk {first['period']} ns")
    print(f"{'class':{width}}  {'count':>5}  {'failing':>7}  {'worst (ns)':>10}")
    for name, members in shown:
        figure = f"{worst(members):+.3f}" if members else "-"
        failing = sum(1 for row in members if row["slack"] < 0)
        print(f"{name:{width}}  {len(members):>5}  {failing:>7}  {figure:>10}")
    if classes[OTHER]:
        units = sorted({re.split(r"[./]", row["endpoint"])[0] for row in classes[OTHER]})
        print(f"{OTHER}: endpoints in {' '.join(units)}")

    listed = []
    if arguments.paths:
        for name, members in shown:
            if not members or worst(members) >= 0:
                continue
            print(f"\n{name}")
            for row in sorted(members, key=lambda row: row["slack"])[:arguments.paths]:
                print(f"  {row['slack']:+.4f}  {row['startpoint']} -> {row['endpoint']} ({row['launch']} to {row['capture']})")
                listed.append(row["endpoint"])
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(f"{endpoint}\n" for endpoint in listed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"endpoint_classes: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"endpoint_classes: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
