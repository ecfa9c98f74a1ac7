#!/usr/bin/env python3
"""Scan capture test of the layout netlist"""

import argparse
import gzip
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

import netlist_sim
from scan_shift import check_chain_list, read_chain_list

BENCH = "tests/scan/scan_capture_tb.sv"
CHAINS = 16
SHIFT_PERIOD_NS = 10.0
ASSIGN = "assign"
SETTLE_CYCLES = 4
RESET_EVERY = 8
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# Port order of the bench's input and output vectors, most significant first
INPUTS = [("rst_n", 1), ("ring_rst_n", 1),
          ("grant0_valid", 1), ("grant0_data", 32), ("grant1_valid", 1), ("grant1_data", 32),
          ("status0_valid", 1), ("status0_data", 32), ("status1_valid", 1), ("status1_data", 32),
          ("plane_congestion", 16),
          ("credit0_ready", 1), ("credit1_ready", 1), ("credit2_ready", 1), ("credit3_ready", 1),
          ("ring_in_valid", 1), ("ring_in_data", 64), ("ring_node_id", 8), ("tms", 1), ("tdi", 1)]
OUTPUTS = [("grant0_ready", 1), ("grant1_ready", 1), ("status0_ready", 1), ("status1_ready", 1),
           ("credit0_valid", 1), ("credit0_data", 64), ("credit1_valid", 1), ("credit1_data", 64),
           ("credit2_valid", 1), ("credit2_data", 64), ("credit3_valid", 1), ("credit3_data", 64),
           ("ring_out_valid", 1), ("ring_out_data", 64), ("tdo", 1), ("scan_out", 16)]
HELD = {"test_mode": 1, "trst_n": 0, "tck": 0, "clk": 0, "ring_clk": 0}
PULSED = ("clk", "ring_clk")
TIED_INPUT = "input tied to a constant in the netlist"
HOLDERS = ("test_mode", "trst_n")

CELL_GROUPS_KEPT = {"pin", "bus", "ff", "statetable", "memory"}
CELL_GROUPS_IGNORED = {"pg_pin", "leakage_power", "internal_power", "dont_use", "type"}
CELL_GROUPS_REFUSED = {"latch", "ff_bank", "latch_bank", "test_cell", "bundle", "mode_definition"}
PIN_ATTRIBUTES_REFUSED = {"three_state", "x_function", "state_function_x"}

# The project's two-port register file models: direction and whether a bus
REGISTER_FILE_PINS = {"rclk": ("input", None), "ren_in": ("input", None), "raddr_in": ("input", "bus"),
                      "rdata_out": ("output", "bus"), "wclk": ("input", None), "wen_in": ("input", None),
                      "waddr_in": ("input", "bus"), "wdata_in": ("input", "bus"), "wmask_in": ("input", "bus")}
RESULT_LINE = re.compile(r"^capture: chain (\d+): (\d+) flops observed, (\d+) bits compared, "
                         r"(\d+) unknown, (\d+) mismatches$")
OUTPUT_LINE = re.compile(r"^capture: outputs: (\d+) bits compared, (\d+) unknown, (\d+) mismatches$")
UNLOAD_LINE = re.compile(r"^capture: pattern (\d+) unloaded")
MISMATCH_RECORD = re.compile(r"^(\d+) (-?\d+) (\d+) (\S) (\S)$")


class CaptureError(Exception):
    pass


def log(lines, text=""):
    print(text, flush=True)
    lines.append(text)


# Liberty reading

def read_text(path):
    if not os.path.exists(path):
        raise CaptureError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


HEADER = re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*$", re.S)
COMPLEX = re.compile(r"^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


class Group:
    __slots__ = ("kind", "args", "start", "end", "children", "header_start")

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.children = []

    def attributes(self, text):
        """Simple and complex attributes of the group's own body."""
        pieces = []
        position = self.start
        for child in self.children:
            pieces.append(text[position:child.header_start])
            position = child.end + 1
        pieces.append(text[position:self.end])
        found = []
        # A simple attribute may end at the line's end without a semicolon
        for statement in re.split(r"[;\n]", "".join(pieces)):
            if not statement.strip():
                continue
            match = ATTRIBUTE.match(statement)
            if match:
                found.append((match.group(1), unquote(match.group(2))))
                continue
            match = COMPLEX.match(statement)
            if match:
                found.append((match.group(1), match.group(2).strip()))
                continue
            raise CaptureError(f"unparsed Liberty statement in {self.kind}({self.args}): {statement.strip()[:60]}")
        return found


def parse_groups(text, path, depth_kept=4):
    """Find every group by its braces and keep the upper levels as a tree."""
    root = Group("root", "", 0)
    root.header_start = 0
    stack = [root]
    deep = 0
    for match in re.finditer(r"[{}]", text):
        position = match.start()
        if match.group() == "{":
            if len(stack) > depth_kept:
                deep += 1
                continue
            previous = max(text.rfind(mark, 0, position) for mark in ";{}\n")
            header = text[previous + 1:position]
            parsed = HEADER.match(header)
            if not parsed:
                raise CaptureError(f"{path}: unparsed group header '{header.strip()[:60]}'")
            group = Group(parsed.group(1), parsed.group(2).strip(), position + 1)
            group.header_start = previous + 1
            stack[-1].children.append(group)
            stack.append(group)
        else:
            if deep:
                deep -= 1
                continue
            if len(stack) == 1:
                raise CaptureError(f"{path}: unbalanced braces")
            stack.pop().end = position
    if len(stack) != 1 or deep:
        raise CaptureError(f"{path}: unbalanced braces")
    return root


def read_liberty(paths, wanted):
    """Return {cell: description} for every wanted cell."""
    cells = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\\[ \t]*\r?\n", " ", text)
        root = parse_groups(text, path)
        libraries = [group for group in root.children if group.kind == "library"]
        if len(libraries) != 1:
            raise CaptureError(f"{path}: no single library group")
        bus_types = {unquote(group.args): dict(group.attributes(text))
                     for group in libraries[0].children if group.kind == "type"}
        for group in libraries[0].children:
            if group.kind != "cell":
                continue
            name = unquote(group.args)
            if name in wanted and name not in cells:
                cells[name] = describe_cell(group, text, f"{path}:{name}", bus_types)
    return cells


def bus_range(attributes, bus_types, where):
    """Return the (first, last) bit of a bus, first as the netlist lists it."""
    kind = attributes.get("bus_type")
    if kind not in bus_types:
        raise CaptureError(f"{where}: bus type {kind} is not in the library")
    try:
        first, last = int(bus_types[kind]["bit_from"]), int(bus_types[kind]["bit_to"])
    except (KeyError, ValueError):
        raise CaptureError(f"{where}: bus type {kind} has no bit_from and bit_to")
    return first, last


def describe_cell(group, text, where, bus_types):
    cell = {"pins": {}, "ff": None, "statetable": None, "memory": None, "attributes": dict(group.attributes(text))}
    for child in group.children:
        if child.kind in CELL_GROUPS_REFUSED:
            raise CaptureError(f"{where}: {child.kind} group is not modelled")
        if child.kind in CELL_GROUPS_IGNORED:
            continue
        if child.kind not in CELL_GROUPS_KEPT:
            raise CaptureError(f"{where}: unknown cell group {child.kind}")
        if child.kind in ("pin", "bus"):
            attributes = dict(child.attributes(text))
            for refused in PIN_ATTRIBUTES_REFUSED & set(attributes):
                raise CaptureError(f"{where}: pin {child.args} has {refused}, which is not modelled")
            for name in child.args.split(","):
                cell["pins"][unquote(name)] = {
                    "direction": attributes.get("direction"),
                    "function": attributes.get("function"),
                    "state_function": attributes.get("state_function"),
                    "internal_node": attributes.get("internal_node"),
                    "bus": bus_range(attributes, bus_types, f"{where}:{child.args}") if child.kind == "bus" else None}
        elif child.kind == "ff":
            names = [unquote(name) for name in child.args.split(",")]
            if len(names) != 2:
                raise CaptureError(f"{where}: ff group with {len(names)} variables")
            attributes = dict(child.attributes(text))
            known = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
                     "clear_preset_var2", "power_down_function"}
            unknown = set(attributes) - known
            if unknown:
                raise CaptureError(f"{where}: ff attribute {sorted(unknown)[0]} is not modelled")
            cell["ff"] = (names, attributes)
        elif child.kind == "statetable":
            columns = [unquote(part).split() for part in child.args.split(",")]
            attributes = dict(child.attributes(text))
            if len(columns) != 2 or "table" not in attributes:
                raise CaptureError(f"{where}: unparsed statetable")
            rows = [row.strip() for row in attributes["table"].split(",") if row.strip()]
            cell["statetable"] = (columns[0], columns[1], rows)
        elif child.kind == "memory":
            cell["memory"] = dict(child.attributes(text))
    return cell


# Boolean functions in three values

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def parse_function(text, where):
    """Parse a Liberty function into a tree of tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) in "!'*&+|^()":
            tokens.append((match.group(3), None))
        else:
            raise CaptureError(f"{where}: unparsed function '{text}'")
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]][0]

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def primary():
        kind, value = take()
        if kind == "!":
            node = ("not", primary())
        elif kind == "(":
            node = alternative()
            if take()[0] != ")":
                raise CaptureError(f"{where}: unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CaptureError(f"{where}: unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&", "!", "(", "name", "const"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if peek() != "end":
        raise CaptureError(f"{where}: unparsed function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(part) for part in tree[1:]))


def emit(tree, lines, counter):
    """Write code for a tree and return the names of its 'is 1' and 'is 0' masks."""
    kind = tree[0]
    if kind == "var":
        return f"o_{tree[1]}", f"z_{tree[1]}"
    if kind == "const":
        return ("M", "0") if tree[1] else ("0", "M")
    if kind == "not":
        one, zero = emit(tree[1], lines, counter)
        return zero, one
    left = emit(tree[1], lines, counter)
    right = emit(tree[2], lines, counter)
    counter[0] += 1
    name = f"t{counter[0]}"
    if kind == "and":
        lines.append(f"{name}o = {left[0]} & {right[0]}; {name}z = {left[1]} | {right[1]}")
    elif kind == "or":
        lines.append(f"{name}o = {left[0]} | {right[0]}; {name}z = {left[1]} & {right[1]}")
    else:
        lines.append(f"{name}o = ({left[0]} & {right[1]}) | ({left[1]} & {right[0]}); "
                     f"{name}z = ({left[0]} & {right[0]}) | ({left[1]} & {right[1]})")
    return f"{name}o", f"{name}z"


def safe(name):
    return re.sub(r"\W", "_", name)


def compile_cell(inputs, outputs, where):
    """Build f(O, Z, nets, M) that writes every output from the inputs, nets
    holding the input nets then the output nets."""
    lines = [f"def evaluate(O, Z, nets, M):"]
    for index, pin in enumerate(inputs):
        lines.append(f"    o_{safe(pin)} = O[nets[{index}]]; z_{safe(pin)} = Z[nets[{index}]]")
    counter = [0]
    for index, (pin, tree) in enumerate(outputs):
        body = []
        one, zero = emit(rename(tree), body, counter)
        lines.extend("    " + line for line in body)
        slot = len(inputs) + index
        lines.append(f"    O[nets[{slot}]] = {one}; Z[nets[{slot}]] = {zero}")
    scope = {}
    exec(compile("\n".join(lines), where, "exec"), scope)
    return scope["evaluate"]


def compile_expression(tree, names, where):
    """Build f(values, M) for a tree over named (one, zero) pairs."""
    lines = ["def evaluate(values, M):"]
    for index, name in enumerate(names):
        lines.append(f"    o_{safe(name)}, z_{safe(name)} = values[{index}]")
    body = []
    one, zero = emit(rename(tree), body, [0])
    lines.extend("    " + line for line in body)
    lines.append(f"    return {one}, {zero}")
    scope = {}
    exec(compile("\n".join(lines), where, "exec"), scope)
    return scope["evaluate"]


def rename(tree):
    if tree[0] == "var":
        return ("var", safe(tree[1]))
    if tree[0] == "const":
        return tree
    return (tree[0], *(rename(part) for part in tree[1:]))


def truth(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - truth(tree[1], assignment)
    left, right = truth(tree[1], assignment), truth(tree[2], assignment)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def single_input_sense(tree):
    """Return 0 for a buffer, 1 for an inverter, None for anything else."""
    names = sorted(variables(tree))
    if len(names) != 1:
        return None
    low, high = truth(tree, {names[0]: 0}), truth(tree, {names[0]: 1})
    if (low, high) == (0, 1):
        return 0
    if (low, high) == (1, 0):
        return 1
    return None


# Cell types of the netlist

class CellType:
    def __init__(self, name, liberty):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.sense = None
        where = f"cell {name}"
        pins = liberty["pins"]
        self.directions = {pin: info["direction"] for pin, info in pins.items()}
        for pin, info in pins.items():
            if info["direction"] not in ("input", "output", "internal"):
                raise CaptureError(f"{where}: pin {pin} has direction {info['direction']}")

        if liberty["memory"] is not None:
            self.kind = "memory"
            self.outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
            if set(pins) != set(REGISTER_FILE_PINS):
                raise CaptureError(f"{where}: pins {sorted(pins)} are not those of the two-port register file model")
            self.bits = {}
            for pin, (direction, width) in REGISTER_FILE_PINS.items():
                info = pins[pin]
                if info["direction"] != direction or (width is None) != (info["bus"] is None):
                    raise CaptureError(f"{where}: pin {pin} is not an {direction} of the register file model")
                if info["bus"] is None:
                    self.bits[pin] = [0]
                    continue
                first, last = info["bus"]
                step = -1 if first >= last else 1
                self.bits[pin] = list(range(first, last + step, step))
            try:
                self.address_bits = int(liberty["memory"]["address_width"])
                self.word_bits = int(liberty["memory"]["word_width"])
            except (KeyError, ValueError):
                raise CaptureError(f"{where}: memory group without address_width and word_width")
            for pin in ("raddr_in", "waddr_in"):
                if sorted(self.bits[pin]) != list(range(self.address_bits)):
                    raise CaptureError(f"{where}: {pin} does not span the {self.address_bits} address bits")
            for pin in ("rdata_out", "wdata_in", "wmask_in"):
                if sorted(self.bits[pin]) != list(range(self.word_bits)):
                    raise CaptureError(f"{where}: {pin} does not span the {self.word_bits} word bits")
            self.rows = 1 << self.address_bits
            return

        if liberty["ff"]:
            self.kind = "flop"
            (self.state, self.state_inverse), attributes = liberty["ff"]
            if "clocked_on" not in attributes or "next_state" not in attributes:
                raise CaptureError(f"{where}: ff without clocked_on or next_state")
            clock_tree = parse_function(attributes["clocked_on"], where)
            self.clock_sense = single_input_sense(clock_tree)
            if self.clock_sense is None:
                raise CaptureError(f"{where}: clocked_on '{attributes['clocked_on']}' is not a single pin")
            self.clock_pin = next(iter(variables(clock_tree)))
            self.data_pins = sorted(pin for pin, info in pins.items()
                                    if info["direction"] == "input" and pin != self.clock_pin)
            state_names = self.data_pins + [self.state, self.state_inverse]
            next_tree = parse_function(attributes["next_state"], where)
            if not variables(next_tree) <= set(state_names):
                raise CaptureError(f"{where}: next_state names pins the cell does not have")
            self.next_state = compile_expression(next_tree, state_names, where)
            self.next_tree = next_tree
            self.clear = self.preset = None
            for key in ("clear", "preset"):
                if key in attributes:
                    tree = parse_function(attributes[key], where)
                    if not variables(tree) <= set(self.data_pins):
                        raise CaptureError(f"{where}: {key} names pins the cell does not have")
                    setattr(self, key, (compile_expression(tree, self.data_pins, where), tree))
            self.both = attributes.get("clear_preset_var1")
            if self.clear and self.preset and self.both not in ("L", "H"):
                raise CaptureError(f"{where}: clear_preset_var1 '{self.both}' is not modelled")
            self.outputs = []
            for pin, info in pins.items():
                if info["direction"] != "output":
                    continue
                if not info["function"]:
                    raise CaptureError(f"{where}: output {pin} has no function")
                tree = parse_function(info["function"], where)
                if variables(tree) - {self.state, self.state_inverse}:
                    raise CaptureError(f"{where}: output {pin} reads more than the state")
                self.outputs.append((pin, tree))
            self.shows = [(pin, compile_expression(tree, [self.state, self.state_inverse], where))
                          for pin, tree in self.outputs]
            return

        if liberty["statetable"]:
            self.kind = "gate"
            if liberty["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise CaptureError(f"{where}: statetable outside a posedge clock gate is not modelled")
            inputs, states, rows = liberty["statetable"]
            if len(states) != 1 or "CLK" not in inputs:
                raise CaptureError(f"{where}: unparsed statetable columns")
            others = [pin for pin in inputs if pin != "CLK"]
            table = {}
            for row in rows:
                fields = row.split(":")
                if len(fields) != 3:
                    raise CaptureError(f"{where}: unparsed statetable row '{row}'")
                values, _, result = (field.split() for field in fields)
                if len(values) != len(inputs) or len(result) != 1:
                    raise CaptureError(f"{where}: unparsed statetable row '{row}'")
                row_values = dict(zip(inputs, values))
                if row_values["CLK"] == "H":
                    if result[0] != "N" or any(row_values[pin] != "-" for pin in others):
                        raise CaptureError(f"{where}: the latch does not hold while CLK is high")
                    continue
                if row_values["CLK"] != "L" or result[0] not in ("L", "H"):
                    raise CaptureError(f"{where}: unparsed statetable row '{row}'")
                if any(row_values[pin] not in ("L", "H") for pin in others):
                    raise CaptureError(f"{where}: statetable row '{row}' is not fully given")
                table[tuple(row_values[pin] == "H" for pin in others)] = result[0] == "H"
            if len(table) != 2 ** len(others):
                raise CaptureError(f"{where}: statetable does not cover every input while CLK is low")
            terms = [" * ".join(pin if value else f"!{pin}" for pin, value in zip(others, key))
                     for key, result in table.items() if result]
            self.enable_tree = parse_function(" + ".join(f"({term})" for term in terms) or "0", where)
            self.enable_pins = others
            self.enable = compile_expression(self.enable_tree, others, where)
            internal = states[0]
            outputs = [(pin, info) for pin, info in pins.items() if info["direction"] == "output"]
            if len(outputs) != 1 or not outputs[0][1]["state_function"]:
                raise CaptureError(f"{where}: clock gate without one state_function output")
            tree = parse_function(outputs[0][1]["state_function"], where)
            if tree not in (("and", ("var", "CLK"), ("var", internal)), ("and", ("var", internal), ("var", "CLK"))):
                raise CaptureError(f"{where}: clock gate output is not CLK & {internal}")
            self.gated_pin = outputs[0][0]
            self.inputs = ["CLK"]
            return

        self.kind = "logic"
        self.inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
        for pin, info in pins.items():
            if info["direction"] != "output":
                continue
            if not info["function"]:
                raise CaptureError(f"{where}: output {pin} has no function")
            tree = parse_function(info["function"], where)
            if not variables(tree) <= set(self.inputs):
                raise CaptureError(f"{where}: function of {pin} names pins the cell does not have")
            self.outputs.append((pin, tree))
        if not self.outputs:
            raise CaptureError(f"{where}: cell without an output function")
        self.evaluate = compile_cell(self.inputs, self.outputs, where)
        if len(self.outputs) == 1 and len(self.inputs) == 1:
            self.sense = single_input_sense(self.outputs[0][1])
        self.constant = None
        if not self.inputs and len(self.outputs) == 1 and self.outputs[0][1][0] == "const":
            self.constant = self.outputs[0][1][1]


# Netlist reading

NETLIST_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in NETLIST_TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = []
        self.assigns = []
        try:
            self.parse(read_text(path))
        except IndexError:
            raise CaptureError(f"{path}: the netlist ends inside a statement")

    def parse(self, text):
        tokens = list(tokens_of(text))
        position = 0

        def expect(kind, value=None):
            nonlocal position
            token = tokens[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise CaptureError(f"{self.path}: unparsed netlist near token {position}: {token[1]}")
            position += 1
            return token[1]

        def bit(name):
            nonlocal position
            if tokens[position] == ("sym", "["):
                position += 1
                index = expect("num")
                expect("sym", "]")
                return f"{name}[{index}]"
            return name

        def net_list():
            nonlocal position
            if tokens[position] == ("sym", "{"):
                position += 1
                nets = []
                while True:
                    nets.extend(net_list())
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", "}")
                    return nets
            if tokens[position][0] == "const":
                raise CaptureError(f"{self.path}: constant {tokens[position][1]} on a pin is not modelled")
            name = expect("id")
            return [bit(name)]

        expect("id", "module")
        self.name = expect("id")
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        while True:
            kind, word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == ("sym", "["):
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    if tokens[position + 2] != ("sym", ":") or tokens[position + 4] != ("sym", "]"):
                        raise CaptureError(f"{self.path}: unparsed range in a {word} declaration")
                    width = (high, low)
                    position += 5
                while True:
                    name = expect("id")
                    if word in ("input", "output", "inout"):
                        if word == "inout":
                            raise CaptureError(f"{self.path}: inout port {name} is not modelled")
                        self.ports[name] = (word, width)
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ";")
                    break
                continue
            # A placed netlist joins some output ports to their nets by assign
            if word == "assign":
                position += 1
                target = net_list()
                expect("sym", "=")
                source = net_list()
                expect("sym", ";")
                if len(target) != 1 or len(source) != 1:
                    raise CaptureError(f"{self.path}: assign of more than one bit is not modelled")
                self.assigns.append((target[0], source[0]))
                continue
            if kind != "id":
                raise CaptureError(f"{self.path}: unparsed netlist near token {position}: {word}")
            master = word
            position += 1
            if tokens[position] == ("sym", "#"):
                raise CaptureError(f"{self.path}: parameters on instances are not modelled")
            name = expect("id").lstrip("\\")
            expect("sym", "(")
            pins = {}
            while tokens[position] != ("sym", ")"):
                expect("sym", ".")
                pin = expect("id")
                expect("sym", "(")
                nets = [] if tokens[position] == ("sym", ")") else net_list()
                expect("sym", ")")
                pins[pin] = nets
                if tokens[position] == ("sym", ","):
                    position += 1
            position += 1
            expect("sym", ";")
            self.instances.append((master, name, pins))
        if tokens[position + 1:] and any(token[1] == "module" for token in tokens[position + 1:]):
            raise CaptureError(f"{self.path}: more than one module")

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# The model

class Model:
    def __init__(self, netlist, liberty, chains):
        self.netlist = netlist
        self.net_index = {}
        self.net_names = []
        self.types = {}
        for master in {master for master, _, _ in netlist.instances}:
            if master not in liberty:
                raise CaptureError(f"cell {master} is not in the Liberty files")
            self.types[master] = CellType(master, liberty[master])

        # Take each assign as a buffer
        instances = list(netlist.instances)
        if netlist.assigns:
            self.types[ASSIGN] = CellType(ASSIGN, {
                "pins": {"A": {"direction": "input"}, "Y": {"direction": "output", "function": "A"}},
                "ff": None, "statetable": None, "memory": None, "attributes": {}})
            for target, source in netlist.assigns:
                instances.append((ASSIGN, f"assign {target}", {"A": [source], "Y": [target]}))

        self.inputs = {}
        self.outputs = {}
        for port, (direction, _) in netlist.ports.items():
            bits = [self.net(name) for name in netlist.port_bits(port)]
            (self.inputs if direction == "input" else self.outputs)[port] = bits

        # Connect every instance
        self.driver = {}
        self.readers = defaultdict(list)
        self.logic = []
        self.flops = []
        self.gates = []
        self.memories = []
        self.instance_of = {}
        for port, bits in self.inputs.items():
            for net in bits:
                self.driver[net] = ("port", port)
        for master, name, pins in instances:
            cell = self.types[master]
            connection = {}
            for pin, nets in pins.items():
                if pin not in cell.directions:
                    raise CaptureError(f"{name}: pin {pin} is not a pin of {master}")
                connection[pin] = [self.net(net) for net in nets]
            for pin, direction in cell.directions.items():
                if direction == "internal":
                    continue
                nets = connection.get(pin, [])
                if direction == "input" and cell.kind != "memory" and len(nets) != 1:
                    raise CaptureError(f"{name}: input {pin} of {master} is not connected")
                if direction == "output":
                    for net in nets:
                        if net in self.driver:
                            raise CaptureError(f"net {self.net_names[net]} has two drivers")
                        self.driver[net] = ("cell", name, pin)
                if direction == "input":
                    for net in nets:
                        self.readers[net].append((name, pin))
            record = {"name": name, "type": cell, "pins": connection}
            self.instance_of[name] = record
            if cell.kind == "logic":
                record["nets"] = ([connection[pin][0] for pin in cell.inputs]
                                  + [connection[pin][0] if connection.get(pin) else self.net(f"{name}/{pin}:open")
                                     for pin, _ in cell.outputs])
                self.logic.append(record)
            elif cell.kind == "flop":
                self.flops.append(record)
            elif cell.kind == "gate":
                self.gates.append(record)
            else:
                record["bit_nets"] = {}
                for pin, bits in cell.bits.items():
                    nets = connection.get(pin, [])
                    if len(nets) != len(bits):
                        raise CaptureError(f"{name}: {pin} of {master} has {len(nets)} of {len(bits)} bits connected")
                    record["bit_nets"][pin] = [net for _, net in sorted(zip(bits, nets))]
                self.memories.append(record)

        # Every net that is read or is an output port needs a driver
        for net in list(self.readers) + [net for bits in self.outputs.values() for net in bits]:
            if net not in self.driver:
                raise CaptureError(f"net {self.net_names[net]} has no driver")

        self.size = len(self.net_names)
        self.order_logic()
        self.trace_clocks()
        self.chains = chains
        self.place_chains()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def order_logic(self):
        """Put the logic cells in the order of evaluation and refuse a loop."""
        produced_by = {}
        for position, record in enumerate(self.logic):
            for net in record["nets"][len(record["type"].inputs):]:
                produced_by[net] = position
        waiting = []
        users = defaultdict(list)
        for position, record in enumerate(self.logic):
            count = 0
            for net in record["nets"][:len(record["type"].inputs)]:
                if net in produced_by:
                    users[produced_by[net]].append(position)
                    count += 1
            waiting.append(count)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            raise CaptureError(f"{len(self.logic) - len(order)} logic cells lie on combinational loops")
        self.logic = [self.logic[position] for position in order]
        self.program = [(record["type"].evaluate, record["nets"]) for record in self.logic]

    def trace_clock(self, net, memo):
        """Follow a clock net back to its port through buffers, inverters and
        clock gates and return (port, inversions, gates)."""
        if net in memo:
            return memo[net]
        path = []
        current = net
        result = None
        while True:
            if current in memo:
                port, inversions, gates = memo[current]
                break
            driver = self.driver.get(current)
            if driver is None:
                raise CaptureError(f"clock net {self.net_names[current]} has no driver")
            if driver[0] == "port":
                port, inversions, gates = driver[1], 0, ()
                break
            record = self.instance_of[driver[1]]
            cell = record["type"]
            if cell.kind == "logic" and cell.sense is not None:
                path.append((current, cell.sense, None))
                current = record["pins"][cell.inputs[0]][0]
            elif cell.kind == "gate":
                path.append((current, 0, record["name"]))
                current = record["pins"]["CLK"][0]
            elif cell.kind == "logic" and cell.constant is not None:
                port, inversions, gates = "tied", 0, ()
                break
            else:
                raise CaptureError(f"clock net {self.net_names[current]} passes {cell.name} "
                                   f"({record['name']}), which is no buffer, inverter or clock gate")
        for step_net, sense, gate in reversed(path):
            if gate is not None:
                if inversions % 2:
                    raise CaptureError(f"clock gate {gate} takes an inverted clock")
                gates = gates + (gate,)
            inversions += sense
            memo[step_net] = (port, inversions, gates)
        if not path:
            memo[net] = (port, inversions, gates)
        return memo[net]

    def trace_clocks(self):
        memo = {}
        self.gate_index = {record["name"]: index for index, record in enumerate(self.gates)}
        for record in self.gates:
            port, inversions, gates = self.trace_clock(record["pins"]["CLK"][0], memo)
            record["clock"] = (port, inversions, gates)
        for record in self.flops:
            cell = record["type"]
            port, inversions, gates = self.trace_clock(record["pins"][cell.clock_pin][0], memo)
            falling = (inversions + cell.clock_sense) % 2 == 1
            if falling and port in PULSED:
                raise CaptureError(f"flop {record['name']} takes the falling edge of {port}")
            if falling and HELD.get(port) is None:
                raise CaptureError(f"flop {record['name']} takes the falling edge of {port}")
            record["clock"] = (port, falling, tuple(self.gate_index[gate] for gate in gates))

        # The register files are read and written at the rising edge of clk
        for record in self.memories:
            record["clock"] = {}
            for pin in ("rclk", "wclk"):
                port, inversions, gates = self.trace_clock(record["pins"][pin][0], memo)
                if port != "clk" or inversions % 2:
                    edge = "falling" if inversions % 2 else "rising"
                    raise CaptureError(f"register file {record['name']} takes {pin} from the {edge} edge of {port}")
                record["clock"][pin] = tuple(self.gate_index[gate] for gate in gates)

    def place_chains(self):
        """Match the chain list to the flops and check each link of the chains."""
        self.chain_of = {}
        for index, (clock, _, _, flops) in self.chains.items():
            for position, name in enumerate(flops):
                record = self.instance_of.get(name)
                if record is None or record["type"].kind != "flop":
                    raise CaptureError(f"chain {index} lists {name}, which is no flop of the netlist")
                if name in self.chain_of:
                    raise CaptureError(f"{name} is listed in two chains")
                cell = record["type"]
                if "SI" not in cell.data_pins or "SE" not in cell.data_pins:
                    raise CaptureError(f"{name} of chain {index} has no SI and SE pins")
                port, falling, _ = record["clock"]
                if port != clock or falling:
                    raise CaptureError(f"{name} of chain {index} is clocked by {port}, not by {clock}")
                self.chain_of[name] = (index, position)
                record["chain"] = (index, position)

        # A scan flop must shift SI into its stored value and show its inverse at QN
        for record in self.flops:
            cell = record["type"]
            if "chain" not in record:
                continue
            if getattr(cell, "checked_shift", False):
                continue
            state_names = cell.data_pins + [cell.state, cell.state_inverse]
            for si in (0, 1):
                for d in (0, 1):
                    assignment = {pin: 0 for pin in state_names}
                    assignment.update({"SE": 1, "SI": si, "D": d, cell.state: 0, cell.state_inverse: 1})
                    stored = truth(cell.next_tree, assignment)
                    shown = {pin: truth(tree, {cell.state: stored, cell.state_inverse: 1 - stored})
                             for pin, tree in cell.outputs}
                    if list(shown) != ["QN"] or shown["QN"] != 1 - si:
                        raise CaptureError(f"scan flop {cell.name} does not show the inverse of SI at QN after a shift")
                    if si:
                        cell.stored_for_one = stored
            cell.checked_shift = True

        # Each SI must be driven, through buffers alone, by the flop before it
        self.link_problems = []
        for index, (_, _, _, flops) in sorted(self.chains.items()):
            previous = ("port", f"scan_in[{index}]")
            for position, name in enumerate(flops):
                source = self.buffered_source(self.instance_of[name]["pins"]["SI"][0])
                if source != previous:
                    self.link_problems.append(f"chain {index} position {position}: SI of {name} comes from "
                                              f"{self.describe_source(source)}, not {self.describe_source(previous)}")
                previous = ("flop", name)
            source = self.buffered_source(self.outputs["scan_out"][CHAINS - 1 - index])
            if source != previous:
                self.link_problems.append(f"scan_out[{index}] comes from {self.describe_source(source)}, "
                                          f"not {self.describe_source(previous)}")

    def buffered_source(self, net):
        inversions = 0
        while True:
            driver = self.driver[net]
            if driver[0] == "port":
                found = ("port", self.net_names[net])
                break
            record = self.instance_of[driver[1]]
            cell = record["type"]
            if cell.kind == "logic" and cell.sense is not None:
                inversions += cell.sense
                net = record["pins"][cell.inputs[0]][0]
                continue
            found = ("flop", record["name"]) if cell.kind == "flop" and driver[2] == "QN" else ("cell", record["name"])
            break
        if inversions % 2:
            return ("inverted",) + found
        return found

    @staticmethod
    def describe_source(source):
        if source[0] == "inverted":
            return "the inverse of " + Model.describe_source(source[1:])
        return source[1]

    # Evaluation

    def evaluate(self, values, state, mask, memories=None):
        """Settle every net from the inputs, the flop state and the register
        files' read words, then apply the asynchronous set and clear until
        nothing changes. Without memories the read data is unknown."""
        ones, zeros = values
        read_data = None
        if memories:
            read_data = [read_masks(memory["read"], record["type"].word_bits)
                         for record, memory in zip(self.memories, memories)]
        for _ in range(8):
            for position, record in enumerate(self.flops):
                one, zero = state[position]
                for pin, show in record["type"].shows:
                    nets = record["pins"].get(pin)
                    if nets:
                        ones[nets[0]], zeros[nets[0]] = show([(one, zero), (zero, one)], mask)
            for index, record in enumerate(self.memories):
                for bit, net in enumerate(record["bit_nets"]["rdata_out"]):
                    ones[net], zeros[net] = read_data[index][bit] if read_data else (0, 0)

            # A gate output is low while its clock is low and unknown otherwise
            for record in self.gates:
                out = record["pins"].get(record["type"].gated_pin)
                if out:
                    ones[out[0]] = 0
                    zeros[out[0]] = zeros[record["pins"]["CLK"][0]]
            for function, nets in self.program:
                function(ones, zeros, nets, mask)

            changed = False
            for position, record in enumerate(self.flops):
                forced = self.asynchronous(record, values, state[position], mask)
                if forced != state[position]:
                    state[position] = forced
                    changed = True
            if not changed:
                return
        raise CaptureError("the asynchronous set and clear do not settle")

    @staticmethod
    def pins_of(record, values, pins):
        ones, zeros = values
        return [(ones[record["pins"][pin][0]], zeros[record["pins"][pin][0]]) for pin in pins]

    def asynchronous(self, record, values, current, mask):
        cell = record["type"]
        if cell.clear is None and cell.preset is None:
            return current
        pins = self.pins_of(record, values, cell.data_pins)
        clear = cell.clear[0](pins, mask) if cell.clear else (0, mask)
        preset = cell.preset[0](pins, mask) if cell.preset else (0, mask)
        one, zero = current

        # Collect the outcomes that each pattern allows
        clear_low, clear_high = mask & ~clear[0], mask & ~clear[1]
        preset_low, preset_high = mask & ~preset[0], mask & ~preset[1]
        can_one = can_zero = 0
        neither = clear_low & preset_low
        can_one |= neither & ~zero
        can_zero |= neither & ~one
        can_zero |= clear_high & preset_low
        can_one |= clear_low & preset_high
        both = clear_high & preset_high
        if cell.both == "H":
            can_one |= both
        else:
            can_zero |= both
        return (can_one & ~can_zero & mask, can_zero & ~can_one & mask)

    def gate_enables(self, values, mask):
        """The value that each clock gate latches before a rising edge."""
        enables = []
        for record in self.gates:
            cell = record["type"]
            enables.append(cell.enable(self.pins_of(record, values, cell.enable_pins), mask))
        return enables

    def passes(self, record, enables, mask):
        return self.gates_pass(record["clock"][2], enables, mask)

    @staticmethod
    def gates_pass(gates, enables, mask):
        one, zero = mask, 0
        for gate in gates:
            gate_one, gate_zero = enables[gate]
            one &= gate_one
            zero |= gate_zero
        return one, zero

    def memory_edge(self, values, enables, memories, patterns):
        """Give every register file one rising edge of clk, as the project's
        models behave: where ren_in is high the read word takes the addressed
        row, or the inverse of wdata_in when wen_in writes that row at the same
        edge, and where wen_in is high the masked bits of the row are written.
        The read sees the rows before the write. Return the new states."""
        mask = (1 << patterns) - 1
        changed = []
        for record, memory in zip(self.memories, memories):
            cell = record["type"]
            full = (1 << cell.word_bits) - 1
            nets = record["bit_nets"]
            read_pass = pattern_bits(self.gates_pass(record["clock"]["rclk"], enables, mask), patterns)
            write_pass = pattern_bits(self.gates_pass(record["clock"]["wclk"], enables, mask), patterns)
            read_enable = pattern_bits((values[0][nets["ren_in"][0]], values[1][nets["ren_in"][0]]), patterns)
            write_enable = pattern_bits((values[0][nets["wen_in"][0]], values[1][nets["wen_in"][0]]), patterns)
            read_address = pattern_words(values, nets["raddr_in"], patterns)
            write_address = pattern_words(values, nets["waddr_in"], patterns)
            write_data = pattern_words(values, nets["wdata_in"], patterns)
            write_mask = pattern_words(values, nets["wmask_in"], patterns)
            address_mask = cell.rows - 1
            rows = list(memory["rows"])
            reads = list(memory["read"])
            causes = Counter()
            events = Counter()

            for pattern in range(patterns):
                old = memory["read"][pattern]
                address_one, address_zero = read_address[pattern]
                address = address_one if address_one | address_zero == address_mask else None
                target_one, target_zero = write_address[pattern]
                target = target_one if target_one | target_zero == address_mask else None
                data_one, data_zero = write_data[pattern]

                # Read port
                cause = None
                if read_pass[pattern] == 0 or read_enable[pattern] == 0:
                    new = old
                    cause = "no read and the earlier word unknown"
                    events["held"] += 1
                else:
                    if address is None:
                        fresh = (0, 0)
                        cause = "read address unknown"
                    else:
                        stored = memory["rows"][pattern][address]
                        inverse = (data_zero, data_one)
                        if write_enable[pattern] == 0 or (target is not None and target != address):
                            fresh = stored
                            cause = "stored word unknown"
                            events["read"] += 1
                        elif write_enable[pattern] == 1 and target == address:
                            fresh = inverse
                            cause = "written word unknown"
                            events["same row"] += 1
                        else:
                            fresh = merge(stored, inverse)
                            cause = "write to the read row unknown"
                    if read_pass[pattern] is None or read_enable[pattern] is None:
                        events["unsure"] += 1
                        new = merge(old, fresh)
                        if full & ~(fresh[0] | fresh[1]) == 0:
                            cause = "clock gate enable unknown" if read_pass[pattern] is None else "read enable unknown"
                    else:
                        new = fresh
                reads[pattern] = new
                unknown = full & ~(new[0] | new[1])
                if unknown:
                    causes[cause] += count_bits(unknown)

                # Write port
                if write_pass[pattern] == 0 or write_enable[pattern] == 0:
                    continue
                events["write"] += 1
                sure = write_pass[pattern] == 1 and write_enable[pattern] == 1 and target is not None
                if target is not None:
                    candidates = [target]
                else:
                    known = target_one | target_zero
                    candidates = [row for row in range(cell.rows) if row & known == target_one & known]
                pattern_rows = list(rows[pattern])
                for row in candidates:
                    written = select(write_mask[pattern], write_data[pattern], pattern_rows[row])
                    pattern_rows[row] = written if sure else merge(pattern_rows[row], written)
                rows[pattern] = pattern_rows
            changed.append({"rows": rows, "read": reads, "causes": causes, "events": events})
        return changed

    def edge(self, ports, values, state, mask, chain_too=True):
        """Give one rising edge of the clock ports and return each flop's pass masks."""
        enables = self.gate_enables(values, mask)
        updates = []
        reached = {}
        for position, record in enumerate(self.flops):
            if record["clock"][0] not in ports or record["clock"][1]:
                continue
            if not chain_too and "chain" in record:
                continue
            cell = record["type"]
            pass_one, pass_zero = self.passes(record, enables, mask)
            reached[position] = (pass_one, pass_zero)
            old_one, old_zero = state[position]
            inputs = self.pins_of(record, values, cell.data_pins) + [(old_one, old_zero), (old_zero, old_one)]
            new_one, new_zero = cell.next_state(inputs, mask)
            unsure = mask & ~(pass_one | pass_zero)
            one = (pass_one & new_one) | (pass_zero & old_one) | (unsure & new_one & old_one)
            zero = (pass_one & new_zero) | (pass_zero & old_zero) | (unsure & new_zero & old_zero)
            updates.append((position, (one, zero)))
        for position, value in updates:
            state[position] = value
        return reached, enables


# Register file words in three values

def pattern_bits(masks, patterns):
    """Split a net's masks into 1, 0 or None (unknown) for each pattern."""
    one, zero = masks
    return [1 if one >> pattern & 1 else 0 if zero >> pattern & 1 else None for pattern in range(patterns)]


def pattern_words(values, nets, patterns):
    """Gather the nets of a bus, bit 0 first, into a (ones, zeros) word for each pattern."""
    ones, zeros = values
    words = []
    for pattern in range(patterns):
        one = zero = 0
        for bit, net in enumerate(nets):
            one |= (ones[net] >> pattern & 1) << bit
            zero |= (zeros[net] >> pattern & 1) << bit
        words.append((one, zero))
    return words


def read_masks(words, width):
    """Turn one (ones, zeros) word for each pattern into the masks of each bit."""
    masks = []
    for bit in range(width):
        one = zero = 0
        for pattern, (word_one, word_zero) in enumerate(words):
            one |= (word_one >> bit & 1) << pattern
            zero |= (word_zero >> bit & 1) << pattern
        masks.append((one, zero))
    return masks


def merge(first, second):
    """Keep the bits on which two words agree."""
    return first[0] & second[0], first[1] & second[1]


def select(choice, chosen, other):
    """Take chosen where choice is 1 and other where it is 0, and agree where unknown."""
    unsure = ~(choice[0] | choice[1])
    return ((choice[0] & chosen[0]) | (choice[1] & other[0]) | (unsure & chosen[0] & other[0]),
            (choice[0] & chosen[1]) | (choice[1] & other[1]) | (unsure & chosen[1] & other[1]))


def register_file_contents(model, patterns, rng):
    """Draw every row and the read word of each register file for each pattern."""
    contents = []
    for record in model.memories:
        cell = record["type"]
        rows = [[rng.getrandbits(cell.word_bits) for _ in range(cell.rows)] for _ in range(patterns)]
        read = [rng.getrandbits(cell.word_bits) for _ in range(patterns)]
        contents.append({"rows": rows, "read": read})
    return contents


def known_memories(model, contents):
    """The register file states of the drawn contents, every bit known."""
    memories = []
    for record, drawn in zip(model.memories, contents):
        full = (1 << record["type"].word_bits) - 1
        memories.append({"rows": [[(word, full & ~word) for word in rows] for rows in drawn["rows"]],
                         "read": [(word, full & ~word) for word in drawn["read"]],
                         "causes": Counter(), "events": Counter()})
    return memories


# Patterns

def stimulus_for(model, patterns, rng):
    """Random values for every functional input, held for a whole pattern."""
    mask = (1 << patterns) - 1
    stimulus = {}
    for port, width in INPUTS:
        if port not in model.inputs or len(model.inputs[port]) != width:
            raise CaptureError(f"input {port} of the netlist is not {width} bits wide")
        if port == "rst_n":
            low = sum(1 << pattern for pattern in range(patterns) if pattern % RESET_EVERY == 1)
            stimulus[port] = [(mask & ~low, low)]
        elif port == "ring_rst_n":
            low = sum(1 << pattern for pattern in range(patterns) if pattern % RESET_EVERY == 2)
            stimulus[port] = [(mask & ~low, low)]
        else:
            bits = []
            for _ in range(width):
                one = rng.getrandbits(patterns)
                bits.append((one, mask & ~one))
            stimulus[port] = bits
    for port, value in HELD.items():
        stimulus[port] = [(mask, 0) if value else (0, mask)]
    stimulus["scan_en"] = [(0, mask)]
    stimulus["scan_in"] = [(0, 0)] * CHAINS
    missing = set(model.inputs) - set(stimulus)
    if missing:
        raise CaptureError(f"no stimulus for input {sorted(missing)[0]}")
    for port, bits in stimulus.items():
        if port not in model.inputs or len(model.inputs[port]) != len(bits):
            raise CaptureError(f"input {port} does not match the netlist")
    return stimulus


def apply(model, values, stimulus, changes=None):
    ones, zeros = values
    for port, bits in stimulus.items():
        if changes and port in changes:
            bits = changes[port]
        for net, (one, zero) in zip(model.inputs[port], bits):
            ones[net] = one
            zeros[net] = zero


def chain_state(record, value, mask):
    """The stored state of a scan flop that last shifted in value."""
    if record["type"].stored_for_one:
        return value, mask & ~value
    return mask & ~value, value


def run_capture(model, stimulus, loads, contents, patterns, changes=None):
    """Settle the flops outside the chains, give the last shift edge with the
    register files loaded, evaluate the outputs and give the two capture edges."""
    mask = (1 << patterns) - 1
    values = ([0] * len(model.net_names), [0] * len(model.net_names))
    state = [(0, 0)] * len(model.flops)

    # Shift with the chains unknown, so that the synchronizers follow the pins
    shifting = dict(changes or {})
    shifting["scan_en"] = [(mask, 0)]
    apply(model, values, stimulus, shifting)
    for _ in range(SETTLE_CYCLES):
        model.evaluate(values, state, mask)
        model.edge(PULSED, values, state, mask, chain_too=False)

    # Hold each chain one place short of its load. The bench shifts one
    # cycle more than the longest chain, so the last flop of every chain
    # holds a padding 0 that has passed length - 1 inverting flops.
    position_of = {record["name"]: position for position, record in enumerate(model.flops)}
    loaded = {}
    for index, (_, length, _, flops) in model.chains.items():
        for place, name in enumerate(flops):
            position = position_of[name]
            record = model.flops[position]
            loaded[position] = chain_state(record, loads[name], mask)
            if place + 1 < length:
                value = mask & ~loads[flops[place + 1]]
            else:
                value = mask if (length - 1) & 1 else 0
            state[position] = chain_state(record, value, mask)

    # Load the register files as the bench does, just before the last shift edge
    memories = known_memories(model, contents)
    scan_in = [(0, 0)] * CHAINS
    for index, (_, _, _, flops) in model.chains.items():
        first = loads[flops[0]]
        scan_in[CHAINS - 1 - index] = (first, mask & ~first)
    shifting["scan_in"] = scan_in
    apply(model, values, stimulus, shifting)
    model.evaluate(values, state, mask, memories)
    enables = model.gate_enables(values, mask)
    memories = model.memory_edge(values, enables, memories, patterns)
    model.edge(PULSED, values, state, mask)

    # The last shift edge must leave the load in every chain
    off_load = [model.flops[position]["name"] for position, value in loaded.items() if state[position] != value]
    for position, value in loaded.items():
        state[position] = value

    apply(model, values, stimulus, changes)
    model.evaluate(values, state, mask, memories)
    outputs = {port: [(values[0][net], values[1][net]) for net in bits] for port, bits in model.outputs.items()}
    before_clk = (list(values[0]), list(values[1]))
    enables = model.gate_enables(values, mask)
    after_clk = model.memory_edge(values, enables, memories, patterns)
    reached_clk, enables_clk = model.edge(("clk",), values, state, mask)
    model.evaluate(values, state, mask, after_clk)
    before_ring = (list(values[0]), list(values[1]))
    reached_ring, enables_ring = model.edge(("ring_clk",), values, state, mask)
    model.evaluate(values, state, mask, after_clk)
    reached = dict(reached_clk)
    reached.update(reached_ring)
    return {"outputs": outputs, "state": state, "reached": reached,
            "enables": {"clk": enables_clk, "ring_clk": enables_ring},
            "snapshots": {"clk": before_clk, "ring_clk": before_ring},
            "memories": memories, "memories_after_clk": after_clk, "off_load": off_load}


# Bench files

def bit_of(one, zero, pattern):
    if one >> pattern & 1:
        return "1"
    if zero >> pattern & 1:
        return "0"
    return "x"


def port_vector(model, values, layout, pattern):
    text = []
    for port, width in layout:
        bits = values[port]
        if len(bits) != width:
            raise CaptureError(f"port {port} of the netlist is not {width} bits wide")
        text.extend(bit_of(one, zero, pattern) for one, zero in bits)
    return "".join(text)


def captured_bits(model, result):
    """Map each chain flop to the masks of its captured value as a shifted bit."""
    captured = {}
    for position, record in enumerate(model.flops):
        if "chain" in record:
            one, zero = result["state"][position]
            captured[record["name"]] = (one, zero) if record["type"].stored_for_one else (zero, one)
    return captured


def write_bench_files(folder, model, chains, stimulus, loads, result, patterns):
    """Write the shift streams, the expected unloads and outputs, and the tables."""
    os.makedirs(folder, exist_ok=True)
    cycles = max(chain[1] for chain in chains.values()) + 1
    captured = captured_bits(model, result)

    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        for index in range(CHAINS):
            handle.write(f"{index} {chains[index][1]}\n")
    with open(os.path.join(folder, "flops.txt"), "w") as handle:
        for index in range(CHAINS):
            for position, name in enumerate(chains[index][3]):
                handle.write(f"{index} {position} {name}\n")
    with open(os.path.join(folder, "outputs.txt"), "w") as handle:
        for port, width in OUTPUTS:
            for bit in range(width - 1, -1, -1):
                handle.write(f"{port}[{bit}]\n" if width > 1 else f"{port}\n")

    with open(os.path.join(folder, "inputs.mem"), "w") as handle:
        for pattern in range(patterns):
            handle.write(port_vector(model, stimulus, INPUTS, pattern) + "\n")
    with open(os.path.join(folder, "outputs.mem"), "w") as handle:
        for pattern in range(patterns):
            handle.write(port_vector(model, result["outputs"], OUTPUTS, pattern) + "\n")

    # Load bit k of a chain enters k cycles before the load ends and is
    # inverted once by every flop that it passes
    expected_counts = {index: [0, 0] for index in range(CHAINS)}
    with open(os.path.join(folder, "shift.mem"), "w") as shift, \
            open(os.path.join(folder, "expect.mem"), "w") as expect:
        for phase in range(patterns + 1):
            for cycle in range(cycles):
                shift_bits = []
                expect_bits = []
                for index in range(CHAINS - 1, -1, -1):
                    length = chains[index][1]
                    flops = chains[index][3]
                    place = cycles - 1 - cycle
                    if phase < patterns and place < length:
                        value = (loads[flops[place]] >> phase & 1) ^ (place & 1)
                        shift_bits.append(str(value))
                    else:
                        shift_bits.append("0")
                    if phase > 0 and cycle < length:
                        one, zero = captured[flops[length - 1 - cycle]]
                        bit = bit_of(one, zero, phase - 1)
                        if bit == "x":
                            expected_counts[index][1] += 1
                        else:
                            expected_counts[index][0] += 1
                            bit = str(int(bit) ^ (cycle + 1) % 2)
                        expect_bits.append(bit)
                    else:
                        expect_bits.append("z")
                shift.write("".join(shift_bits) + "\n")
                expect.write("".join(expect_bits) + "\n")
    return cycles, expected_counts


def escaped(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def write_register_files(folder, model, contents, patterns, inverted=None):
    """Write the drawn words and a bench module that forces them into the
    register file models, every row and the read word, for one pattern at a
    time. inverted names a register file whose words the simulation gets
    inverted."""
    if inverted is not None and inverted not in {record["name"] for record in model.memories}:
        raise CaptureError(f"--invert-contents names {inverted}, which is no register file of the netlist")
    words = sum(record["type"].rows + 1 for record in model.memories)
    with open(os.path.join(folder, "register_files.mem"), "w") as handle:
        for pattern in range(patterns):
            for record, drawn in zip(model.memories, contents):
                full = (1 << record["type"].word_bits) - 1
                flip = full if record["name"] == inverted else 0
                digits = (record["type"].word_bits + 3) // 4
                for word in drawn["rows"][pattern] + [drawn["read"][pattern]]:
                    handle.write(f"{word ^ flip:0{digits}x}\n")

    # Force and release at once, so that each variable keeps the word until
    # the model's own always_ff writes it again
    lines = ["// Register file loads of the scan capture bench",
             "module scan_capture_register_files;", "",
             f"  logic [63:0] words [{words * patterns}];",
             "  logic [63:0] word;", "",
             "  task automatic read(string folder);",
             f"    $readmemh({{folder, \"/register_files.mem\"}}, words);",
             f"    if ($isunknown(words[{words * patterns - 1}])) $fatal(1, \"capture: %s/register_files.mem is short\", folder);",
             f"    $display(\"capture: %0d register file words read, {words} for each pattern\", {words * patterns});",
             "  endtask", "",
             "  task automatic load(int pattern);",
             "    int base;",
             f"    base = pattern * {words};"]
    offset = 0
    for record in model.memories:
        path = "scan_capture_tb.dut." + escaped(record["name"])
        width = record["type"].word_bits
        for row in range(record["type"].rows):
            lines.append(f"    word = words[base + {offset}];")
            lines.append(f"    force {path}.mem[{row}] = word[{width - 1}:0];")
            lines.append(f"    release {path}.mem[{row}];")
            offset += 1
        lines.append(f"    word = words[base + {offset}];")
        lines.append(f"    force {path}.rdata_out = word[{width - 1}:0];")
        lines.append(f"    release {path}.rdata_out;")
        offset += 1
    lines += ["  endtask", "", "endmodule", ""]
    target = os.path.join(folder, "register_files.sv")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return target, words


# A tied gate

def tie_gate(netlist_text, model, flop, value, target):
    """Copy the simulated netlist with the cell that drives a flop's D tied to a constant."""
    record = model.instance_of.get(flop)
    if record is None or record["type"].kind != "flop":
        raise CaptureError(f"--tie names {flop}, which is no flop of the netlist")
    net = record["pins"]["D"][0]
    driver = model.driver[net]
    if driver[0] != "cell":
        raise CaptureError(f"D of {flop} comes from a port")
    gate = driver[1]

    # Take a tie cell of the netlist, on its RVT model as in the simulated copy
    ties = {cell.constant: (netlist_sim.FLAVOUR.sub("_ASAP7_75t_R", name), cell.outputs[0][0])
            for name, cell in model.types.items() if cell.kind == "logic" and cell.constant is not None}
    if value not in ties:
        raise CaptureError(f"no tie cell for {value} in the netlist")
    written_gate = gate if re.match(r"^[A-Za-z_][\w$]*$", gate) else "\\" + gate
    pattern = re.compile(r"^ (\S+) " + re.escape(written_gate) + r" +\(.*?\);\n", re.M | re.S)
    found = list(pattern.finditer(netlist_text))
    if len(found) != 1:
        raise CaptureError(f"cell {gate} is found {len(found)} times in the simulated netlist")

    # Escaped names keep their backslash and need a space before the bracket
    name = model.net_names[net]
    written = name + " " if name.startswith("\\") else name
    master, pin = ties[value]
    replacement = f" {master} {written_gate} (.{pin}({written}));\n"
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(netlist_text[:found[0].start()] + replacement + netlist_text[found[0].end():])
    return gate, model.instance_of[gate]["type"].name, name.lstrip("\\")


# Reasons

def register_of(name):
    """Strip the bit indices and the synthesis suffix from a flop name."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(^|\.)_\d+_$", r"\1(unnamed)", name)
    name = re.sub(r"^spare_[a-z0-9]+_", "spare_*_", name)
    name = re.sub(r"^(spare_\*_[a-z0-9]+)_\d+$", r"\1_*", name)
    return name


def count_bits(value):
    return bin(value).count("1")


class Explainer:
    """Work out why a flop never captured both values."""

    def __init__(self, model, result, patterns, sensitivity):
        self.model = model
        self.result = result
        self.mask = (1 << patterns) - 1
        self.sensitivity = sensitivity
        self.memo = {"clk": {}, "ring_clk": {}}

        # Settle the netlist with every input and flop unknown to find the ties
        self.free = ([0] * model.size, [0] * model.size)
        model.evaluate(self.free, [(0, 0)] * len(model.flops), 1)
        self.unknown_after_clk = set()
        for position, record in enumerate(model.flops):
            if record["clock"][0] == "clk" and not record["clock"][1]:
                one, zero = result["state"][position]
                if self.mask & ~(one | zero):
                    self.unknown_after_clk.add(record["name"])

    def unknown_sources(self, net, snapshot):
        """Name what makes a net unknown: register files, flops, ports."""
        memo = self.memo[snapshot]
        ones, zeros = self.result["snapshots"][snapshot]
        mask = self.mask
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if not mask & ~(ones[current] | zeros[current]):
                memo[current] = frozenset()
                stack.pop()
                continue
            driver = self.model.driver[current]
            if driver[0] == "port":
                memo[current] = frozenset({f"input {driver[1]}"})
                stack.pop()
                continue
            record = self.model.instance_of[driver[1]]
            cell = record["type"]
            if cell.kind == "memory":
                memo[current] = frozenset({self.read_data_source(record, snapshot)})
                stack.pop()
            elif cell.kind == "flop":
                memo[current] = frozenset({self.flop_source(record)})
                stack.pop()
            elif cell.kind == "gate":
                memo[current] = frozenset({f"clock gate {register_of(record['name'])}"})
                stack.pop()
            else:
                inputs = [record["pins"][pin][0] for pin in cell.inputs]
                missing = [net for net in inputs if net not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[current] = frozenset().union(*(memo[net] for net in inputs))
                stack.pop()
        return memo[net]

    def read_data_source(self, record, snapshot):
        text = f"register file read data ({register_of(record['name'])}"
        if snapshot == "clk":
            index = self.model.memories.index(record)
            causes = sorted(self.result["memories"][index]["causes"])
            if causes:
                text += ", " + " or ".join(causes)
        else:
            text += " after the clk edge"
        return text + ")"

    def flop_source(self, record):
        port = record["clock"][0]
        if port == "tck":
            return "test access port flops that tck never clocks"
        if "chain" in record and record["name"] in self.unknown_after_clk:
            return "flops that take an unknown value at the clk edge"
        return f"flop {register_of(record['name'])}"

    def tied(self, record, pins):
        ones, zeros = self.free
        return all(ones[record["pins"][pin][0]] | zeros[record["pins"][pin][0]] for pin in pins)

    def holders(self, position, kind, gate=None):
        """Name the held pins that, set unknown, free a constant."""
        found = []
        for pin, other in self.sensitivity.items():
            if kind == "gate":
                one, zero = other["enables"][self.model.flops[position]["clock"][0]][gate]
                if one or self.mask & ~(one | zero):
                    found.append(pin)
            else:
                old_one, old_zero = self.result["state"][position]
                one, zero = other["state"][position]
                if (one, zero) != (old_one, old_zero):
                    found.append(pin)
        return found

    def unknown_cause(self, position):
        """Name what leaves a flop's captured value unknown."""
        record = self.model.flops[position]
        port = record["clock"][0]
        pass_one, pass_zero = self.result["reached"].get(position, (0, self.mask))
        one, zero = self.result["state"][position]
        unknown = self.mask & ~(one | zero)
        causes = set(self.unknown_sources(record["pins"]["D"][0], port))
        if unknown & ~(pass_one | pass_zero):
            causes.add("clock gate enable unknown")
        return ", ".join(sorted(causes)) or "no source found"

    def explain(self, position, reached):
        record = self.model.flops[position]
        mask = self.mask
        pass_one, pass_zero = reached
        port = record["clock"][0]
        if not pass_one:
            enables = self.result["enables"][port]
            gates = record["clock"][2]
            closed = [gate for gate in gates if enables[gate][1] == mask]
            if closed:
                gate = closed[0]
                name = register_of(self.model.gates[gate]["name"])
                held = self.holders(position, "gate", gate)
                reason = f"clock gate {name} closed in every pattern"
                if held:
                    reason += f", held by {' and '.join(held)}"
                elif self.tied(self.model.gates[gate], self.model.gates[gate]["type"].enable_pins):
                    reason += ", its enable tied in the netlist"
                else:
                    reason += ", no held pin or tie behind it, so the random patterns never set the other value"
                return reason
            if pass_zero:
                return "clock gate closed or its enable unknown in every pattern"
            return "clock gate enable unknown in every pattern"

        one, zero = self.result["state"][position]
        if not (pass_one & (one | zero)):
            data = record["pins"]["D"][0]
            sources = sorted(self.unknown_sources(data, port))
            return "input unknown whenever clocked, from " + (", ".join(sources) or "no source found")
        if not (pass_one & one) or not (pass_one & zero):
            held = self.holders(position, "state")
            reason = "input constant whenever clocked"
            if held:
                reason += f", held by {' and '.join(held)}"
            elif self.tied(record, ["D"]):
                reason = TIED_INPUT
            elif pass_one & ~(one | zero):
                data = record["pins"]["D"][0]
                sources = sorted(self.unknown_sources(data, port))
                reason += ", unknown in the other patterns, from " + (", ".join(sources) or "no source found")
            elif pass_zero:
                reason += ", clock gate closed in the other patterns"
            else:
                reason += ", no held pin or tie behind it, so the random patterns never set the other value"
            return reason
        return "captured both values but a compare failed"


def outside_reason(model, record, result, mask):
    """Say why a flop is on no chain."""
    port, falling, _ = record["clock"]
    cell = record["type"]
    if port == "tied":
        source = model.buffered_source(record["pins"]["D"][0])
        tied = source[0] == "cell" and model.instance_of[source[1]]["type"].constant is not None
        if record["name"].startswith("spare_") and tied:
            return "spare flop, clock and D tied"
        return None
    if port == "tck":
        position = model.flops.index(record)
        one, zero = result["state"][position]
        edge = "falling edge of tck" if falling else "tck"
        if cell.clear or cell.preset:
            if one | zero == mask:
                return f"test access port on {edge}, held in reset by trst_n"
            return f"test access port on {edge}, reset by trst_n but unknown"
        return f"test access port on {edge}, never clocked while tck is held low"
    source = model.buffered_source(record["pins"]["D"][0])
    while source[0] in ("inverted", "flop"):
        if source[0] == "inverted":
            source = source[1:]
            continue
        inner = model.instance_of[source[1]]
        if "chain" in inner:
            break
        source = model.buffered_source(inner["pins"]["D"][0])
    if source[0] == "port" and source[1] in ("rst_n", "ring_rst_n", "trst_n"):
        return f"reset synchronizer of {source[1]} on {port}"
    return None


# The run

def default_liberty():
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files.append(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"))
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = [name for name in sorted(os.listdir(LIBERTY_DIR)) if
                     re.match(rf"asap7sc7p5t_{group}_{flavour}_SS_nldm_\d+\.lib\.gz$", name)] \
                if os.path.isdir(LIBERTY_DIR) else []
            if len(found) != 1:
                raise CaptureError(f"no single {group} {flavour} SS Liberty file in {LIBERTY_DIR}")
            files.append(os.path.join(LIBERTY_DIR, found[0]))
    files += [os.path.join(LIBERTY_DIR, "fakeregfile_128x64.lib"), os.path.join(LIBERTY_DIR, "fakeregfile_64x64.lib")]
    return files


def swap_flops(chains, text, folder, source):
    """Swap two neighbouring flops of one chain and write the changed list."""
    match = re.match(r"^(\d+):(\d+)$", text)
    if not match:
        raise CaptureError(f"--swap takes CHAIN:POSITION, not {text}")
    index, position = int(match.group(1)), int(match.group(2))
    if index not in chains or not 0 <= position < chains[index][1] - 1:
        raise CaptureError(f"--swap {text} is outside the chains")
    flops = chains[index][3]
    flops[position], flops[position + 1] = flops[position + 1], flops[position]
    target = os.path.join(folder, "scan_chains_swapped.txt")
    with open(source) as handle:
        lines = handle.readlines()
    current = None
    seen = 0
    with open(target, "w") as handle:
        for line in lines:
            if line.startswith("chain "):
                current = int(line.split()[1])
                seen = 0
                handle.write(line)
            elif line.startswith("  ") and current == index:
                handle.write(f"  {flops[seen]}\n")
                seen += 1
            else:
                handle.write(line)
    return flops[position + 1], flops[position], target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist prepared for simulation")
    parser.add_argument("chains", help="chain list written by the stitching stage")
    parser.add_argument("--netlist", dest="original", required=True, help="layout netlist that the model reads")
    parser.add_argument("--out", required=True, help="work and log folder")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed to the simulation")
    parser.add_argument("--liberty", nargs="+", help="Liberty files of the cells, by default the kit's SS files")
    parser.add_argument("--tie", metavar="FLOP=VALUE",
                        help="simulate a copy of the netlist with the cell in front of FLOP's D tied to VALUE")
    parser.add_argument("--swap", metavar="CHAIN:POSITION",
                        help="swap the flop at POSITION of CHAIN with the next one in the chain list")
    parser.add_argument("--invert-contents", metavar="REGISTER_FILE",
                        help="load the inverted words into REGISTER_FILE in the simulation alone")
    args = parser.parse_args()
    lines = []
    problems = []
    start = time.time()
    folder = os.path.abspath(args.out)

    try:
        if not 1 <= args.patterns <= 1024:
            raise CaptureError(f"{args.patterns} patterns is outside 1 to 1024")
        os.makedirs(folder, exist_ok=True)
        for path in (args.netlist, args.chains, args.original, BENCH, netlist_sim.SIMULATOR_HOOK):
            if not os.path.exists(path):
                raise CaptureError(f"missing file {path}")

        # Read the chains, swapped if asked
        log(lines, f"scan_capture: chain list {args.chains}")
        chains = read_chain_list(args.chains)
        if args.swap:
            first, second, written = swap_flops(chains, args.swap, folder, args.chains)
            log(lines, f"scan_capture: chain list with {first} and {second} swapped, written to {written}")
        check_chain_list(chains, args.netlist)

        # Build the model from the layout netlist and the Liberty
        log(lines, f"scan_capture: reading {args.original}")
        netlist = Netlist(args.original)
        liberty_files = args.liberty or default_liberty()
        log(lines, f"scan_capture: reading {len(liberty_files)} Liberty files")
        masters = {master for master, _, _ in netlist.instances}
        liberty = read_liberty(liberty_files, masters)
        model = Model(netlist, liberty, chains)
        scan_flops = [record for record in model.flops if "chain" in record]
        log(lines, f"scan_capture: {len(netlist.instances)} cells, {len(model.flops)} flops "
                   f"({len(scan_flops)} on chains), {len(model.gates)} clock gates, "
                   f"{len(model.memories)} register files, model built in {time.time() - start:.0f} s")
        for problem in model.link_problems[:5]:
            log(lines, f"scan_capture: {problem}")
        if model.link_problems:
            problems.append(f"{len(model.link_problems)} chain links differ from the netlist")

        # Patterns and expected values
        rng = random.Random(args.seed)
        patterns = args.patterns
        mask = (1 << patterns) - 1
        stimulus = stimulus_for(model, patterns, rng)
        loads = {}
        for index in range(CHAINS):
            for name in chains[index][3]:
                loads[name] = rng.getrandbits(patterns)
        reset_patterns = {port: [pattern for pattern in range(patterns) if stimulus[port][0][1] >> pattern & 1]
                          for port in ("rst_n", "ring_rst_n")}
        log(lines, f"scan_capture: {patterns} patterns from seed {args.seed}, rst_n low in patterns "
                   f"{reset_patterns['rst_n'] or 'none'}, ring_rst_n low in {reset_patterns['ring_rst_n'] or 'none'}")
        contents = register_file_contents(model, patterns, rng)
        result = run_capture(model, stimulus, loads, contents, patterns)
        sensitivity = {}
        for pin in HOLDERS:
            sensitivity[pin] = run_capture(model, stimulus, loads, contents, patterns, {pin: [(0, 0)]})
        log(lines, f"scan_capture: expected values ready after {time.time() - start:.0f} s")
        if result["off_load"]:
            problems.append(f"the model's last shift edge leaves {len(result['off_load'])} chain flops off their load, "
                            f"such as {result['off_load'][0]}")

        # Read data that the last shift edge leaves in the register files
        read_bits = sum(record["type"].word_bits for record in model.memories) * patterns
        read_unknown = Counter()
        for record, memory in zip(model.memories, result["memories"]):
            for cause, count in memory["causes"].items():
                read_unknown[(register_of(record["name"]), cause)] += count
        log(lines, f"scan_capture: {len(model.memories)} register files loaded before the last shift edge, "
                   f"{read_bits - sum(read_unknown.values())} of {read_bits} read data bits known at capture")
        for (register, cause), count in sorted(read_unknown.items(), key=lambda item: (-item[1], item[0])):
            log(lines, f"{count:>6}  {register}: {cause}")
        for edge, memories in (("last shift", result["memories"]), ("clk capture", result["memories_after_clk"])):
            events = sum((memory["events"] for memory in memories), Counter())
            log(lines, f"scan_capture: at the {edge} edge the {len(model.memories)} register files in "
                       f"{patterns} patterns read a stored row {events['read']} times, the row written at the same "
                       f"edge {events['same row']} times, held the read word {events['held']} times and were unsure "
                       f"{events['unsure']} times, and wrote {events['write']} times")

        cycles, expected_counts = write_bench_files(folder, model, chains, stimulus, loads, result, patterns)
        loads_file, words = write_register_files(folder, model, contents, patterns, args.invert_contents)
        log(lines, f"scan_capture: {words} register file words for each pattern in {loads_file}"
                   + (f", {args.invert_contents} inverted in the simulation" if args.invert_contents else ""))

        # Simulate the good netlist, or a copy with one gate tied
        simulated = args.netlist
        if args.tie:
            match = re.match(r"^(.+)=([01])$", args.tie)
            if not match:
                raise CaptureError(f"--tie takes FLOP=0 or FLOP=1, not {args.tie}")
            with open(args.netlist, encoding="utf-8") as handle:
                text = handle.read()
            simulated = os.path.join(folder, "netlist_tied.v")
            gate, master, net = tie_gate(text, model, match.group(1), int(match.group(2)), simulated)
            log(lines, f"scan_capture: {gate} ({master}) in front of {match.group(1)} tied to {match.group(2)} "
                       f"on net {net}, in {simulated}")
        for stale in ("mismatches.txt", "sim.log"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        log(lines, f"scan_capture: simulating {simulated}, {patterns + 1} shifts of {cycles} cycles at "
                   f"{SHIFT_PERIOD_NS:g} ns, log in {os.path.join(folder, 'sim.log')}")
        code, sim_lines, seconds = netlist_sim.simulate(
            "scan_capture_tb", [simulated, *netlist_sim.REGISTER_FILE_MODELS, loads_file, BENCH],
            [f"+dir={folder}", f"+patterns={patterns}", f"+cycles={cycles}", f"+period_ns={SHIFT_PERIOD_NS}"],
            os.path.join(folder, "sim.log"), args.threads, args.timeout)
    except (OSError, CaptureError, netlist_sim.SimulationError) as error:
        log(lines, f"scan_capture: FAIL, {error}")
        write_report(args.out, lines)
        return 1

    # Read the bench's report
    results = {}
    outputs = None
    for line in sim_lines:
        match = RESULT_LINE.match(line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        match = OUTPUT_LINE.match(line)
        if match:
            outputs = tuple(int(value) for value in match.groups())
        match = UNLOAD_LINE.match(line)
        if " reads " in line or (match and int(match.group(1)) % 8 == 7):
            log(lines, line)
    verdict = next((line for line in reversed(sim_lines) if line.startswith("CAPTURE ")), "")
    log(lines, f"scan_capture: simulation took {seconds:.0f} s, exit {code}, verdict: {verdict or 'none'}")
    if code != 0:
        problems.append(f"the simulator exited with {code}")
        for line in sim_lines[-5:]:
            log(lines, f"  {line}")
    if verdict != "CAPTURE PASS":
        problems.append(verdict or "no verdict from the bench")
    if sorted(results) != list(range(CHAINS)) or outputs is None:
        problems.append("the bench reported no result for some chains or the outputs")

    # Per-bit mismatches
    mismatched = defaultdict(int)
    record_path = os.path.join(folder, "mismatches.txt")
    if os.path.exists(record_path):
        with open(record_path) as handle:
            for line in handle:
                match = MISMATCH_RECORD.match(line.strip())
                if not match:
                    problems.append("unparsed line in the mismatch record")
                    break
                pattern, index, position = (int(value) for value in match.groups()[:3])
                if index >= 0:
                    mismatched[chains[index][3][position]] |= 1 << pattern
    else:
        problems.append("the bench wrote no mismatch record")

    # Chains and outputs
    log(lines)
    log(lines, f"{'chain':>5} {'clock':<8} {'flops':>5} {'observed':>8} {'compared':>9} {'unknown':>8} {'mismatches':>10}")
    totals = [0, 0, 0, 0, 0]
    for index in range(CHAINS):
        clock, length = chains[index][0], chains[index][1]
        observed, compared, unknown, failures = results.get(index, (0, 0, 0, 0))
        log(lines, f"{index:>5} {clock:<8} {length:>5} {observed:>8} {compared:>9} {unknown:>8} {failures:>10}")
        for slot, value in enumerate((length, observed, compared, unknown, failures)):
            totals[slot] += value
        if index in results and (compared, unknown) != tuple(expected_counts[index]):
            problems.append(f"chain {index}: the bench compared {compared} bits with {unknown} unknown, "
                            f"the model expects {expected_counts[index][0]} and {expected_counts[index][1]}")
    log(lines, f"{'all':>5} {'':<8} {totals[0]:>5} {totals[1]:>8} {totals[2]:>9} {totals[3]:>8} {totals[4]:>10}")
    if totals[2] == 0:
        problems.append("no chain bit was compared")
    expected_outputs = [0, 0]
    for port, bits in result["outputs"].items():
        if port in dict(OUTPUTS):
            for one, zero in bits:
                expected_outputs[0] += count_bits(one | zero)
                expected_outputs[1] += count_bits(mask & ~(one | zero))
    if outputs is not None:
        log(lines, f"scan_capture: outputs {outputs[0]} bits compared, {outputs[1]} unknown, {outputs[2]} mismatches")
        if list(outputs[:2]) != expected_outputs:
            problems.append(f"the bench compared {outputs[0]} output bits with {outputs[1]} unknown, "
                            f"the model expects {expected_outputs[0]} and {expected_outputs[1]}")

    # Flops that captured both values, and why the others did not
    explainer = Explainer(model, result, patterns, sensitivity)
    captured = captured_bits(model, result)
    both = 0
    groups = Counter()
    for position, record in enumerate(model.flops):
        if "chain" not in record:
            continue
        reached = result["reached"][position]
        one, zero = captured[record["name"]]
        good = reached[0] & ~mismatched.get(record["name"], 0)
        if good & one and good & zero:
            both += 1
            continue
        reason = explainer.explain(position, reached)
        groups[(register_of(record["name"]), reason)] += 1
    log(lines)
    log(lines, f"scan_capture: {both} of {len(scan_flops)} scan flops captured both values, "
               f"{len(scan_flops) - both} in {len(groups)} groups did not")
    for (register, reason), count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        log(lines, f"{count:>6}  {register}: {reason}")

    # Unloaded bits and outputs that the model leaves unknown
    unknown_groups = Counter()
    for position, record in enumerate(model.flops):
        if "chain" in record:
            one, zero = result["state"][position]
            count = count_bits(mask & ~(one | zero))
            if count:
                unknown_groups[(register_of(record["name"]), explainer.unknown_cause(position))] += count
    for port, bits in result["outputs"].items():
        for index, (one, zero) in enumerate(bits):
            count = count_bits(mask & ~(one | zero))
            if count and port in dict(OUTPUTS):
                net = model.outputs[port][index]
                sources = sorted(explainer.unknown_sources(net, "clk"))
                unknown_groups[(f"output {port}", ", ".join(sources) or "no source found")] += count
    log(lines)
    log(lines, f"scan_capture: {sum(unknown_groups.values())} unloaded and output bits unknown, "
               f"in {len(unknown_groups)} groups")
    for (register, cause), count in sorted(unknown_groups.items(), key=lambda item: (-item[1], item[0])):
        log(lines, f"{count:>6}  {register}: {cause}")

    # A register whose input the netlist ties serves no function
    tied = sum(count for (_, reason), count in groups.items() if reason == TIED_INPUT)
    if tied:
        problems.append(f"{tied} scan flops hold a constant, their input tied in the netlist")

    # Flops on no chain
    outside = Counter()
    for record in model.flops:
        if "chain" in record:
            continue
        reason = outside_reason(model, record, result, mask)
        if reason is None:
            problems.append(f"flop {record['name']} is on no chain and is no reset synchronizer or test access port flop")
            reason = "on no chain, no reset synchronizer"
        outside[(register_of(record["name"]), reason)] += 1
    log(lines)
    log(lines, f"scan_capture: {sum(outside.values())} flops on no chain")
    for (register, reason), count in sorted(outside.items(), key=lambda item: (-item[1], item[0])):
        log(lines, f"{count:>6}  {register}: {reason}")

    log(lines)
    log(lines, f"scan_capture: {time.time() - start:.0f} s in all, {seconds:.0f} s of simulation")
    if problems:
        log(lines, f"scan_capture: FAIL, {'; '.join(problems[:4])}")
        write_report(args.out, lines)
        return 1
    log(lines, f"scan_capture: PASS, {patterns} patterns, {totals[2]} chain bits and {outputs[0]} output bits "
               f"compared with no mismatch, {totals[3] + outputs[1]} unknown, {both} of {len(scan_flops)} "
               f"scan flops captured both values")
    write_report(args.out, lines)
    return 0


def write_report(folder, lines):
    try:
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"scan_capture: FAIL, report not written: {error}")


if __name__ == "__main__":
    sys.exit(main())
