#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import sys

# Pin plan: edge, port names, pin layer and count
PIN_PLAN = [
    ("north", r"clk|rst_n|grant[01]_(valid|data|ready)", "M5", 70),
    ("south", r"status[01]_(valid|data|ready)|plane_congestion|credit[0-3]_(valid|data|ready)", "M5", 348),
    ("west", r"ring_clk|ring_rst_n|ring_in_(valid|data)|ring_node_id|tck|tms|tdi|trst_n|test_mode|scan_en|scan_in",
     "M4", 97),
    ("east", r"ring_out_(valid|data)|tdo|scan_out", "M4", 82),
]
CENTRED_SPAN = 100.0
BANK_HEIGHT = 33.6
CLOCK_PIN_TOLERANCE = 0.5
POWER_LAYER = "M9"

# Functional clocks and margins in ps
PERIOD = {"clk": 1111.0, "ring_clk": 10000.0, "tck": 20000.0}
SETUP_UNCERTAINTY = 40.0
HOLD_UNCERTAINTY = 8.0

# The model writer keeps the 5% derates of the constraints in the setup and
# hold arcs but leaves them out of the clock-to-output and clock tree arcs,
# which the chip's own derates then scale. Scale the clock-to-output times
# here, or the outputs would be judged about 5% short.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# Port budgets: name, direction, ports, budget outside the block for each
# clock that the ports may be timed to
BUDGETS = [
    ("grants", "input", r"grant[01]_(valid|data)", {"clk": 500.0}),
    ("grant ready", "output", r"grant[01]_ready", {"clk": 500.0}),
    ("flow status", "input", r"status[01]_(valid|data)", {"clk": 560.0}),
    ("status ready", "output", r"status[01]_ready", {"clk": 560.0}),
    ("plane congestion", "input", r"plane_congestion", {"clk": 680.0}),
    ("credit messages", "output", r"credit[0-3]_(valid|data)", {"clk": 625.0}),
    ("credit ready", "input", r"credit[0-3]_ready", {"clk": 625.0}),
    ("ring in", "input", r"ring_in_(valid|data)", {"ring_clk": 4000.0}),
    ("ring out", "output", r"ring_out_(valid|data)", {"ring_clk": 4000.0}),
    ("test access in", "input", r"tms|tdi", {"tck": 0.4 * PERIOD["tck"]}),
    ("test access out", "output", r"tdo", {"tck": 0.4 * PERIOD["tck"]}),
    ("scan in", "input", r"scan_in", {"clk": 0.4 * PERIOD["clk"], "ring_clk": 0.4 * PERIOD["ring_clk"]}),
    ("scan out", "output", r"scan_out", {"clk": 0.4 * PERIOD["clk"], "ring_clk": 0.4 * PERIOD["ring_clk"]}),
]

# Clocks, and the resets, strap and test controls that crossing bounds or
# case analysis time in place of a budget
UNBUDGETED = r"clk|ring_clk|tck|rst_n|ring_rst_n|trst_n|ring_node_id|test_mode|scan_en"

# Scan shift runs every clock at 100 MHz or slower and gives every port 40%
# of its clock period. The scan enable is timed there to both scan clocks.
SHIFT_PERIOD = {"clk": 10000.0, "ring_clk": 10000.0, "tck": 20000.0}
SHIFT_BUDGETS = [(name, direction, pattern, {clock: 0.4 * SHIFT_PERIOD[clock] for clock in budgets})
                 for name, direction, pattern, budgets in BUDGETS]
SHIFT_BUDGETS.append(("scan enable", "input", r"scan_en",
                      {"clk": 0.4 * SHIFT_PERIOD["clk"], "ring_clk": 0.4 * SHIFT_PERIOD["ring_clk"]}))
SHIFT_UNBUDGETED = r"clk|ring_clk|tck|rst_n|ring_rst_n|trst_n|ring_node_id|test_mode"

# Paths from an input straight to an output. In test mode the core reset
# pin reaches the ready and valid outputs without a register, and the shift
# constraints cut these paths. The model writer drops that exception, so
# the shift models carry them as combinational arcs, and no other is
# expected.
SHIFT_FEEDTHROUGHS = [(r"rst_n", r"grant[01]_ready|status[01]_ready|credit[0-3]_valid")]

MODES = {
    "func": (PERIOD, BUDGETS, UNBUDGETED, []),
    "shift": (SHIFT_PERIOD, SHIFT_BUDGETS, SHIFT_UNBUDGETED, SHIFT_FEEDTHROUGHS),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}")


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# LEF abstract

def read_lef(path):
    with open(path) as lef:
        words = lef.read().split()
    size = None
    pins = {}
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "SIZE" and pin is None:
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 4
            continue
        if word == "PIN" and pin is None:
            pin = words[index + 1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            index += 2
            continue
        if pin is not None:
            if word == "END" and index + 1 < len(words) and words[index + 1] == pin:
                pin = None
                index += 2
                continue
            if word == "USE":
                pins[pin]["use"] = words[index + 1]
            elif word == "DIRECTION":
                pins[pin]["direction"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                box = tuple(float(value) for value in words[index + 1:index + 5])
                pins[pin]["shapes"].append((layer, box))
                index += 5
                continue
        index += 1
    if size is None:
        raise ValueError(f"{path}: no SIZE in the macro")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return size, pins


def edge_of(box, width, height):
    touched = []
    if abs(box[0]) < 1e-3:
        touched.append("west")
    if abs(box[2] - width) < 1e-3:
        touched.append("east")
    if abs(box[1]) < 1e-3:
        touched.append("south")
    if abs(box[3] - height) < 1e-3:
        touched.append("north")
    return touched


def check_pins(size, pins):
    width, height = size
    centre = width / 2
    counts = {edge: 0 for edge, _, _, _ in PIN_PLAN}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plan = [(edge, layer) for edge, pattern, layer, _ in PIN_PLAN if re.fullmatch(pattern, base_name(name))]
        if not plan:
            fail(f"pin {name} has no edge in the pin plan")
            continue
        edge, layer = plan[0]
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        edges = set()
        for shape_layer, box in pin["shapes"]:
            edges.update(edge_of(box, width, height))
            if shape_layer != layer:
                fail(f"pin {name} is on {shape_layer}, the plan puts {edge} pins on {layer}")
        if edges != {edge}:
            found = ", ".join(sorted(edges)) or "no"
            fail(f"pin {name} touches the {found} edge, the plan puts it on the {edge} edge")
            continue
        counts[edge] += 1

        # Centre of the north and south edges, below the banks at the sides
        xs = [coordinate for _, box in pin["shapes"] for coordinate in (box[0], box[2])]
        ys = [coordinate for _, box in pin["shapes"] for coordinate in (box[1], box[3])]
        if edge in ("north", "south"):
            offset = max(abs(x - centre) for x in xs)
            if offset > CENTRED_SPAN / 2:
                fail(f"pin {name} is {offset:.2f} um from the centre of the {edge} edge")
        elif max(ys) > height - BANK_HEIGHT:
            fail(f"pin {name} reaches y = {max(ys):.2f} um, beside the bank macros along the north edge")
        if name == "clk":
            offset = abs((min(xs) + max(xs)) / 2 - centre)
            if offset > CLOCK_PIN_TOLERANCE:
                fail(f"pin clk is {offset:.2f} um from the centre of the north edge")

    for edge, _, layer, expected in PIN_PLAN:
        status = "ok" if counts[edge] == expected else "FAIL"
        print(f"check_views: {edge:5} edge {counts[edge]:3} pins on {layer} (plan {expected}) {status}")
        if counts[edge] != expected:
            fail(f"{counts[edge]} pins on the {edge} edge, the plan has {expected}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            fail(f"no {use.lower()} pin {supply}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {POWER_LAYER}:
            fail(f"{supply} pins on {', '.join(sorted(layers))}, not on {POWER_LAYER} alone")
        print(f"check_views: {supply} {len(pin['shapes'])} shapes on {', '.join(sorted(layers))}")


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unreadable text at line {line}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


def parse_liberty(path):
    with open(path) as liberty:
        tokens = tokens_of(liberty.read())
    index = 0

    def statement_list(group):
        nonlocal index
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                group.attributes[name] = tokens[index + 1]
                index += 2
                if tokens[index] == ";":
                    index += 1
            elif tokens[index] == "(":
                index += 1
                args = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        args.append(tokens[index])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    child = Group(name, args)
                    statement_list(child)
                    if index >= len(tokens) or tokens[index] != "}":
                        raise ValueError(f"{path}: group {name} is not closed")
                    index += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[index]}' after {name}")

    top = Group("file", [])
    try:
        statement_list(top)
    except IndexError:
        raise ValueError(f"{path}: the file ends inside a group")
    libraries = top.find("library")
    if len(libraries) != 1 or index != len(tokens):
        raise ValueError(f"{path}: not one library group")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and x > axis[upper]:
        upper += 1
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Model:
    def __init__(self, path, point, mode):
        self.path = path
        library = parse_liberty(path)
        self.name = library.args[0] if library.args else "?"
        self.point = point
        self.mode = mode
        self.period, self.budgets, self.unbudgeted, self.feedthroughs = MODES[mode]

        # Units of the tables
        time_unit = library.attributes.get("time_unit", "")
        self.time_scale = {"1ps": 1.0, "1ns": 1000.0}.get(time_unit)
        load_unit = library.attributes.get("capacitive_load_unit", [])
        self.load_scale = {"ff": 1.0, "pf": 1000.0}.get(load_unit[1].lower() if len(load_unit) == 2 else "")
        if self.time_scale is None or self.load_scale is None:
            raise ValueError(f"{path}: unknown time unit {time_unit!r} or load unit {load_unit!r}")

        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template.attributes
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, not one")
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                pin.attributes.setdefault("direction", bus.attributes.get("direction"))
                self.pins[pin.args[0]] = pin
        if not self.pins:
            raise ValueError(f"{path}: no pins")

    def table(self, group, kind):
        tables = group.find(kind)
        if len(tables) != 1:
            raise ValueError(f"{self.path}: {len(tables)} {kind} tables where one was expected")
        table = tables[0]
        values = numbers(table.attributes.get("values", []))
        if table.args and table.args[0] == "scalar":
            return values[0] * self.time_scale
        template = self.templates.get(table.args[0] if table.args else "")
        if template is None:
            raise ValueError(f"{self.path}: {kind} table with an unknown template")
        axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            index = numbers(table.attributes.get(f"index_{number}") or template.get(f"index_{number}", []))
            if variable in ("related_pin_transition", "input_net_transition"):
                x = self.point["clock_transition"] / self.time_scale
            elif variable == "constrained_pin_transition":
                x = self.point["data_transition"] / self.time_scale
            elif variable == "total_output_net_capacitance":
                x = self.point["load"] / self.load_scale
            else:
                raise ValueError(f"{self.path}: {kind} table indexed by {variable}")
            axes.append((index, x))
        size = 1
        for index, _ in axes:
            size *= len(index)
        if not axes or len(values) != size:
            raise ValueError(f"{self.path}: {kind} table has {len(values)} values for its indices")
        if len(axes) == 1:
            return interpolate(axes[0][0], values, axes[0][1]) * self.time_scale
        (rows, x), (columns, y) = axes
        row_values = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], y)
                      for row in range(len(rows))]
        return interpolate(rows, row_values, x) * self.time_scale

    def arcs(self, pin, kinds):
        found = []
        for timing in self.pins[pin].find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in kinds:
                found.append((kind, timing.attributes.get("related_pin"), timing))
        return found

    # A clock with registers on both edges has a negative unate tree path
    # too, and a sink may take either edge of the pin. Take the extreme of
    # both so that the figure holds for every register.
    def insertion(self, clock, kind, edge):
        if clock not in self.pins:
            raise ValueError(f"{self.path}: no clock pin {clock}")
        arcs = self.arcs(clock, {kind})
        if not arcs:
            raise ValueError(f"{self.path}: no {kind} arc on {clock}")
        delays = []
        for _, _, timing in arcs:
            inverted = timing.attributes.get("timing_sense") == "negative_unate"
            delays.append(self.table(timing, "cell_rise" if (edge == "rising") != inverted else "cell_fall"))
        return min(delays) if kind == "min_clock_tree_path" else max(delays)


# Port timing against the budgets. Budgets count from the mean clock arrival
# at the block's registers, which lies between the model's least and
# greatest clock tree delay. Each check takes whichever of the two leaves
# the block less time.

def port_timing(model, pin, direction, budgets):
    kinds = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge"}
    for _, clock, _ in model.arcs(pin, kinds):
        if clock not in budgets:
            raise ValueError(f"{pin} is timed to {clock}, which has no budget for it")
    rows = []
    if direction == "input":
        setup = model.arcs(pin, {"setup_rising", "setup_falling"})
        hold = model.arcs(pin, {"hold_rising", "hold_falling"})
        if not setup or not hold:
            raise ValueError(f"{pin} has {len(setup)} setup and {len(hold)} hold arcs")
        for kind, clock, timing in setup:
            edge = kind.split("_")[1]
            capture = model.period[clock] if edge == "rising" else model.period[clock] / 2
            latest = max(model.table(timing, "rise_constraint"), model.table(timing, "fall_constraint"))
            used = latest + model.insertion(clock, "max_clock_tree_path", edge) + model.period[clock] - capture
            rows.append(("setup", clock, used))
        for kind, clock, timing in hold:
            edge = kind.split("_")[1]
            latest = max(model.table(timing, "rise_constraint"), model.table(timing, "fall_constraint"))
            margin = model.insertion(clock, "min_clock_tree_path", edge) - latest - HOLD_UNCERTAINTY
            rows.append(("hold", clock, margin))
    else:
        arcs = model.arcs(pin, {"rising_edge", "falling_edge"})
        if not arcs:
            raise ValueError(f"{pin} has no clock-to-output arc")
        # The model keeps its early clock-to-output times in the groups that
        # carry an sdf_cond, so those serve the hold check
        late = [arc for arc in arcs if "sdf_cond" not in arc[2].attributes] or arcs
        early = [arc for arc in arcs if "sdf_cond" in arc[2].attributes] or arcs
        for kind, clock, timing in late:
            edge = kind.split("_")[0]
            launch = 0.0 if edge == "rising" else model.period[clock] / 2
            latest = LATE_DERATE * max(model.table(timing, "cell_rise"), model.table(timing, "cell_fall"))
            used = launch + latest - model.insertion(clock, "min_clock_tree_path", edge)
            rows.append(("setup", clock, used))
        for kind, clock, timing in early:
            edge = kind.split("_")[0]
            launch = 0.0 if edge == "rising" else model.period[clock] / 2
            earliest = EARLY_DERATE * min(model.table(timing, "cell_rise"), model.table(timing, "cell_fall"))
            margin = launch + earliest - model.insertion(clock, "max_clock_tree_path", edge) - HOLD_UNCERTAINTY
            rows.append(("hold", clock, margin))
    return rows


def check_budgets(model):
    print(f"check_views: {model.name} in {model.mode} mode at {model.point['clock_transition']:.0f} ps on the clock "
          f"pins, {model.point['data_transition']:.0f} ps on the data pins and {model.point['load']:.0f} fF on each output")
    claimed = set()
    table = []
    for name, direction, pattern, budgets in model.budgets:
        pins = sorted(pin for pin in model.pins if re.fullmatch(pattern, base_name(pin)))
        if not pins:
            fail(f"{model.name}: no {direction} pin for {name}")
            continue
        claimed.update(pins)
        worst = {}
        for pin in pins:
            if model.pins[pin].attributes.get("direction") != direction:
                fail(f"{model.name}: {pin} is not an {direction}")
                continue
            try:
                rows = port_timing(model, pin, direction, budgets)
            except ValueError as error:
                fail(f"{model.name}: {error}")
                continue
            for check, clock, value in rows:
                key = (clock, check)
                if check == "setup" and (key not in worst or value > worst[key][0]):
                    worst[key] = (value, pin)
                if check == "hold" and (key not in worst or value < worst[key][0]):
                    worst[key] = (value, pin)
        for clock, budget in budgets.items():
            if (clock, "setup") not in worst:
                continue
            used, setup_pin = worst[(clock, "setup")]
            margin, hold_pin = worst.get((clock, "hold"), (None, None))
            outside = model.period[clock] - SETUP_UNCERTAINTY - used
            ok = outside >= budget and margin is not None and margin >= 0
            table.append((name, direction, clock, len(pins), used, outside, budget, margin, ok, setup_pin, hold_pin))
            if outside < budget:
                fail(f"{model.name}: {name}: {outside:.1f} ps left outside on {setup_pin}, the budget is {budget:.0f} ps")
            if margin is None:
                fail(f"{model.name}: {name}: no hold check")
            elif margin < 0:
                fail(f"{model.name}: {name}: hold missed by {-margin:.1f} ps on {hold_pin}")
    for pin in sorted(set(model.pins) - claimed):
        if not re.fullmatch(model.unbudgeted, base_name(pin)):
            fail(f"{model.name}: port {pin} has no budget")

    # List the paths from input to output and fail on any that the
    # constraints do not cut
    arcs = sorted({(source, pin) for pin in model.pins for _, source, _ in model.arcs(pin, {"combinational"})})
    feedthroughs = {}
    for source, pin in arcs:
        known = any(re.fullmatch(inputs, base_name(source)) and re.fullmatch(outputs, base_name(pin))
                    for inputs, outputs in model.feedthroughs)
        if not known:
            fail(f"{model.name}: combinational arc from {source} to {pin}, which no budget times")
        else:
            feedthroughs.setdefault(source, set()).add(pin)
    for source, pins in sorted(feedthroughs.items()):
        print(f"check_views: {source} reaches {len(pins)} outputs without a register, cut in the {model.mode} "
              f"constraints: {' '.join(sorted(pins))}")

    header = ("port group", "dir", "clock", "pins", "inside (ps)", "outside (ps)", "budget (ps)", "hold (ps)", "")
    print("check_views: " + " ".join(f"{word:>12}" if index else f"{word:18}" for index, word in enumerate(header)))
    for name, direction, clock, count, used, outside, budget, margin, ok, _, _ in table:
        hold = f"{margin:.1f}" if margin is not None else "-"
        cells = (name, {"input": "in", "output": "out"}[direction], clock, str(count), f"{used:.1f}", f"{outside:.1f}", f"{budget:.0f}", hold,
                 "ok" if ok else "FAIL")
        print("check_views: " + " ".join(f"{word:>12}" if index else f"{word:18}" for index, word in enumerate(cells)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--liberty", required=True, action="append", help="functional timing model, once for each corner")
    parser.add_argument("--shift-liberty", action="append", default=[], help="scan shift timing model, once for each corner")
    parser.add_argument("--clock-transition", type=float, default=30.0, help="transition at clock pins in ps")
    parser.add_argument("--data-transition", type=float, default=20.0, help="transition at data pins in ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on each output in fF")
    args = parser.parse_args()
    point = {"clock_transition": args.clock_transition, "data_transition": args.data_transition, "load": args.load}

    # Pins of the abstract
    lef_pins = None
    print(f"check_views: pins of {args.lef}")
    try:
        size, lef_pins = read_lef(args.lef)
        print(f"check_views: outline {size[0]:.2f} x {size[1]:.2f} um, {len(lef_pins)} pins")
        check_pins(size, lef_pins)
    except (OSError, ValueError, IndexError) as error:
        fail(f"LEF not read: {error}")

    # Port timing of each model
    models = [(path, "func") for path in args.liberty] + [(path, "shift") for path in args.shift_liberty]
    for path, mode in models:
        print(f"check_views: port timing of {path}")
        try:
            model = Model(path, point, mode)
        except (OSError, ValueError, IndexError) as error:
            fail(f"Liberty not read: {error}")
            continue
        library = os.path.splitext(os.path.basename(path))[0]
        if model.name != library:
            fail(f"{path}: library {model.name}, the file name gives {library}")
        check_budgets(model)
        if lef_pins is not None:
            signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
            for name in sorted(signal ^ set(model.pins)):
                where = "the LEF" if name in signal else os.path.basename(path)
                fail(f"port {name} is only in {where}")

    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        return 1
    print(f"check_views: PASS, pins and port budgets of {args.lef} and {len(models)} timing models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
