#!/usr/bin/env python3
"""Output ports removed from a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the header of the top module
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_outputs: no module {args.top} in {args.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"remove_outputs: module {args.top} has no endmodule")

    # Drop each port from the list and declare it as a wire instead, so that
    # the logic that drove it stays and the checker sees no such output.
    ports = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():body_end]
    for name in args.port:
        if name not in ports:
            sys.exit(f"remove_outputs: {args.top} has no port {name}")
        ports.remove(name)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", body)
        if count != 1:
            sys.exit(f"remove_outputs: no single output declaration of {name}")
        print(f"remove_outputs: {name} is no longer a port of {args.top}")

    new_header = f"module {args.top}({', '.join(ports)});"
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
