#!/usr/bin/env python3
"""Print read_slang's arguments for a design file: include folders, defines, sources."""
import json
import sys

design = json.load(open(sys.argv[1]))
arguments = [f"-I{folder}" for folder in design.get("inc") or []]
defines = design.get("defines") or []
if isinstance(defines, dict):
    arguments += [f"-D{name}={value}" for name, value in defines.items()]
else:
    arguments += [f"-D{define}" for define in defines]
arguments += design["files"]
print(" ".join(arguments))
