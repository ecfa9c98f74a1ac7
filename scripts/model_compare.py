#!/usr/bin/env python3
"""Compare the port slacks of the routed block with those of its timing models."""

import argparse
import os
import re
import sys

failures = []
SHOWN_FAILURES = 20


def fail(message):
    failures.append(message)
    if len(failures) <= SHOWN_FAILURES:
        print(f"model_compare: FAIL {message}")


def number(text):
    return None if text == "none" else float(text)


def read_session(path):
    """Return the ports, nominal ports, bounds, limits and paths between ports of one session."""
    figures = {"port": {}, "nominal": {}, "bound": {}, "limit": {}, "through": {}}
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    lines = 0
    ended = False
    with open(path) as stream:
        for text in stream:
            words = text.split()
            if ended:
                fail(f"{path}: line after the end: {text.strip()}")
                return None
            try:
                kind = words[0]
                if kind in ("port", "nominal") and len(words) == 5 and words[4] == "none":
                    figures[kind].setdefault((words[1], words[3]), (words[2], {}))
                elif kind in ("port", "nominal") and len(words) == 6:
                    check, direction, port, clock, slack = words[1:6]
                    clocks = figures[kind].setdefault((check, port), (direction, {}))[1]
                    clocks[clock] = float(slack)
                elif kind == "bound" and len(words) in (5, 6):
                    check, port, launch = words[1:4]
                    clocks = figures["bound"].setdefault((check, port, launch), {})
                    if len(words) == 6:
                        clocks[words[4]] = float(words[5])
                    elif words[4] != "none":
                        raise ValueError
                elif kind == "limit" and len(words) == 3:
                    figures["limit"][words[1]] = float(words[2])
                elif kind == "through" and len(words) == 5:
                    figures["through"][(words[1], words[2], words[3])] = number(words[4])
                elif kind == "end" and len(words) == 2:
                    if int(words[1]) != lines:
                        fail(f"{path}: {lines} lines where the session wrote {words[1]}")
                        return None
                    ended = True
                    continue
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}: line not understood: {text.strip()}")
                return None
            lines += 1
    if not ended:
        fail(f"{path}: the session did not finish its output")
        return None
    return figures


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the session outputs")
    parser.add_argument("sessions", nargs="+", help="sessions named MODE_CORNER")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference of slack in ps")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    rows = []
    groups = {}
    bounds = []
    throughs = []
    nominal = {}
    ports = set()
    for session in args.sessions:
        mode, corner = session.split("_")
        print(f"model_compare: reading the block and the model in {mode} mode at {corner}")
        block = read_session(os.path.join(args.folder, f"block_{session}.txt"))
        model = read_session(os.path.join(args.folder, f"model_{session}.txt"))
        if block is None or model is None:
            continue

        # Hold every port to the same clocks on both sides and to the tolerance
        for key in sorted(set(block["port"]) | set(model["port"])):
            check, port = key
            ports.add(port)
            sides = {"block": block["port"].get(key), "model": model["port"].get(key)}
            for name, found in sides.items():
                if found is None:
                    fail(f"{port} {mode} {corner} {check}: not timed in the {name}")
                elif not found[1]:
                    fail(f"{port} {mode} {corner} {check}: no path in the {name}")
            if any(found is None or not found[1] for found in sides.values()):
                continue
            direction, block_clocks = sides["block"]
            model_clocks = sides["model"][1]
            for clock in sorted(set(block_clocks) | set(model_clocks)):
                block_slack = block_clocks.get(clock)
                model_slack = model_clocks.get(clock)
                if block_slack is None or model_slack is None:
                    missing = "block" if block_slack is None else "model"
                    fail(f"{port} {mode} {corner} {check}: no path to {clock} in the {missing}")
                    continue
                difference = model_slack - block_slack
                row = (port, direction, mode, corner, check, clock, block_slack, model_slack, difference)
                rows.append(row)
                group = groups.setdefault((mode, corner, check, base_name(port), clock), [])
                group.append(row)
                if abs(difference) > args.tolerance:
                    fail(f"{port} {mode} {corner} {check} {clock}: block {block_slack:.1f} ps, model "
                         f"{model_slack:.1f} ps, difference {difference:+.1f} ps beyond {args.tolerance} ps")
                nominal_slack = model["nominal"].get(key, (None, {}))[1].get(clock)
                if nominal_slack is not None:
                    nominal.setdefault((corner, direction, check), []).append(nominal_slack - block_slack)

        # Set the block's bounds against the model's arcs from the same clock
        for port, limit in sorted(block["limit"].items()):
            for (check, source, launch), clocks in sorted(block["bound"].items()):
                if source != port:
                    continue
                model_clocks = model["bound"].get((check, port, launch), {})
                block_slack = min(clocks.values()) if clocks else None
                model_slack = model_clocks.get(launch)
                if check == "setup" and block_slack is None:
                    fail(f"{port} {mode} {corner}: no path under the bound in the block")
                if check == "setup" and model_slack is None:
                    fail(f"{port} {mode} {corner}: no setup arc to {launch} in the model")
                bounds.append((port, mode, corner, check, launch, limit, block_slack, model_slack))

        # Collect the paths from input to output that an exception removes from the block
        for key, arrival in sorted(model["through"].items()):
            check, source, sink = key
            if key not in block["through"]:
                fail(f"{source} to {sink} {mode} {corner} {check}: not timed in the block")
            elif block["through"][key] is not None:
                fail(f"{source} to {sink} {mode} {corner} {check}: the block times a path that its exception removes")
            throughs.append((source, sink, mode, corner, check, arrival))

    # Print one line for each port group and check, at its bit of largest difference
    print(f"model_compare: {'ports':18} {'mode':5} {'corner':6} {'check':5} {'clock':8} {'bits':>4} "
          f"{'block (ps)':>10} {'model (ps)':>10} {'diff (ps)':>9}")
    for (mode, corner, check, name, clock), group in sorted(groups.items()):
        port, _, _, _, _, _, block_slack, model_slack, difference = max(group, key=lambda row: abs(row[8]))
        print(f"model_compare: {port:18} {mode:5} {corner:6} {check:5} {clock:8} {len(group):4} "
              f"{block_slack:10.1f} {model_slack:10.1f} {difference:+9.1f}")

    if not rows:
        fail("no check compared")

    with open(args.report, "w") as report:
        report.write(f"Port slacks of the routed block and its timing models, tolerance {args.tolerance} ps\n\n")
        report.write(f"{'port':20} {'dir':6} {'mode':5} {'corner':6} {'check':5} {'clock':8} "
                     f"{'block (ps)':>10} {'model (ps)':>10} {'diff (ps)':>9}\n")
        for port, direction, mode, corner, check, clock, block_slack, model_slack, difference in rows:
            report.write(f"{port:20} {direction:6} {mode:5} {corner:6} {check:5} {clock:8} "
                         f"{block_slack:10.1f} {model_slack:10.1f} {difference:+9.1f}\n")

        report.write("\nModel less the block by mode and corner (ps)\n\n")
        for session in args.sessions:
            mode, corner = session.split("_")
            differences = [row[8] for row in rows if row[2:4] == (mode, corner)]
            if differences:
                line = f"{mode:6} {corner:6} {len(differences):5} checks {min(differences):+7.1f} to {max(differences):+7.1f}"
                report.write(line + "\n")
                print(f"model_compare: {line}")

        report.write("\nModel without derates, less the block (ps)\n\n")
        for (corner, direction, check), differences in sorted(nominal.items()):
            line = f"{corner:6} {direction:6} {check:5} {min(differences):+7.1f} to {max(differences):+7.1f}"
            report.write(line + "\n")
            print(f"model_compare: without derates, {line}")

        report.write("\nBounded inputs: the block's slack to its bound, the model's slack to the launching clock\n\n")
        report.write(f"{'port':16} {'mode':5} {'corner':6} {'check':5} {'launch':8} {'bound':>7} {'block':>9} "
                     f"{'share':>7} {'model':>9}\n")
        for port, mode, corner, check, launch, limit, block_slack, model_slack in bounds:
            block_text = "none" if block_slack is None else f"{block_slack:.1f}"
            share = "" if block_slack is None else f"{limit - block_slack:.1f}"
            model_text = "none" if model_slack is None else f"{model_slack:.1f}"
            report.write(f"{port:16} {mode:5} {corner:6} {check:5} {launch:8} {limit:7.1f} {block_text:>9} "
                         f"{share:>7} {model_text:>9}\n")

        report.write("\nInput to output paths that an exception removes from the block: the model's arrival (ps)\n\n")
        for source, sink, mode, corner, check, arrival in throughs:
            arrival_text = "none" if arrival is None else f"{arrival:.1f}"
            report.write(f"{source:8} {sink:16} {mode:5} {corner:6} {check:5} {arrival_text:>8}\n")

        if failures:
            report.write(f"\nFAIL, {len(failures)} problems\n")
            for message in failures:
                report.write(f"{message}\n")

    # Summarize the bounds by port name and the removed paths by mode
    summary = {}
    for port, mode, corner, check, launch, limit, block_slack, model_slack in bounds:
        entry = summary.setdefault((base_name(port), mode, corner, check, launch), [limit, [], []])
        if block_slack is not None:
            entry[1].append(block_slack)
        if model_slack is not None:
            entry[2].append(model_slack)
    for (name, mode, corner, check, launch), (limit, block_values, model_values) in sorted(summary.items()):
        block_text = "block none"
        if block_values:
            block_text = f"block {min(block_values):.1f} ps of {limit:.0f}, share {limit - min(block_values):.1f} ps"
        model_text = f"model {min(model_values):.1f} ps" if model_values else "model none"
        print(f"model_compare: bound {name} {mode} {corner} {check} from {launch}: {block_text}, {model_text}")
    for mode, corner, check in sorted({row[2:5] for row in throughs}):
        arrivals = [row[5] for row in throughs if row[2:5] == (mode, corner, check) and row[5] is not None]
        if arrivals:
            print(f"model_compare: model paths from input to output removed in the block, {mode} {corner} {check}: "
                  f"{min(arrivals):.1f} to {max(arrivals):.1f} ps")

    if failures:
        if len(failures) > SHOWN_FAILURES:
            print(f"model_compare: {len(failures) - SHOWN_FAILURES} more problems in the report")
        print(f"model_compare: FAIL, {len(failures)} problems, report in {args.report}")
        return 1
    largest = max(rows, key=lambda row: abs(row[8]))
    print(f"model_compare: PASS, {len(rows)} checks on {len(ports)} ports in {len(args.sessions)} sessions, "
          f"largest difference {largest[8]:+.1f} ps ({largest[0]} {largest[2]} {largest[3]} {largest[4]}), "
          f"tolerance {args.tolerance} ps, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
