#!/usr/bin/env python3
"""Functional ECO of the routed layout: the database edits that bring the patched RTL into it.

Both the patched synthesized netlist and the layout's netlist are simulated with the same random
values on every register output, input port and tie, 65,536 patterns at once, so that each net
gets a signature. An input of a register or clock gate in the patched units whose signature
differs from the layout's has a changed cone. Its cone is copied from the patched netlist, but a
net whose signature some layout net already has (and that is neither almost always 0 nor almost
always 1) is taken from the layout instead, so that only logic that really changed is added.
Layout gates that then feed nothing are removed. Registers and clock gates that the layout lacks
are added. The equivalence check of sign-off proves the result against the patched netlist.
"""

import argparse
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s{}]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def cell_key(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def liberty_functions(paths):
    """Output pins of each cell with their functions, from Liberty; sequential cells have none."""
    functions = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = cell_key(match.group(1))
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions, outputs


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    bits = NET.findall(net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif net.strip():
                    pins[pin] = plain(net)
            self.cells[name] = cell
            self.pins[name] = pins
            cell_outputs = outputs.get(cell_key(cell))
            if cell_outputs is None:
                sys.exit(f"eco: no Liberty view of {cell}")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, cell in self.cells.items():
            if SEQUENTIAL.match(cell):
                self.registers[base_register(name)] = name
        self.outputs_of = outputs

    def is_input(self, name, pin):
        return re.sub(r"\[\d+\]$", "", pin) not in self.outputs_of[cell_key(self.cells[name])]


def leaf_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.value = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("open", net)
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if TIE.match(cell):
            return ("tie", cell[3:5])
        if SEQUENTIAL.match(cell):
            return ("register", base_register(name), pin)
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "tie":
                    self.value[current] = MASK if leaf[1] == "HI" else 0
                elif leaf[0] == "open":
                    sys.exit(f"eco: net {current} has no driver")
                else:
                    self.value[current] = leaf_value(repr(leaf))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = {p: n for p, n in self.netlist.pins[name].items() if self.netlist.is_input(name, p)}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (cell_key(self.netlist.cells[name]), pin)
            if key not in self.compiled:
                if key not in self.functions:
                    sys.exit(f"eco: no function for {key}")
                self.compiled[key] = compile_function(self.functions[key])
            names, code = self.compiled[key]
            scope = {n: self.value[inputs[n]] for n in names}
            self.value[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.value[net]


def useful(signature):
    ones = bin(signature).count("1")
    return 64 <= ones <= WIDTH - 64


def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("--units", nargs="+", required=True, help="instance prefixes that the patch changes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True, help="Tcl file of database edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = [path for pattern in args.liberty for path in glob.glob(pattern)]
    if not paths:
        sys.exit("eco: no Liberty file found")
    functions, outputs = liberty_functions(paths)
    patched = Netlist(args.patched, outputs)
    layout = Netlist(args.layout, outputs)
    new_sim = Simulation(patched, functions)
    old_sim = Simulation(layout, functions)

    def in_units(name):
        return any(name.startswith(unit) for unit in args.units)

    # sinks in the patched units
    changed = []
    added = []
    for name, cell in sorted(patched.cells.items()):
        if not SEQUENTIAL.match(cell) or not in_units(name):
            continue
        base = base_register(name)
        if base not in layout.registers:
            added.append(name)
            continue
        layout_name = layout.registers[base]
        for pin, net in sorted(patched.pins[name].items()):
            if not patched.is_input(name, pin) or pin in ("CLK", "SE", "SI"):
                continue
            old_net = layout.pins[layout_name].get(pin)
            if old_net is None or old_sim.signature(old_net) != new_sim.signature(net):
                changed.append((name, pin))
    missing = sorted(base for base in layout.registers if in_units(base)
                     and SEQUENTIAL.match(layout.cells[layout.registers[base]])
                     and not layout.cells[layout.registers[base]].startswith("DLL")
                     and base not in patched.registers)
    if missing:
        sys.exit(f"eco: registers that the patch removes are not handled: {missing[:5]}")

    # every layout net by signature, for reuse
    by_signature = {}
    for net in list(layout.driver) + sorted(layout.inputs):
        if net in layout.inputs or layout.driver[net][1] in ("Y", "QN", "Q", "H", "L", "CON", "SN"):
            signature = old_sim.signature(net)
            if useful(signature) and signature not in by_signature:
                by_signature[signature] = net
            elif useful(signature):
                # prefer a net whose driver is not a buffer, the root of a repaired tree
                current = by_signature[signature]
                if current in layout.driver and re.match(r"^(BUF|HB)", layout.cells[layout.driver[current][0]]) \
                        and net in layout.driver and not re.match(r"^(BUF|HB)", layout.cells[layout.driver[net][0]]):
                    by_signature[signature] = net

    # cones to copy, cut where the layout already has the function
    created = {}
    cells = dict(patched.cells)
    new_nets = {}
    reused = set()

    def mapped(net):
        leaf = new_sim.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] not in layout.registers:
            return new_net(net)
        if leaf is not None and leaf[0] == "tie":
            return copy_gate(patched.driver[net][0], net)
        signature = new_sim.signature(net)
        if leaf is not None and leaf[0] == "register":
            layout_pin = layout.pins[layout.registers[leaf[1]]].get(leaf[2])
            if layout_pin is not None:
                reused.add(layout_pin)
                return layout_pin
        if useful(signature) and signature in by_signature:
            reused.add(by_signature[signature])
            return by_signature[signature]
        if useful(signature) and signature ^ MASK in by_signature:
            return invert(by_signature[signature ^ MASK], net)
        if leaf is not None and leaf[0] == "port":
            reused.add(leaf[1])
            return leaf[1]
        if leaf is not None:
            sys.exit(f"eco: leaf {leaf} has no layout net")
        return copy_gate(patched.driver[net][0], net)

    inverters = {}

    def invert(layout_net, net):
        # a function that the layout holds inverted costs one inverter
        if layout_net not in inverters:
            name = f"inv{len(inverters)}"
            inverters[layout_net] = name
            created[name] = {"A": layout_net, "Y": new_net(name + "_y")}
            loads = len(patched.loads.get(net, []))
            cells[name] = "INVx1_ASAP7_75t_R" if loads <= 2 else "INVx2_ASAP7_75t_R" if loads <= 6 else "INVx3_ASAP7_75t_R"
            reused.add(layout_net)
        return new_net(inverters[layout_net] + "_y")

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = args.prefix + re.sub(r"[^A-Za-z0-9_.\[\]$]", "_", net)
        return new_nets[net]

    def copy_gate(gate, net):
        # iterative copy of a gate and of the gates behind it
        stack = [gate]
        while stack:
            current = stack[-1]
            if current in created:
                stack.pop()
                continue
            pending = []
            for pin, input_net in patched.pins[current].items():
                if not patched.is_input(current, pin):
                    continue
                leaf = new_sim.leaf(input_net)
                signature = new_sim.signature(input_net)
                if leaf is None and not (useful(signature) and (signature in by_signature
                                                                 or signature ^ MASK in by_signature)):
                    input_gate = patched.driver[input_net][0]
                    if input_gate not in created:
                        pending.append(input_gate)
            if pending:
                stack.extend(pending)
                continue
            connections = {}
            created[current] = connections
            for pin, pin_net in patched.pins[current].items():
                connections[pin] = new_net(pin_net) if not patched.is_input(current, pin) else None
            for pin, pin_net in patched.pins[current].items():
                if patched.is_input(current, pin):
                    connections[pin] = mapped(pin_net)
            stack.pop()
        return new_net(net)

    targets = []
    for name, pin in changed:
        targets.append((layout.registers[base_register(name)], pin, mapped(patched.pins[name][pin])))
    added_pins = []
    for name in added:
        for pin, net in sorted(patched.pins[name].items()):
            if pin in ("CLK", "SE", "SI"):
                continue
            if patched.is_input(name, pin):
                added_pins.append((name, pin, mapped(net)))
            else:
                added_pins.append((name, pin, new_net(net)))

    # layout gates in the old cones that nothing reads any more
    sinks = {(name, pin) for name, pin, _ in targets}
    candidates = set()
    for name, pin, _ in targets:
        stack = [layout.pins[name][pin]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or old_sim.leaf(net) is not None:
                continue
            seen.add(net)
            gate = layout.driver[net][0]
            candidates.add(gate)
            for input_pin, input_net in layout.pins[gate].items():
                if layout.is_input(gate, input_pin):
                    stack.append(input_net)
    removed = set(candidates)
    while True:
        keep = set()
        for gate in removed:
            for pin, net in layout.pins[gate].items():
                if layout.is_input(gate, pin):
                    continue
                if net in reused or net in layout.outputs:
                    keep.add(gate)
                    continue
                for load, load_pin in layout.loads.get(net, []):
                    if load not in removed and (load, load_pin) not in sinks:
                        keep.add(gate)
                        break
        if not keep:
            break
        removed -= keep

    # register clocks: a new gate's output for gated ones, else the clock of the nearest
    # existing register of the same name pattern
    def masked(name):
        return re.sub(r"\d+", "#", name)

    by_pattern = defaultdict(list)
    for name in layout.cells:
        if SEQUENTIAL.match(layout.cells[name]):
            by_pattern[(masked(base_register(name)), layout.cells[name][:3])].append(name)

    def sibling(name):
        base = base_register(name)
        kind = "ICG" if patched.cells[name].startswith("ICG") else "SDF"
        options = by_pattern.get((masked(base), kind), [])
        if not options:
            sys.exit(f"eco: no existing register like {name}")
        digits = re.findall(r"\d+", base)

        def score(option):
            other = re.findall(r"\d+", base_register(option))
            return (sum(a == b for a, b in zip(digits, other)), option)

        return max(options, key=score)

    lines = ["# generated by flow/eco_netlist.py: database edits of the functional ECO"]
    emit = lines.append
    for gate in sorted(removed):
        emit(f"eco_remove {tcl(gate)}")
    for gate in sorted(created):
        emit(f"eco_create {tcl(args.prefix + gate)} {cells[gate]}")
    for name in added:
        emit(f"eco_create_register {tcl(name)} {patched.cells[name]} {tcl(sibling(name))}")
    for gate, connections in sorted(created.items()):
        for pin, net in sorted(connections.items()):
            emit(f"eco_connect {tcl(args.prefix + gate)} {pin} {tcl(net)}")
    for name, pin, net in added_pins:
        emit(f"eco_connect {tcl(name)} {pin} {tcl(net)}")
    for name, pin, net in targets:
        emit(f"eco_reconnect {tcl(name)} {pin} {tcl(net)}")
    for name in added:
        clock = patched.pins[name]["CLK"]
        driver = patched.driver.get(clock)
        if driver is not None and patched.cells[driver[0]].startswith("ICG") and driver[0] in added:
            emit(f"eco_gated_clock {tcl(name)} {tcl(driver[0])}")
        else:
            emit(f"eco_clock_like {tcl(name)}")
    with open(args.edits, "w") as out:
        out.write("\n".join(lines) + "\n")

    per_unit = defaultdict(int)
    for name, pin in changed:
        per_unit[re.sub(r"\[\d+\]", "[*]", name.split(".")[0])] += 1
    report = [
        f"register inputs with a changed function: {len(changed)}",
        f"registers and clock gates added: {len(added)}",
        f"gates copied from the patched netlist: {len(created) - len(inverters)}",
        f"inverters added on layout nets: {len(inverters)}",
        f"layout nets reused as cone inputs: {len(reused)}",
        f"layout gates removed: {len(removed)}",
        f"nets added: {len(new_nets)}",
    ]
    report += [f"  {unit}: {count} changed register inputs" for unit, count in sorted(per_unit.items())]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
