#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import os
import re
import sys

import netlist_sim

CHAINS = 16
RING_CHAIN = 15
SHIFT_PERIOD_NS = 10.0
BENCH = "tests/scan/scan_shift_tb.sv"
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) (inverting|non-inverting)$")
RESULT_LINE = re.compile(r"^scan: chain (\d+) (\d+) flops (\S+), (\d+) bits checked, (\d+) mismatches$")


def read_chain_list(path):
    """Return {index: (clock, length, polarity, flops)} and refuse any line it cannot read."""
    chains = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    raise netlist_sim.SimulationError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = (match.group(2), int(match.group(3)), match.group(4), [])
            elif line.startswith("  ") and current is not None and len(line.split()) == 1:
                chains[current][3].append(line.strip())
            else:
                raise netlist_sim.SimulationError(f"{path}:{number}: unparsed line: {line[:60]}")
    return chains


def check_chain_list(chains, netlist):
    """Hold the list to the chain plan and to the netlist it is simulated with."""
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, (clock, length, _, flops) in sorted(chains.items()):
        expected = "ring_clk" if index == RING_CHAIN else "clk"
        if clock != expected:
            problems.append(f"chain {index} is clocked by {clock}, not {expected}")
        if length != len(flops) or length == 0:
            problems.append(f"chain {index} has length {length} and lists {len(flops)} flops")

    # A list from another run names flops that this netlist does not have
    with open(netlist, encoding="utf-8") as handle:
        cells = netlist_sim.instances(handle.read())
    unknown = [flop for chain in chains.values() for flop in chain[3]
               if not cells.get(flop, "").startswith("SDF")]
    if unknown:
        problems.append(f"{len(unknown)} listed flops are no scan flop of the netlist, such as {unknown[0]}")
    if problems:
        raise netlist_sim.SimulationError("; ".join(problems[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist prepared for simulation")
    parser.add_argument("chains", help="chain list written by the stitching stage")
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run-timeout", type=int, default=1200)
    args = parser.parse_args()

    try:
        # Read and check the chain list
        print(f"scan: chain list {args.chains}")
        chains = read_chain_list(args.chains)
        check_chain_list(chains, args.netlist)
        flops = sum(chain[1] for chain in chains.values())
        print(f"scan: {len(chains)} chains, {flops} flops, all named in {args.netlist}")

        # Write the table that the bench reads
        os.makedirs(args.out, exist_ok=True)
        table = os.path.join(args.out, "chains.txt")
        with open(table, "w") as handle:
            for index, (_, length, polarity, _) in sorted(chains.items()):
                handle.write(f"{index} {length} {1 if polarity == 'inverting' else 0}\n")

        # Shift with the bench around the netlist
        sources = [args.netlist, *netlist_sim.REGISTER_FILE_MODELS, BENCH]
        log = os.path.join(args.out, "shift.log")
        print(f"scan: shifting at {SHIFT_PERIOD_NS:g} ns, log in {log}", flush=True)
        code, lines, seconds = netlist_sim.simulate(
            "scan_shift_tb", sources, [f"+chains={table}", f"+period_ns={SHIFT_PERIOD_NS}", f"+seed={args.seed}"],
            log, args.threads, args.run_timeout)
    except (OSError, netlist_sim.SimulationError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    # Judge each chain from the bench's report
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            index, length, polarity, checked, mismatches = match.groups()
            results[int(index)] = (int(length), polarity, int(checked), int(mismatches))
            print(f"scan: chain {index:>2} {chains[int(index)][0]:<8} {length:>4} flops {polarity:<13} "
                  f"{checked} bits checked, {mismatches} mismatches")
        elif line.startswith("scan: chain"):
            print(line)
    failed = [index for index, (length, polarity, _, mismatches) in results.items()
              if mismatches or length != chains[index][1] or polarity != chains[index][2]]
    verdict = netlist_sim.last_verdict(lines)
    print(f"scan: simulation took {seconds:.0f} s, exit {code}, last line: {verdict}")

    if code != 0 or verdict != "SCAN PASS" or sorted(results) != list(range(CHAINS)) or failed:
        detail = f"chains {', '.join(map(str, failed))} differ" if failed else verdict or f"exit {code}"
        print(f"scan_shift: FAIL, {detail}")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains and {flops} flops shifted with their listed length and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
