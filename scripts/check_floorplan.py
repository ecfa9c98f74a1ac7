#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
HALO = 1.0
CENTRE_SPAN = 60.0
CLK_CHAINS = 15
TOP_SIGNAL_LAYER = 7
POWER_LAYERS = {"M8", "M9"}
HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# DEF orientations by their usual names
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PIN_SIDES = [
    ("north", r"clk|rst_n|grant.*"),
    ("south", r"status.*|plane_congestion.*|credit.*"),
    ("west", r"ring_clk|ring_rst_n|ring_in.*|ring_node_id.*|tck|tms|tdi|trst_n|test_mode|scan_en|scan_in.*"),
    ("east", r"ring_out.*|tdo|scan_out.*"),
]
CENTRED = {"north": r"clk|rst_n|grant.*", "south": r".*"}

failures = []


def report(name, ok, detail):
    print(f"check_floorplan: {name}: {'ok' if ok else 'FAIL'} ({detail})")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"check_floorplan: no LEF sizes under {folder}")
    return sizes


def statements(path, section):
    """Yield the statements of one DEF section as word lists."""
    inside = False
    words = []
    found = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                    found = True
                continue
            if line.startswith("END " + section):
                break
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not found:
        raise SystemExit(f"check_floorplan: {path} has no {section} section")


def read_header(path):
    units = None
    die = None
    rows = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers
            elif words[0] == "ROW":
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                step = float(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                break
    if units is None or die is None:
        raise SystemExit(f"check_floorplan: {path} has no UNITS or DIEAREA")
    return units, [value / units for value in die], [(a / units, b / units, c / units) for a, b, c in rows]


def read_components(path, units):
    components = {}
    for words in statements(path, "COMPONENTS"):
        name, master = plain(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    return components


def read_pins(path, units):
    pins = {}
    for words in statements(path, "PINS"):
        name = plain(words[1])
        layer = box = place = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                box = [float(words[index + k]) / units for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[name] = (layer, box, place)
    return pins


def box_of(component, sizes):
    master, place = component
    width, height = sizes[master]
    if ORIENTATION[place[2]] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def check_utilization(folder, sizes):
    units, _, rows = read_header(os.path.join(folder, "1_floorplan.def"))
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = read_components(os.path.join(folder, "5_taps.def"), units)
    spares = read_components(os.path.join(folder, "7_spares.def"), units)
    components.update({name: spare for name, spare in spares.items() if name.startswith("spare_")})
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values())
    utilization = 100.0 * used / core_area
    report("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% against {UTILIZATION}%")


def check_outline(die):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
           f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1")


def check_macros(components, sizes, die, core_top, core_bottom):
    centre = (die[0] + die[2]) / 2
    banks = {n: c for n, c in components.items() if c[0] == "fakeregfile_128x64"}
    queues = {n: c for n, c in components.items() if c[0] == "fakeregfile_64x64"}
    report("macro count", len(banks) == 8 and len(queues) == 4,
           f"{len(banks)} banks, {len(queues)} plane queues")

    # Orientation: pins face the centre line
    wrong = []
    for name, component in list(banks.items()) + list(queues.items()):
        box = box_of(component, sizes)
        west = (box[0] + box[2]) / 2 < centre
        expected = "MY" if west else "R0"
        if ORIENTATION[component[1][2]] != expected:
            wrong.append(f"{name} is {ORIENTATION[component[1][2]]}, not {expected}")
    report("macro orientation", not wrong, "; ".join(wrong) or "west MY, east R0")

    # Places: banks against the north edge, queues against the south edge
    # within the central span, and no bank above a queue
    misplaced = []
    for name, component in banks.items():
        box = box_of(component, sizes)
        if core_top - box[3] > HALO:
            misplaced.append(f"{name} is {core_top - box[3]:.2f} um below the north edge")
        if box[0] < centre + CENTRE_SPAN / 2 and box[2] > centre - CENTRE_SPAN / 2:
            misplaced.append(f"{name} stands in the central span")
        for other, queue in queues.items():
            queue_box = box_of(queue, sizes)
            if box[0] < queue_box[2] + HALO and box[2] > queue_box[0] - HALO:
                misplaced.append(f"{name} stands above {other}")
    for name, component in queues.items():
        box = box_of(component, sizes)
        if box[1] - core_bottom > HALO:
            misplaced.append(f"{name} is {box[1] - core_bottom:.2f} um above the south edge")
        if box[0] < centre - CENTRE_SPAN / 2 - 0.01 or box[2] > centre + CENTRE_SPAN / 2 + 0.01:
            misplaced.append(f"{name} leaves the central {CENTRE_SPAN:.0f} um")
    report("macro places", not misplaced, "; ".join(misplaced) or "banks north, queues south centre")
    return [box_of(c, sizes) for c in list(banks.values()) + list(queues.values())], queues


def check_keepouts(folder, units, components, sizes, macro_boxes, queues):
    # No cell within the halo of a macro
    intruders = []
    for name, component in components.items():
        master, place = component
        if master.startswith("fakeregfile") or place is None:
            continue
        box = box_of(component, sizes)
        for macro in macro_boxes:
            if (box[0] < macro[2] + HALO - 1e-3 and box[2] > macro[0] - HALO + 1e-3
                    and box[1] < macro[3] + HALO - 1e-3 and box[3] > macro[1] - HALO + 1e-3):
                intruders.append(name)
                break
    report("macro halos", not intruders,
           f"{len(intruders)} cells within {HALO} um of a macro"
           + (f", such as {intruders[0]}" if intruders else ""))

    # A placement blockage over each channel between plane queues
    blockages = []
    for words in statements(os.path.join(folder, "7_place.def"), "BLOCKAGES"):
        if words[1] == "PLACEMENT":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(numbers[-4:])
    boxes = sorted(box_of(c, sizes) for c in queues.values())
    open_channels = []
    for left, right in zip(boxes, boxes[1:]):
        covered = any(b[0] <= left[2] + 1e-3 and b[2] >= right[0] - 1e-3 for b in blockages)
        if not covered:
            open_channels.append(f"{left[2]:.2f} to {right[0]:.2f} um")
    report("channel blockages", not open_channels and len(boxes) == 4,
           "; ".join(open_channels) or f"{len(boxes) - 1} channels covered")


def check_pins(pins, die, queue_boxes):
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    misplaced = []
    spacing = {}
    for name, (layer, box, place) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if place is None or layer is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = place
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
        side = min(edges, key=edges.get)
        expected = [s for s, pattern in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
        if not expected:
            misplaced.append(f"{name} has no side in the plan")
            continue
        if side != expected[0]:
            misplaced.append(f"{name} on the {side} edge, not {expected[0]}")
        if side in ("north", "south") and layer not in VERTICAL:
            misplaced.append(f"{name} on {layer} at the {side} edge")
        if side in ("west", "east") and layer not in HORIZONTAL:
            misplaced.append(f"{name} on {layer} at the {side} edge")
        if side == "south" and any(box[0] - HALO < x < box[2] + HALO for box in queue_boxes):
            misplaced.append(f"{name} lies under a plane queue")
        if side in CENTRED and re.fullmatch(CENTRED[side], name.split("[")[0]):
            limit = 0.1 * width if side == "north" else 0.2 * width
            if abs(x - centre) > limit:
                misplaced.append(f"{name} is {abs(x - centre):.1f} um from the centre of the {side} edge")
        along = x if side in ("north", "south") else y
        spacing.setdefault((side, layer), []).append((along, name))
    crowded = []
    for (side, layer), places in spacing.items():
        places.sort()
        for (a, first), (b, second) in zip(places, places[1:]):
            if layer in PITCH and b - a < PITCH[layer] - 1e-4:
                crowded.append(f"{first} and {second} {b - a:.3f} um apart on {layer}")
    report("pin sides", not misplaced, "; ".join(misplaced[:5]) or f"{sum(len(p) for p in spacing.values())} pins")
    report("pin pitch", not crowded, "; ".join(crowded[:5]) or "every pin at least one track from the next")


def check_layers(folder, pins, setup_path):
    # Flow settings: the signal and clock ranges end at M7
    with open(setup_path) as setup:
        text = setup.read()
    ranges = re.findall(r"set (signal|clock)_layers M(\d)-M(\d)", text)
    bad = [f"{kind} layers end at M{top}" for kind, _, top in ranges if int(top) > TOP_SIGNAL_LAYER]
    report("routing layer settings", len(ranges) == 2 and not bad,
           "; ".join(bad) or ", ".join(f"{kind} M{low}-M{top}" for kind, low, top in ranges))

    # Layout: M8 and M9 hold supply wires only
    signal_pins = [n for n, (layer, _, _) in pins.items() if layer in POWER_LAYERS and n not in ("VDD", "VSS")]
    power_nets = {}
    for words in statements(os.path.join(folder, "7_place.def"), "SPECIALNETS"):
        layers = {word for word in words if re.fullmatch(r"M\d", word)}
        power_nets[words[1]] = layers
    wrong = [net for net, layers in power_nets.items() if layers & POWER_LAYERS and net not in ("VDD", "VSS")]
    missing = [net for net in ("VDD", "VSS") if not POWER_LAYERS <= power_nets.get(net, set())]
    signal_wires = []
    for words in statements(os.path.join(folder, "7_place.def"), "NETS"):
        if any(layer in words for layer in POWER_LAYERS):
            signal_wires.append(plain(words[1]))
    report("power layers", not (signal_pins or wrong or missing or signal_wires),
           "; ".join(signal_pins + wrong + [f"{n} has no M8 and M9" for n in missing] + signal_wires[:3])
           or "M8 and M9 carry VDD and VSS only")


def check_chains(folder, components):
    path = os.path.join(folder, "scan_chains.txt")
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"clock": words[2], "length": int(words[3]), "polarity": words[4], "flops": []}
            elif current is not None:
                chains[current]["flops"].append(words[0])
    problems = []
    if sorted(chains) != list(range(CLK_CHAINS + 1)):
        problems.append(f"chains {sorted(chains)}")
    for index, chain in chains.items():
        expected_clock = "ring_clk" if index == CLK_CHAINS else "clk"
        if chain["clock"] != expected_clock:
            problems.append(f"chain {index} in {chain['clock']}")
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            problems.append(f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
        polarity = "inverting" if chain["length"] % 2 else "non-inverting"
        if chain["polarity"] != polarity:
            problems.append(f"chain {index} says {chain['polarity']}")
    lengths = [chains[i]["length"] for i in range(CLK_CHAINS) if i in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"clk chains from {min(lengths)} to {max(lengths)} flops")

    # Every scan flop of the layout on exactly one chain
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    if len(listed) != len(set(listed)):
        problems.append("a flop is listed twice")
    if set(listed) != scan_flops:
        problems.append(f"{len(scan_flops - set(listed))} scan flops on no chain, "
                        f"{len(set(listed) - scan_flops)} listed flops not in the layout")
    report("scan chains", not problems, "; ".join(problems[:5])
           or f"{len(chains)} chains, clk lengths {min(lengths)} to {max(lengths)}")
    return chains


def check_stitching(folder, chains):
    # Follow each chain's wiring from scan_in to scan_out
    nets_of = {}
    port_net = {}
    driver = {}
    for words in statements(os.path.join(folder, "7_place.def"), "NETS"):
        net = plain(words[1])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
            inst = plain(inst)
            if inst == "PIN":
                port_net[plain(pin)] = net
                continue
            nets_of.setdefault(inst, {})[pin] = net
            if pin in ("QN", "Y"):
                driver[net] = inst

    def source_flop(net):
        # step back over port buffers and inverters to the flop that drives the net
        for _ in range(8):
            inst = driver.get(net)
            if inst is None or "SI" in nets_of.get(inst, {}):
                return inst
            net = nets_of[inst].get("A")
        return None

    broken = []
    for index, chain in chains.items():
        flops = chain["flops"]
        if nets_of.get(flops[0], {}).get("SI") != port_net.get(f"scan_in[{index}]"):
            if source_flop(nets_of.get(flops[0], {}).get("SI")) is not None:
                broken.append(f"chain {index} does not start at scan_in[{index}]")
        for previous, flop in zip(flops, flops[1:]):
            if source_flop(nets_of.get(flop, {}).get("SI")) != previous:
                broken.append(f"chain {index} breaks before {flop}")
                break
        if source_flop(port_net.get(f"scan_out[{index}]")) != flops[-1]:
            broken.append(f"chain {index} does not end at scan_out[{index}]")
    report("chain wiring", not broken, "; ".join(broken[:5]) or "every chain wired as listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pnr", help="layout folder of the build, such as build/westport_clc/pnr")
    parser.add_argument("--setup", default=os.path.join(os.path.dirname(__file__), "..", "flow", "setup.tcl"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lef"))
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    placed = os.path.join(args.pnr, "7_place.def")
    units, die, rows = read_header(placed)
    components = read_components(placed, units)
    pins = read_pins(placed, units)
    _, _, floorplan_rows = read_header(os.path.join(args.pnr, "1_floorplan.def"))
    core_bottom = min(r[1] for r in floorplan_rows)
    core_top = max(r[1] for r in floorplan_rows) + 0.27

    check_utilization(args.pnr, sizes)
    check_outline(die)
    macro_boxes, queues = check_macros(components, sizes, die, core_top, core_bottom)
    check_keepouts(args.pnr, units, components, sizes, macro_boxes, queues)
    check_pins(pins, die, [box_of(c, sizes) for c in queues.values()])
    check_layers(args.pnr, pins, args.setup)
    chains = check_chains(args.pnr, components)
    check_stitching(args.pnr, chains)

    if failures:
        print(f"check_floorplan: FAIL ({', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
