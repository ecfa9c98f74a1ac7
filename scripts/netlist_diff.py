#!/usr/bin/env python3
"""Structural difference of two flat gate-level netlists."""

import argparse
import collections
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
MACRO_OUTPUTS = re.compile(r"^(rd_out|R0_rd_out|Q|QA|QB|dout)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.assigns = []
        self.read(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"netlist_diff: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeregfile"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise SystemExit(f"netlist_diff: {path}: expected one flat module, found {len(modules)}")
        body = text[text.index(";", text.index("module")) + 1:text.index("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                for name in self.declared_names(words[1]):
                    self.ports[name] = keyword
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement.strip())
                if not match:
                    raise SystemExit(f"netlist_diff: {path}: can't read '{statement.strip()[:80]}'")
                self.assigns.append(match.groups())
            else:
                match = re.fullmatch(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement.strip(), re.S)
                if not match:
                    raise SystemExit(f"netlist_diff: {path}: can't read '{statement.strip()[:80]}'")
                master, name, connections = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                    if net:
                        pins[pin] = self.net_name(net)
                self.cells[self.net_name(name)] = (master, pins)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.split(r"(;)", body):
            if token == ";":
                yield "".join(statement)
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def declared_names(text):
        text = re.sub(r"\[[^\]]*\]", "", text)
        return [Netlist.net_name(name) for name in text.replace(",", " ").split()]

    @staticmethod
    def net_name(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG", "fakeregfile"))


def cell_function(master):
    """AND4x1_ASAP7_75t_R and AND4x2_ASAP7_75t_SL compute the same function."""
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_\w+$", "", master)


kind = str


def signatures(netlist):
    """Give every net a hash of the logic that drives it, cut at registers
    and ports, which keep their names."""
    alias = dict((left, right) for left, right in netlist.assigns)
    signature = {}

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    def leaf(net):
        if re.fullmatch(r"1'b[01]|1'h[01]", net):
            return "constant " + net[-1]
        if net in netlist.ports:
            return "port " + net
        return None

    def net_signature(start):
        stack = [resolve(start)]
        while stack:
            net = stack[-1]
            if net in signature:
                stack.pop()
                continue
            value = leaf(net)
            if value is None and net not in netlist.driver:
                value = "undriven " + net
            if value is None:
                cell, pin = netlist.driver[net]
                master, pins = netlist.cells[cell]
                if is_register(master):
                    value = f"register {cell} {pin}"
                else:
                    inputs = []
                    missing = []
                    for input_pin, input_net in sorted(pins.items()):
                        if Netlist.is_output(master, input_pin):
                            continue
                        input_net = resolve(input_net)
                        if input_net not in signature and leaf(input_net) is None:
                            missing.append(input_net)
                        inputs.append((input_pin, input_net))
                    if missing:
                        stack.extend(missing)
                        continue
                    parts = [kind(master), pin] + [f"{p}={signature.get(n) or leaf(n)}" for p, n in inputs]
                    value = "gate " + hashlib.sha1(" ".join(parts).encode()).hexdigest()
            signature[net] = value
            stack.pop()
        return signature[resolve(start)]

    gates = {}
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            continue
        outputs = [net for pin, net in pins.items() if Netlist.is_output(master, pin)]
        gates[name] = tuple(net_signature(net) for net in outputs)
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_register(master):
            continue
        registers[name] = (master, tuple((pin, net_signature(net)) for pin, net in sorted(pins.items())
                                         if not Netlist.is_output(master, pin)))
    outputs = {port: net_signature(port) for port, kind in netlist.ports.items() if kind == "output"}
    return gates, registers, outputs


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def fanout_registers(netlist, gates):
    """Name the registers and outputs that each gate reaches."""
    reached = {}
    for gate in gates:
        found = set()
        stack = [gate]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master, pins = netlist.cells[cell]
            for pin, net in pins.items():
                if not Netlist.is_output(master, pin):
                    continue
                if net in netlist.ports:
                    found.add("output " + net)
                for load, load_pin in netlist.loads.get(net, []):
                    load_master = netlist.cells[load][0]
                    if is_register(load_master):
                        found.add(f"{load}/{load_pin}")
                    else:
                        stack.append(load)
        reached[gate] = found
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--max-listed", type=int, default=200)
    parser.add_argument("--by-function", action="store_true",
                        help="match gates by function, whatever their drive and threshold voltage")
    args = parser.parse_args()
    if args.by_function:
        global kind
        kind = cell_function

    print(f"netlist_diff: reading {args.old}")
    old = Netlist(args.old)
    print(f"netlist_diff: reading {args.new}")
    new = Netlist(args.new)
    old_gates, old_registers, old_outputs = signatures(old)
    new_gates, new_registers, new_outputs = signatures(new)
    print(f"old: {len(old.cells)} cells, {len(old_registers)} registers; "
          f"new: {len(new.cells)} cells, {len(new_registers)} registers")

    # Registers and outputs by name
    only_old = sorted(set(old_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(old_registers))
    changed_registers = sorted(name for name in set(old_registers) & set(new_registers)
                               if old_registers[name] != new_registers[name])
    changed_outputs = sorted(port for port in set(old_outputs) & set(new_outputs)
                             if old_outputs[port] != new_outputs[port])

    # Gates by the logic that they compute
    old_count = collections.Counter(old_gates.values())
    new_count = collections.Counter(new_gates.values())
    removed = []
    added = []
    used = collections.Counter()
    for name in sorted(old_gates):
        key = old_gates[name]
        used[key] += 1
        if used[key] > new_count[key]:
            removed.append(name)
    used = collections.Counter()
    for name in sorted(new_gates):
        key = new_gates[name]
        used[key] += 1
        if used[key] > old_count[key]:
            added.append(name)

    print(f"registers only in old: {len(only_old)}")
    for name in only_old[:args.max_listed]:
        print(f"  {name}")
    print(f"registers only in new: {len(only_new)}")
    for name in only_new[:args.max_listed]:
        print(f"  {name}")
    print(f"registers whose inputs differ: {len(changed_registers)}")
    for name in changed_registers[:args.max_listed]:
        old_master, old_inputs = old_registers[name]
        new_master, new_inputs = new_registers[name]
        pins = [pin for (pin, value), (_, other) in zip(old_inputs, new_inputs) if value != other]
        detail = f"{old_master} -> {new_master}" if old_master != new_master else ", ".join(pins)
        print(f"  {name} ({detail})")
    print(f"outputs whose logic differs: {len(changed_outputs)}")
    for port in changed_outputs[:args.max_listed]:
        print(f"  {port}")

    for title, netlist, gates in (("gates only in old", old, removed), ("gates only in new", new, added)):
        print(f"{title}: {len(gates)}")
        by_unit = collections.Counter(unit_of(name) for name in gates)
        for unit, count in sorted(by_unit.items()):
            print(f"  unit {unit}: {count}")
        reached = fanout_registers(netlist, gates)
        for name in gates[:args.max_listed]:
            master = netlist.cells[name][0]
            targets = sorted(reached[name])
            shown = ", ".join(targets[:4]) + (f" and {len(targets) - 4} more" if len(targets) > 4 else "")
            print(f"  {name} {master} -> {shown}")

    differs = only_old or only_new or changed_registers or changed_outputs or removed or added
    print("netlist_diff: " + ("the netlists differ" if differs else "the netlists are equal"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
