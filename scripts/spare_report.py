#!/usr/bin/env python3
"""Spare cells of a routed DEF: those taken as logic and those left."""

import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN"}


def statements(path, wanted):
    """Yield the statements of the wanted DEF sections as word lists."""
    section = None
    buffer = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                if words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield units, section, buffer
                buffer = []


def wire_length(words, units):
    """Add up the routed segments of one NETS statement, in um."""
    length = 0.0
    previous = None
    index = words.index("ROUTED") if "ROUTED" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            previous = None
            index += 2
        elif word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
        elif word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                point = (float(x), float(y))
            else:
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = end + 1
        else:
            index += 1
    return length / units


def read_layout(path):
    places = {}
    nets = {}
    pins_of = collections.defaultdict(dict)
    for units, section, words in statements(path, ("COMPONENTS", "NETS")):
        if section == "COMPONENTS":
            name = words[1].replace("\\", "")
            if "(" in words:
                at = words.index("(")
                places[name] = (words[2], float(words[at + 1]) / units, float(words[at + 2]) / units)
        else:
            name = words[1].replace("\\", "")
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                cell, pin = words[index + 1].replace("\\", ""), words[index + 2]
                connections.append((cell, pin))
                pins_of[cell][pin] = name
                index += 4
            nets[name] = (connections, wire_length(words, units))
    return places, nets, pins_of


def group_of(name):
    match = re.match(r"spare_([a-z0-9]+)_", name)
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--near", metavar="PATTERN",
                        help="list the groups nearest to the centre of the cells that match, with what they have left")
    parser.add_argument("--groups", type=int, default=5)
    parser.add_argument("--group", action="append", default=[], help="list this group too, however far")
    args = parser.parse_args()

    print(f"spare_report: reading {args.def_file}")
    places, nets, pins_of = read_layout(args.def_file)
    spares = sorted(name for name in places if name.startswith("spare_"))
    if not spares:
        print("spare_report: FAIL, no spare cells in the layout")
        return 1

    # A spare is taken when an output drives a net with a load
    taken = []
    for name in spares:
        for pin, net in pins_of[name].items():
            if pin in OUTPUTS and len(nets[net][0]) > 1:
                taken.append(name)
                break
    groups = sorted({group_of(name) for name in spares})
    print(f"spares: {len(spares)} cells in {len(groups)} groups, {len(taken)} taken as logic, "
          f"{len(spares) - len(taken)} left")

    # Each taken cell, what it joins and how far
    print("| cell | master | group | inputs | output net | wire um | farthest pin um |")
    for name in taken:
        master, x, y = places[name]
        inputs = []
        output = None
        farthest = 0.0
        for pin, net in sorted(pins_of[name].items()):
            if pin in ("VDD", "VSS"):
                continue
            if pin in OUTPUTS:
                output = net
            else:
                inputs.append(f"{pin}={net}")
            for cell, _ in nets[net][0]:
                if cell != name and cell in places:
                    farthest = max(farthest, abs(places[cell][1] - x) + abs(places[cell][2] - y))
        print(f"| {name} | {master} | {group_of(name)} | {' '.join(inputs)} | {output} | "
              f"{nets[output][1]:.1f} | {farthest:.1f} |")

    # What the groups nearest a point have left
    if args.near:
        matched = [places[name] for name in places if re.search(args.near, name)]
        if not matched:
            print(f"spare_report: FAIL, no cell matches {args.near}")
            return 1
        near = (sum(c[1] for c in matched) / len(matched), sum(c[2] for c in matched) / len(matched))
        print(f"{len(matched)} cells match {args.near}, centre {near[0]:.1f} {near[1]:.1f} um")
        centres = {}
        for group in groups:
            cells = [places[name] for name in spares if group_of(name) == group]
            centres[group] = (sum(c[1] for c in cells) / len(cells), sum(c[2] for c in cells) / len(cells))
        nearest = sorted(groups, key=lambda g: abs(centres[g][0] - near[0]) + abs(centres[g][1] - near[1]))
        print("nearest groups and the cells that they have left:")
        for group in nearest[:args.groups] + [g for g in args.group if g not in nearest[:args.groups]]:
            if group not in centres:
                print(f"spare_report: FAIL, no spare group {group}")
                return 1
            left = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", places[name][0])
                                       for name in spares if group_of(name) == group and name not in taken)
            distance = abs(centres[group][0] - near[0]) + abs(centres[group][1] - near[1])
            print(f"  {group} at {centres[group][0]:.1f} {centres[group][1]:.1f} um, {distance:.1f} um away: "
                  + ", ".join(f"{count} {master}" for master, count in sorted(left.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
