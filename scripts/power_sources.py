#!/usr/bin/env python3
"""Writes the top's [power] sources into signoff/dacnis_acq.toml.

Reads the sources.VDD and sources.VSS lines that flow/power_sources.tcl
prints from the top's power grid database, and replaces the same two lines
in the configuration. It fails when either line is missing from the
generator's output or from the configuration.
usage: power_sources.py GENERATOR_OUTPUT CONFIG
"""
import re
import sys


def main():
    output, config = sys.argv[1], sys.argv[2]
    lines = {}
    for line in open(output):
        match = re.match(r"^(sources\.(VDD|VSS)) = \[.*\]$", line.strip())
        if match:
            lines[match.group(1)] = line.strip()
    if sorted(lines) != ["sources.VDD", "sources.VSS"]:
        sys.exit(f"power_sources: generator gave {sorted(lines)}, expected sources.VDD and sources.VSS")
    text = open(config).read()
    for key, line in lines.items():
        text, count = re.subn(rf"^{re.escape(key)} = \[.*\]$", lambda _: line, text, flags=re.M)
        if count != 1:
            sys.exit(f"power_sources: {config} has {count} {key} lines, expected 1")
    open(config, "w").write(text)
    print(f"power_sources: {config} updated")


if __name__ == "__main__":
    main()
