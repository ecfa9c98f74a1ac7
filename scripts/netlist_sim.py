#!/usr/bin/env python3
"""Gate-level simulation of the layout netlist"""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
# The register file models count their clock edges in a testbench package,
# which is compiled ahead of them
REGISTER_FILE_MODELS = ["tb/clc_tb_clock_pkg.sv", "models/fakeregfile_128x64.sv", "models/fakeregfile_64x64.sv"]
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


class SimulationError(Exception):
    pass


def cell_models():
    """The kit's behavioural cell models. dff.v and empty.v restate cells of
    these files and are left out."""
    models = sorted(glob.glob(os.path.join(CELL_MODEL_DIR, "asap7sc7p5t_*.v")))
    if not models:
        raise SimulationError(f"no cell models under {CELL_MODEL_DIR}")
    return models


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    return names


def instances(text):
    """Map each instance name, without its escape, to its master."""
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = master
    return found


def prepare(source, target):
    """Copy the netlist with every cell on its RVT model. The kit models the
    RVT cells only, and the LVT and SLVT cells have the same functions."""
    print(f"netlist: reading {source}")
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    renamed = len(FLAVOUR.findall(text))
    text = FLAVOUR.sub("_ASAP7_75t_R", text)

    # Check that every master has a model
    known = modules_in(cell_models() + REGISTER_FILE_MODELS)
    cells = instances(text)
    missing = sorted({master for master in cells.values() if master not in known})
    if missing:
        raise SimulationError("no model for " + ", ".join(missing[:10]))

    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"netlist: {len(cells)} instances, {renamed} LVT and SLVT cells on RVT models, written to {target}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def build(top, sources, folder, threads, timeout, options=()):
    """Build a Verilator model and return the path of its binary."""
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    binary = os.path.join(folder, top)

    # The netlist gives about 200 MB of C++. At -O1 it builds in about 11
    # minutes on four threads, half the time of the default -Os, and runs
    # about as fast.
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", top, "-Mdir", folder, "-o", top, *options, *sources]

    # Reuse a model built by the same command from sources of the same content
    record = os.path.join(folder, "build.sha256")
    signature = " ".join(command) + "\n" + "".join(f"{digest(source)} {source}\n" for source in sources)
    if os.path.exists(binary) and os.path.exists(record):
        with open(record) as handle:
            if handle.read() == signature:
                print(f"build: {top} is up to date in {folder}")
                return binary
    if os.path.exists(record):
        os.remove(record)

    print(f"build: {top} from {len(sources)} files, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise SimulationError("verilator is not on the PATH")
        except subprocess.TimeoutExpired:
            raise SimulationError(f"build of {top} did not end within {timeout} s")
    if result.returncode != 0 or not os.path.exists(binary):
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise SimulationError(f"build of {top} failed, exit {result.returncode}")
    with open(record, "w") as handle:
        handle.write(signature)
    print(f"build: done in {time.time() - start:.0f} s", flush=True)
    return binary


def run(binary, plusargs, log, timeout):
    """Run a model from the repository root and return its exit code and output lines."""
    command = [binary, *plusargs, "+verilator+rand+reset+2"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    return code, lines, time.time() - start


def last_verdict(lines):
    """The last line of the bench's own output, without the simulator's report."""
    own = [line for line in lines
           if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    return own[-1] if own else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["prepare"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        prepare(args.netlist, args.output)
    except (OSError, SimulationError) as error:
        print(f"netlist: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
