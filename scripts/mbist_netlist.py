#!/usr/bin/env python3
"""Memory test runs of the testbench on the layout netlist"""

import argparse
import json
import os
import sys

import netlist_sim


def bench_runs(design):
    """The testbench, its first clock period and its memory test runs, from the design description."""
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if plusargs.split()[0].startswith("+test=mbist")]
    if not runs:
        raise netlist_sim.SimulationError("the design description lists no memory test run")
    period_ns = design["clocks"][0]["period_ns"]
    return bench, runs, period_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist prepared for simulation")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            bench, runs, period_ns = bench_runs(json.load(handle))
        print(f"mbist: testbench {bench['top']} with {len(runs)} memory test runs on {args.netlist}")

        # Put the testbench around the netlist in place of the RTL
        options = [f"+incdir+{folder}" for folder in bench["inc"]]
        bench_files = [path for path in bench["files"] if path not in netlist_sim.REGISTER_FILE_MODELS]
        sources = [*options, args.netlist, *netlist_sim.REGISTER_FILE_MODELS, *bench_files]
    except (OSError, KeyError, IndexError, ValueError, netlist_sim.SimulationError) as error:
        print(f"mbist_netlist: FAIL, {error}")
        return 1

    # Run each, judged as the testbench's own runner judges it
    failed = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, f"{name}.log")
        print(f"mbist: running {plusargs}", flush=True)
        try:
            code, lines, seconds = netlist_sim.simulate(bench["top"], sources,
                                                        [*plusargs.split(), f"+period_ns={period_ns}"],
                                                        log, args.threads, args.run_timeout)
        except netlist_sim.SimulationError as error:
            print(f"mbist_netlist: FAIL, {error}")
            return 1
        verdict = netlist_sim.last_verdict(lines)
        errors = [line for line in lines if "BENCH FAIL" in line or "ERROR" in line or "error:" in line]
        for line in lines:
            if line.startswith("mbist") and ("fail bits" in line or "stuck" in line):
                print(f"  {line}")
        if code == 0 and verdict == "BENCH PASS" and not errors:
            print(f"mbist: PASS {name} in {seconds:.0f} s")
        else:
            failed.append(name)
            print(f"mbist: FAIL {name} in {seconds:.0f} s, exit {code}, {errors[0] if errors else verdict}")
            print(f"mbist: log in {log}")

    if failed:
        print(f"mbist_netlist: FAIL, {len(failed)} of {len(runs)} runs ({', '.join(failed)})")
        return 1
    print(f"mbist_netlist: PASS, {len(runs)} runs on {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
