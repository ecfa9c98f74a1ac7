#!/usr/bin/env python3
"""Gate-level simulation of the layout netlist"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
SIMULATOR_HOOK = os.path.join("tools", "sim_netlist.sh")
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


def simulate(top, sources, plusargs, log, threads, timeout):
    """Run a bench around the netlist in the four-state simulator and return
    its exit code, output lines and seconds. The simulator hook adds the
    kit's cell models and keeps its compiled image in a cache beside the log."""
    cache = os.path.join(os.path.dirname(log) or ".", "cache")
    command = [SIMULATOR_HOOK, log, cache, top, *sources, *plusargs]
    environment = dict(os.environ, THREADS=str(threads), SIM_TIMEOUT=str(timeout))
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, timeout=timeout + 60)
        code = result.returncode
    except FileNotFoundError:
        raise SimulationError(f"{SIMULATOR_HOOK} not found")
    except subprocess.TimeoutExpired:
        code = "timeout"
    if not os.path.exists(log):
        raise SimulationError(f"the simulator wrote no log {log}")
    with open(log, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    if code == 124:
        code = "timeout"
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
