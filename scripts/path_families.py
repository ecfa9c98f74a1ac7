#!/usr/bin/env python3
"""Failing path families"""
import argparse
import re
import sys
from collections import defaultdict


def site(pin):
    """Unit path and register (or port) of a start or end pin."""
    if "/" not in pin:
        port = re.sub(r"\[\d+\]$", "", pin)
        return "port", port
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$.*$", "", instance)
    parts = instance.split(".")
    unit = ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:-1]) or "top"
    register = re.sub(r"\[\d+\]", "", parts[-1])
    return unit, register


def main():
    parser = argparse.ArgumentParser(description="Group failing setup paths by the units and registers they start and end at")
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=40, help="families to list")
    args = parser.parse_args()

    # Read one line per failing endpoint, and stop on a line that can't be read
    rows = []
    in_table = False
    for number, line in enumerate(open(args.report), 1):
        text = line.strip()
        if text.startswith("Startpoint") and "Endpoint" in text:
            in_table = True
            continue
        if not in_table or not text or set(text) <= set("-"):
            continue
        fields = re.sub(r"\s*\([^)]*\)", "", text).split()
        if len(fields) == 4 and fields[3] == "(VIOLATED)":
            fields = fields[:3]
        try:
            start, end, slack = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            sys.exit(f"path_families: line {number} unread: {text}")
        rows.append((start, end, slack))
    if not in_table and not any(line.strip() == "No paths found." for line in open(args.report)):
        sys.exit(f"path_families: {args.report} holds no summary table")

    # Fold copy and bit indices, so that every bank's entries are one family
    families = defaultdict(list)
    for start, end, slack in rows:
        families[(site(start), site(end))].append(slack)

    print(f"endpoints: {len(rows)}, families: {len(families)}")
    if rows:
        print(f"worst slack: {min(r[2] for r in rows):.1f} ps, "
              f"sum of slacks: {sum(r[2] for r in rows):.1f} ps")
    print(f"{'worst':>8} {'ends':>5}  start unit / register -> end unit / register")
    ordered = sorted(families.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ordered[: args.top]:
        print(f"{min(slacks):8.1f} {len(slacks):5d}  {start[0]}/{start[1]} -> {end[0]}/{end[1]}")
    if len(ordered) > args.top:
        print(f"... {len(ordered) - args.top} more families")


if __name__ == "__main__":
    main()
