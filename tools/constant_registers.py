#!/usr/bin/env python3
"""Constant registers in a register record"""

import argparse
import re
import sys
from collections import Counter

FIELDS = ["source", "fate", "instance", "pin", "polarity", "detail"]


def register_of(name):
    """Name a register without its bit and generate indexes."""
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="register record written by synthesis under the register policy free")
    args = parser.parse_args()

    # Read the record
    try:
        with open(args.record, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"constant registers: FAIL, {error}")
        return 1
    rows = []
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            print(f"constant registers: FAIL, unparsed line {number}: {line[:80]}")
            return 1
        rows.append(dict(zip(FIELDS, fields)))
    if not rows:
        print("constant registers: FAIL, the record lists no register")
        return 1

    # Count the fates
    fates = Counter(row["fate"] for row in rows)
    print("constant registers: " + ", ".join(f"{count} {fate}" for fate, count in sorted(fates.items())))
    unknown = set(fates) - {"kept", "merged", "removed", "copied", "moved", "made"}
    if unknown:
        print(f"constant registers: FAIL, fates not understood: {', '.join(sorted(unknown))}")
        return 1

    # Equal registers are reported, constant ones fail
    merged = Counter(register_of(row["source"]) for row in rows if row["fate"] == "merged")
    for register, count in sorted(merged.items()):
        print(f"constant registers: {count:>4} bits of {register} equal to another register")
    constant = Counter((register_of(row["source"]), row["detail"]) for row in rows if row["fate"] == "removed")
    for (register, detail), count in sorted(constant.items()):
        print(f"constant registers: {count:>4} bits of {register} removed, {detail}")
    if constant:
        print(f"constant registers: FAIL, {sum(constant.values())} register bits hold a constant or are never read")
        return 1
    print(f"constant registers: PASS, none of {len(rows)} register bits is constant")
    return 0


if __name__ == "__main__":
    sys.exit(main())
