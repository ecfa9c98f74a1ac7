#!/usr/bin/env python3
"""DRC markers of a KLayout report database as a list"""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


def fail(message):
    print(f"drc_lyrdb: {message}")
    sys.exit(1)


def say(message):
    print(f"drc_lyrdb: {message}", flush=True)


def top_transforms(database, cell, top_name, memo):
    """Every transformation from a report cell into the top cell"""
    if cell.rdb_id() in memo:
        return memo[cell.rdb_id()]
    if cell.name() == top_name:
        result = [db.DCplxTrans()]
    else:
        result = []
        for reference in cell.each_reference():
            parent = database.cell_by_id(reference.parent_cell_id)
            if parent is None:
                fail(f"cell {cell.name()} names a parent {reference.parent_cell_id} that the report lacks")
            for above in top_transforms(database, parent, top_name, memo):
                result.append(above * reference.trans)
        if not result:
            fail(f"cell {cell.name()} has no path to the top cell {top_name}")
    memo[cell.rdb_id()] = result
    return result


def rule_name(category):
    """The rule of a category, where the deck wrote its name oddly"""
    name = category.name().strip()
    description = category.description or ""

    # A blank name leaves the rule at the head of the description
    if not name:
        name = description.split(" : ", 1)[0].strip()

    # Some names run the rule twice and then its description
    head = name.split(" : ", 1)[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    if not head or " " in head:
        fail(f"category {category.name()!r} names no rule")
    return head


def box_of(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="a .lyrdb file written by the DRC deck")
    parser.add_argument("--top", required=True, help="top cell of the checked layout")
    parser.add_argument("--out", required=True, help="marker list to write, one 'RULE x1 y1 x2 y2' line in um each")
    args = parser.parse_args()

    # Read the report
    database = rdb.ReportDatabase("")
    try:
        database.load(args.report)
    except Exception as error:
        fail(f"can't read {args.report}: {error}")
    say(f"{args.report}: {database.num_items()} items in {sum(1 for _ in database.each_cell())} cells")

    categories = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    for category in list(database.each_category()):
        for sub in category.each_sub_category():
            fail(f"category {category.name()} has a sub-category {sub.name()}, which this reader does not expect")

    # Expand each item into the top cell, once for each placement of its cell
    memo = {}
    lines = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id())
        if cell is None:
            fail(f"an item of {categories.get(item.category_id(), '?')} names no cell")
        rule = categories.get(item.category_id())
        if rule is None:
            fail(f"an item names no category")
        shapes = [box_of(value) for value in item.each_value()]
        if not shapes or any(shape is None for shape in shapes):
            fail(f"an item of {rule} in {cell.name()} holds a value that is not a shape")
        for transform in top_transforms(database, cell, args.top, memo):
            for shape in shapes:
                box = shape.transformed(transform)
                lines.append(f"{rule} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")

    with open(args.out, "w") as stream:
        stream.writelines(sorted(lines))
    counts = {}
    for line in lines:
        rule = line.split(" ", 1)[0]
        counts[rule] = counts.get(rule, 0) + 1
    for rule in sorted(counts):
        say(f"  {rule:16} {counts[rule]:8}")
    say(f"wrote {len(lines)} markers in {len(counts)} rules to {args.out}")


if __name__ == "__main__":
    main()
