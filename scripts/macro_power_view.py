#!/usr/bin/env python3
"""Register file Liberty without power, for the sign-off power analysis"""
import argparse
import pathlib
import re
import sys


def strip_groups(text, name):
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    output = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            output.append(text[position:])
            break
        output.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"macro_power_view: unbalanced braces in a {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    return "".join(output), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()

    # drop the internal energy tables and the leakage figure
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"macro_power_view: {arguments.source} has no internal_power group")
    text, leakage = re.subn(r"cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0.0 ;", text)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"macro_power_view: {arguments.output.name}: {removed} energy tables and {leakage} leakage figure removed")


if __name__ == "__main__":
    main()
