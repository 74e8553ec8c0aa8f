#!/usr/bin/env python3
"""Four-state simulation of one level's RTL in Icarus: no unknown on a checked output after reset."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

BENCH = "scripts/four_state.sv"
SECONDS = 900

# every line the bench may print
DONE = re.compile(r"four_state: done, (\d+) cycles, (\d+) samples, .*")
SIGNAL = re.compile(r"four_state: signal (\w+) unknown in (\d+) samples")
UNKNOWN = re.compile(r"four_state: unknown (\w+) at ([\d.]+) ns, value (\S+)")
TIMEOUT = re.compile(r"four_state: timeout after (\d+) cycles")
SILENT = re.compile(r"four_state: no answer to the access at (\S+)")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\S+\)")


class CheckError(Exception):
    pass


def run(command, log_path, seconds):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {seconds} s")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file, designs/NAME.json")
    parser.add_argument("--work", default="build/checks/four_state")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    design = json.load(open(arguments.design))
    top = design["top"]
    bench_top = f"four_state_{top}"
    sources = list(design["files"]) + [BENCH]

    # kit models by reference: SRAM behaviour and the clock-gate cell
    # A hardened block among the macros is simulated from its own RTL.
    memories = [name for name in design.get("macros", []) if name.startswith("RM_IHPSG13_")]
    libraries = [os.path.join(kit, f"sg13g2_sram/verilog/{name}.v") for name in memories]
    libraries += [
        os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
    ]
    for path in sources + libraries:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")

    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, f"{top}.vvp")
    compile_log = os.path.join(arguments.work, f"{top}_compile.log")
    run_log = os.path.join(arguments.work, f"{top}_run.log")
    for stale in (image, run_log):
        if os.path.exists(stale):
            os.remove(stale)

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench_top, "-o", image]
    command += [f"-I{folder}" for folder in design.get("inc") or []]
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        command += [f"-D{name}={value}" for name, value in defines.items()]
    else:
        command += [f"-D{define}" for define in defines]
    command += sources
    for path in libraries:
        command += ["-l", path]
    result = run(command, compile_log, SECONDS)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        errors = [line for line in lines if re.search(r"error|assert|Abort|Segmentation", line, re.IGNORECASE)]
        shown = errors[:10] or lines[-10:]
        raise CheckError(f"iverilog failed ({result.returncode}) on {top}, see {compile_log}:\n  " + "\n  ".join(shown))

    result = run(["vvp", "-n", image], run_log, SECONDS)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-10:]
        raise CheckError(f"vvp failed ({result.returncode}) on {top}, see {run_log}:\n  " + "\n  ".join(tail))

    done = None
    counts = {}
    unknown = []
    silent = []
    for line in (result.stdout + result.stderr).splitlines():
        if not line.strip() or FINISH.fullmatch(line):
            continue
        if match := DONE.fullmatch(line):
            done = line
        elif match := SIGNAL.fullmatch(line):
            counts[match.group(1)] = int(match.group(2))
        elif match := UNKNOWN.fullmatch(line):
            unknown.append(line)
        elif match := SILENT.fullmatch(line):
            silent.append(match.group(1))
        elif match := TIMEOUT.fullmatch(line):
            raise CheckError(f"{top}: the bench timed out after {match.group(1)} cycles")
        else:
            raise CheckError(f"{top}: unexpected line in the simulation output: {line}")
    if not done or not counts:
        raise CheckError(f"{top}: the bench did not finish, see {run_log}")

    print(done.replace("four_state: ", f"{top}: "))
    for line in unknown:
        print(line.replace("four_state: ", f"{top}: "))
    width = max(len(name) for name in counts)
    for name, count in counts.items():
        print(f"  {name:{width}}  {'clean' if count == 0 else f'X or Z in {count} samples'}")
    failed = [name for name, count in counts.items() if count]
    if silent:
        print(f"  no answer to the accesses at {', '.join(silent)}")
    if failed or silent:
        print(f"four_state: FAIL, {top}: " + "; ".join(
            ([f"unknown on {', '.join(failed)}"] if failed else []) + ([f"{len(silent)} accesses unanswered"] if silent else [])))
        return 1
    print(f"four_state: pass, {top}: no checked output unknown after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four_state: FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"four_state: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
