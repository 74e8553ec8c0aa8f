#!/usr/bin/env python3
"""Runs a flow stage unless the content of its inputs is unchanged."""
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(command, inputs, designs):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    files = list(inputs)
    for design in designs:
        # the bench's entry is left out, since no stage reads it
        listed = json.load(open(design))
        kept = {key: value for key, value in listed.items() if key != "bench"}
        hasher.update(design.encode() + b"\0" + json.dumps(kept, sort_keys=True).encode())
        files.extend(listed["files"])
        for folder in listed.get("inc") or []:
            for root, _, names in sorted(os.walk(folder)):
                files.extend(os.path.join(root, name) for name in sorted(names))
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="stamp path without extension, e.g. build/acq_lane/2_floorplan")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--design", nargs="*", default=[], help="design files whose sources and include folders are hashed too")
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stamp: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stamp: no command after --")

    stamp = args.stage + ".stamp"
    log = args.stage + ".log"
    name = os.path.basename(args.stage)
    # A fresh checkout gives every file a new date, so a stage is judged by a
    # hash of its command and its inputs' content instead.
    key = digest(command, args.inputs, args.design)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.readline().strip() == key:
                print(f"{name}: up to date")
                return

    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{name}: running, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if result.returncode != 0 or missing:
        with open(log) as handle:
            tail = handle.readlines()[-40:]
        sys.stdout.write("".join(tail))
        reason = f"exit code {result.returncode}" if result.returncode else f"missing {' '.join(missing)}"
        sys.exit(f"{name}: failed after {elapsed:.0f} s ({reason})")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
        handle.write(f"seconds {elapsed:.0f}\n")
    print(f"{name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
