#!/usr/bin/env python3
"""Hold the top's per-lane power to the lane's own sign-off run.

With --write the lane's figure goes into the top's configuration, at the
[power] line macro_mw.acq_lane; without it the two are compared.
"""
import argparse
import json
import re
import sys
import tomllib

TOLERANCE_MW = 0.05
LINE = re.compile(r"^macro_mw\.acq_lane = .*$", re.MULTILINE)


def fail(message):
    print(f"lane power: {message}")
    sys.exit(1)


def lane_figure(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        fail(f"{path} gives no power_mw figure")
    return float(power)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the lane's sign-off report.json")
    parser.add_argument("config", help="the top's sign-off configuration")
    parser.add_argument("--write", action="store_true")
    options = parser.parse_args()

    power = lane_figure(options.report)
    try:
        text = open(options.config).read()
        counted = tomllib.loads(text).get("power", {}).get("macro_mw", {}).get("acq_lane")
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {options.config}: {error}")
    if len(LINE.findall(text)) != 1 or not isinstance(counted, (int, float)):
        fail(f"{options.config} has no single line macro_mw.acq_lane under [power]")

    if options.write:
        text = LINE.sub(f"macro_mw.acq_lane = {power:.2f}", text)
        open(options.config, "w").write(text)
        print(f"lane power: {options.config} counts each lane at {power:.2f} mW")
        return

    print(f"lane power: the lane's run reads {power:.3f} mW, {options.config} counts {counted:.3f} mW")
    if abs(counted - power) > TOLERANCE_MW:
        fail(f"stale: {counted:.2f} mW against the lane's {power:.2f} mW (tolerance {TOLERANCE_MW} mW); run make lane-power")
    print("lane power: current")


if __name__ == "__main__":
    main()
