#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


def tokens(text):
    """Split structural Verilog into identifiers and punctuation."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
    return pattern.findall(text)


def statements(words):
    """Group tokens into statements, each ended by a semicolon or endmodule."""
    current = []
    for word in words:
        if word == "endmodule" and not current:
            yield ["endmodule"]
            continue
        current.append(word)
        if word == ";":
            yield current
            current = []
    if current:
        raise SyntaxError("unterminated statement: " + " ".join(current[:8]))


def read_netlist(path):
    """Return {module: [(cell type, instance name)]} for every module."""
    with open(path, encoding="utf-8") as handle:
        words = tokens(handle.read())
    modules = {}
    module = None
    for statement in statements(words):
        head = statement[0]
        if head == "module":
            if module is not None:
                raise SyntaxError(f"module {statement[1]} begins inside {module}")
            module = statement[1]
            modules[module] = []
        elif head == "endmodule":
            module = None
        elif module is None:
            raise SyntaxError("statement outside a module: " + " ".join(statement[:8]))
        elif head in DECLARATIONS:
            continue
        elif len(statement) >= 3 and statement[1] != "(" and statement[2] == "(":
            modules[module].append((head, statement[1]))
        elif len(statement) >= 3 and statement[1] == "#":
            close = statement.index(")")
            modules[module].append((head, statement[close + 1]))
        else:
            raise SyntaxError(f"unparsed statement in {module}: " + " ".join(statement[:8]))
    if module is not None:
        raise SyntaxError(f"module {module} has no endmodule")
    return modules


def read_areas(paths):
    """Return {cell: area} from Liberty files."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def unit_name(module):
    """Strip the suffixes that synthesis gives variants of one module."""
    return re.split(r"[$]|__", module)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--max-slvt", type=float, default=None, help="largest SLVT share of cells, in percent")
    args = parser.parse_args()

    print(f"cells: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cells: no module {args.top} in {args.netlist}")
    areas = read_areas(args.liberty)

    # Count leaf cells of each unit below the top
    units = {}
    flavours = {}
    macros = {}
    missing_area = set()

    def walk(module, unit):
        for cell, _ in modules[module]:
            if cell in modules:
                name = unit_name(cell)
                walk(cell, name if unit == args.top else unit)
                continue
            flavour = STANDARD_CELL.search(cell)
            if not flavour:
                macros[cell] = macros.get(cell, 0) + 1
                continue
            entry = units.setdefault(unit, {"cells": 0, "area": 0.0, "copies": set()})
            entry["cells"] += 1
            if areas:
                if cell not in areas:
                    missing_area.add(cell)
                entry["area"] += areas.get(cell, 0.0)
            key = FLAVOURS[flavour.group(1)]
            flavours[key] = flavours.get(key, 0) + 1

    copies = {}
    for cell, _ in modules[args.top]:
        if cell in modules:
            name = unit_name(cell)
            copies[name] = copies.get(name, 0) + 1
    walk(args.top, args.top)
    if missing_area:
        sys.exit("cells: no Liberty area for " + ", ".join(sorted(missing_area)))

    total = sum(entry["cells"] for entry in units.values())
    if total == 0:
        sys.exit("cells: the netlist holds no standard cells")

    # Print the table
    print(f"{'unit':<20} {'copies':>6} {'each':>8} {'cells':>8} {'area um2':>10}")
    for unit in sorted(units, key=lambda name: (name == args.top, -units[name]["cells"])):
        entry = units[unit]
        count = copies.get(unit, 1)
        print(f"{unit:<20} {count:>6} {entry['cells'] // count:>8} {entry['cells']:>8} {entry['area']:>10.1f}")
    total_area = sum(entry["area"] for entry in units.values())
    print(f"{'total':<20} {'':>6} {'':>8} {total:>8} {total_area:>10.1f}")
    for macro in sorted(macros):
        area = areas.get(macro)
        each = f", {area:.1f} um2 each" if area else ""
        print(f"macro {macro}: {macros[macro]}{each}")

    # Check the threshold flavours
    shares = {key: 100.0 * count / total for key, count in flavours.items()}
    print("flavours: " + ", ".join(f"{key} {flavours[key]} ({shares[key]:.1f}%)" for key in sorted(flavours)))
    slvt = shares.get("SLVT", 0.0)
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"cells: FAIL, SLVT is {slvt:.1f}% of cells, above {args.max_slvt:g}%")
        return 1
    print("cells: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SyntaxError, ValueError) as error:
        sys.exit(f"cells: FAIL, {error}")
