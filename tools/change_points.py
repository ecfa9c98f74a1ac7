#!/usr/bin/env python3
"""List the compare points at which two netlists differ, from the checker's
report of a sweep with registers paired by name."""

import argparse
import collections
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    why = report.get("why", "")
    print(f"change points: verdict {verdict}: {why}")

    # Only a sweep that decided every point lists them all
    if verdict == "EQUIVALENT":
        print("change points: FAIL, the netlists are equal, so the change is missing")
        return 1
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", why)
    if verdict != "INCONCLUSIVE" or not match:
        print("change points: FAIL, the report is not a finished sweep of the points")
        return 1
    differ, undecided = int(match.group(1)), int(match.group(2))
    failing = report.get("diagnosis", {}).get("failing", [])
    if undecided or len(failing) != differ:
        print(f"change points: FAIL, {undecided} points undecided, {len(failing)} of {differ} listed")
        return 1

    # Group the points by register and by unit
    registers = collections.Counter()
    for point in failing:
        if point["golden"] != point["candidate"]:
            print(f"change points: FAIL, {point['golden']} is paired with {point['candidate']}")
            return 1
        name = re.sub(r"\$.*$", "", point["golden"])
        registers[re.sub(r"\[\d+\]$", "[*]", name)] += 1
    units = collections.Counter(name.split(".")[0] for name in registers.elements())
    print(f"change points: {differ} compare points differ, every other point is equal")
    for unit, count in sorted(units.items()):
        print(f"  unit {unit}: {count}")
    for register, count in sorted(registers.items()):
        print(f"  {register}: {count} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
