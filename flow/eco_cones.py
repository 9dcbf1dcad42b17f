#!/usr/bin/env python3
"""Functional patch of a routed layout from the synthesized netlist of its changed RTL.

Every net of the new netlist and of the layout gets a signature: its value under a few thousand
random assignments of the registers' outputs, the ports and the macros' outputs, computed from the
cells' Liberty functions. Signatures only propose; proofs decide. Where many registers or clock-gate
enables differ behind one net (the store words' shared load enable), that net's loads move to the new
netlist's net. Every register, clock-gate enable, macro input and output port whose signature differs
takes the new netlist's cone, and every other one is proved equal to the new netlist's by SAT sweeping
of a miter, or takes the new cone too. Within a new cone, a net whose signature is a constant or a
layout net's is taken from there only where a second miter proves it equal; the rest is copied. So
random patterns that miss a rare case (a counter's carry into its upper bits) cannot reuse a wrong net.
The equivalence checks then judge the routed result.
"""

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
LEAF_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_of(instance):
    """A register's name without the cell tag that synthesis appends ($_DFF_P_ and the like)."""
    return re.sub(r"\$[^$]*$", "", plain(instance).replace("\\", ""))


def parse_function(text):
    """A Liberty function as a tree: ("or"|"and"|"xor", a, b), ("not", a), ("const", 0|1) or ("pin", name)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+&|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        left = both()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, both())
        return left

    def both():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, exclusive())
        return left

    def exclusive():
        left = unary()
        while peek() == "^":
            take()
            left = ("xor", left, unary())
        return left

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    return either()


def python_function(tree):
    """A function tree as a Python expression on integers, one bit a pattern."""
    kind = tree[0]
    if kind == "pin":
        return f"v['{tree[1]}']"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK ^ {python_function(tree[1])})"
    operator = {"or": "|", "and": "&", "xor": "^"}[kind]
    return f"({python_function(tree[1])} {operator} {python_function(tree[2])})"


def smt_function(tree, symbols):
    """A function tree as an SMT-LIB term, with each pin's symbol from SYMBOLS."""
    kind = tree[0]
    if kind == "pin":
        return symbols[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_function(tree[1], symbols)})"
    return f"({kind} {smt_function(tree[1], symbols)} {smt_function(tree[2], symbols)})"


def read_functions(libraries):
    """Output pin functions of every Liberty cell, as compiled Python expressions and as trees."""
    functions = defaultdict(dict)
    trees = defaultdict(dict)
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\S+?)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\S+?)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    trees[cell][pin] = parse_function(match.group(1))
                    functions[cell][pin] = compile(python_function(trees[cell][pin]), f"{cell}/{pin}", "eval")
    return functions, trees


def read_outputs(lefs):
    """Output pins of every LEF macro, by bus name and by bit."""
    outputs = defaultdict(set)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].update({pin, re.sub(r"\[\d+\]$", "", pin)})
    return outputs


def leaf_value(key):
    return random.Random(key).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, outputs, functions):
        self.outputs = outputs
        self.functions = functions
        self.cells = {}  # name: (master, {pin: [nets]})
        self.driver = {}  # net: (cell, pin, bit, width)
        self.loads = defaultdict(list)
        self.ports = set()
        self.output_ports = set()
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        _, body = text.split(");", 1)
        for declaration in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+);", body, re.M):
            direction, width, name = declaration.groups()
            name = plain(name)
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if direction == "input":
                self.ports.update(bits)
            else:
                self.output_ports.update(bits)
        for match in STATEMENT.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, value in PIN.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(item) for item in value[1:-1].split(",")]
                    nets.reverse()
                else:
                    nets = [plain(value)] if value else []
                pins[pin] = nets
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    if pin in outputs.get(master, ()):
                        self.driver[net] = (name, pin, bit, len(nets))
                    else:
                        self.loads[net].append((name, f"{pin}[{bit}]" if len(nets) > 1 else pin))
        self.registers = {register_of(name): name for name, (master, _) in self.cells.items()
                          if SEQUENTIAL.match(master)}
        # output ports that a netlist joins to another net by an assignment
        self.aliases = {plain(left): plain(right) for left, right in
                        re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", body, re.M)}
        self.values = {}
        self.fixed = set()

    def is_macro(self, master):
        return "_ASAP7_75t_" not in master

    def leaf_key(self, net):
        """The name under which a net's value is drawn, or None for a net that cells compute."""
        if net not in self.driver:
            return ("port " if net in self.ports else "open ") + net
        cell, pin, bit, width = self.driver[net]
        master = self.cells[cell][0]
        if LEAF_CELL.match(master):
            return f"register {register_of(cell)} {pin}"
        if self.is_macro(master):
            return f"macro {cell} {pin}[{bit}]" if width > 1 else f"macro {cell} {pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            cell, pin = self.driver[current][:2]
            master, pins = self.cells[cell]
            inputs = {name: nets[0] for name, nets in pins.items()
                      if nets and name not in self.outputs.get(master, ())}
            missing = [input_net for input_net in inputs.values() if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            values = {name: self.values[input_net] for name, input_net in inputs.items()}
            self.values[current] = eval(function, {"MASK": MASK, "v": values})
            stack.pop()
        return self.values[net]


    def inputs_of(self, cell):
        master, pins = self.cells[cell]
        return {name: nets[0] for name, nets in pins.items() if nets and name not in self.outputs.get(master, ())}

    def outputs_of(self, cell):
        master, pins = self.cells[cell]
        return {name: nets for name, nets in pins.items() if nets and name in self.outputs.get(master, ())}

    def is_combinational(self, cell):
        master = self.cells[cell][0]
        return not LEAF_CELL.match(master) and not self.is_macro(master)

    def cone(self, net):
        """Nets that cells compute in the fan-in cone of NET, NET included."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found or self.leaf_key(current) is not None:
                continue
            found.add(current)
            stack.extend(self.inputs_of(self.driver[current][0]).values())
        return found

    def resimulate(self, replaced):
        """Values of the nets in the fan-out of REPLACED (net: value), as a dictionary of changes."""
        changed = dict(replaced)
        affected = set()
        stack = list(replaced)
        while stack:
            net = stack.pop()
            for cell, pin in self.loads[net]:
                if not self.is_combinational(cell):
                    continue
                for nets in self.outputs_of(cell).values():
                    if nets[0] not in affected and nets[0] not in replaced and nets[0] not in self.fixed:
                        affected.add(nets[0])
                        stack.append(nets[0])

        def value(net):
            if net in changed:
                return changed[net]
            if net not in affected:
                return self.value(net)
            pending = [net]
            while pending:
                current = pending[-1]
                if current in changed:
                    pending.pop()
                    continue
                cell, pin = self.driver[current][:2]
                inputs = self.inputs_of(cell)
                missing = [item for item in inputs.values() if item in affected and item not in changed]
                if missing:
                    pending.extend(missing)
                    continue
                values = {name: changed.get(item, self.values.get(item)) for name, item in inputs.items()}
                for name, item in inputs.items():
                    if values[name] is None:
                        values[name] = self.value(item)
                changed[current] = eval(self.functions[self.cells[cell][0]][pin], {"MASK": MASK, "v": values})
                pending.pop()
            return changed[net]

        for net in affected:
            value(net)
        return changed

    def endpoints(self, nets):
        """Register, clock-gate, macro and output-port inputs on NETS: (kind, name, pin, net)."""
        found = []
        for net in nets:
            if net in self.output_ports:
                found.append(("port", net, "", net))
            for cell, pin in self.loads[net]:
                if self.is_combinational(cell) or pin in ("CLK", "SI", "SE"):
                    continue
                found.append(("cell", cell, pin, net))
        return found


class Miter:
    """Proofs that nets of the layout and of the new netlist are equal, many at a time: a miter with one
    output for each claim, the exclusive or of its two nets, over their combinational cones down to
    shared leaves (register outputs, ports and macro outputs, named as in leaf_key, with a register's Q
    the complement of its QN), which ABC reduces by SAT sweeping (fraig). An output that becomes the
    constant 0 is proved (SAT sweeping merges only nodes that its solver proves equal); one that does not
    is taken as differing, whether it does or the sweep ran out of conflicts, and the caller then copies
    or rewires. A net of the layout that a substitution changes
    is taken from the patched layout ("patched")."""

    def __init__(self, layout, new, trees, folder, conflicts):
        self.layout = layout
        self.new = new
        self.trees = trees
        self.folder = folder
        self.conflicts = conflicts
        self.replaced = {}  # layout net: (new net, inverted)
        self.changed = set()  # layout nets in the fan-out of the replaced nets
        self.runs = 0
        self.claims = 0
        self.proved = 0
        self.tables = {}
        shutil.rmtree(folder, ignore_errors=True)

    def replace(self, replaced, changed):
        self.replaced.update(replaced)
        self.changed.update(changed)

    def table(self, master, pin, order):
        """The function of MASTER's output PIN as a truth table over the input pins in ORDER."""
        if (master, pin, order) not in self.tables:
            tree = self.trees.get(master, {}).get(pin)
            if tree is None:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            size = 1 << len(order)
            values = {name: sum(1 << row for row in range(size) if row >> index & 1)
                      for index, name in enumerate(order)}
            self.tables[(master, pin, order)] = eval(compile(python_function(tree), "table", "eval"),
                                                     {"MASK": (1 << size) - 1, "v": values})
        return self.tables[(master, pin, order)]

    def prove(self, claims):
        """For each claim ((side, net), (side, net), inverted), True where it is proved. A side is
        "layout", "patched", "new" or "const" (net 0 or 1)."""
        if not claims:
            return []
        self.runs += 1
        names = {}
        inputs = {}
        lines = []

        def leaf(key):
            inverted = key.startswith("register ") and key.endswith(" Q")
            if inverted:
                key = key[:-2] + " QN"
            if key not in inputs:
                inputs[key] = f"k{len(inputs)}"
            if not inverted:
                return inputs[key]
            if ("q", key) not in names:
                names[("q", key)] = f"{inputs[key]}_q"
                lines.append(f".names {inputs[key]} {inputs[key]}_q\n0 1")
            return names[("q", key)]

        def signal(side, net):
            if side == "const":
                name = f"const{net}"
                if ("const", net) not in names:
                    names[("const", net)] = name
                    lines.append(f".names {name}" + ("\n1" if net else ""))
                return name
            if side == "patched":
                if net in self.replaced:
                    target, inverted = self.replaced[net]
                    source = signal("new", target)
                    if not inverted:
                        return source
                    if ("patched", net) not in names:
                        names[("patched", net)] = f"p{len(names)}"
                        lines.append(f".names {source} {names[('patched', net)]}\n0 1")
                    return names[("patched", net)]
                if net not in self.changed:
                    return signal("layout", net)
            netlist = self.new if side == "new" else self.layout
            stack = [net]
            while stack:
                current = stack[-1]
                if (side, current) in names:
                    stack.pop()
                    continue
                key = netlist.leaf_key(current)
                if key is not None:
                    names[(side, current)] = leaf(key)
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current][:2]
                pins = netlist.inputs_of(cell)
                order = tuple(sorted(pins))
                sources = []
                missing = []
                for name in order:
                    item = pins[name]
                    if side == "patched" and (item in self.replaced or item not in self.changed):
                        sources.append(signal("patched", item))
                    elif (side, item) in names:
                        sources.append(names[(side, item)])
                    else:
                        missing.append(item)
                if missing:
                    stack.extend(missing)
                    continue
                table = self.table(netlist.cells[cell][0], pin, order)
                name = f"{side[0]}{len(names)}"
                rows = [format(row, f"0{len(order)}b")[::-1][:len(order)] + " 1" for row in range(1 << len(order))
                        if table >> row & 1]
                if not order:
                    rows = ["1"] if table & 1 else []
                lines.append(f".names {' '.join(sources)} {name}" + "".join("\n" + row for row in rows))
                names[(side, current)] = name
                stack.pop()
            return names[(side, net)]

        outputs = []
        for index, (first, second, inverted) in enumerate(claims):
            a = signal(*first)
            b = signal(*second)
            outputs.append(f"o{index}")
            lines.append(f".names {a} {b} o{index}\n" + ("00 1\n11 1" if inverted else "10 1\n01 1"))
        os.makedirs(self.folder, exist_ok=True)
        miter = os.path.join(self.folder, f"miter{self.runs}.blif")
        swept = os.path.join(self.folder, f"swept{self.runs}.blif")
        with open(miter, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(inputs.values() or ["unused"]) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n" + "\n".join(lines) + "\n.end\n")
        log = os.path.join(self.folder, f"abc{self.runs}.log")
        with open(log, "w") as handle:
            result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; print_stats; &get -n; "
                                     f"&fraig -x -C {self.conflicts}; &put; print_stats; write_blif {swept}"],
                                    stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(swept):
            raise SystemExit(f"eco_cones: the SAT sweep failed, see {log}")
        zero = set()
        text = open(swept).read()
        for block in re.split(r"\n(?=\.)", text.replace("\\\n", "")):
            words = block.split()
            if len(words) >= 2 and words[0] == ".names" and len(block.splitlines()[0].split()) == 2:
                rows = block.splitlines()[1:]
                if all(row.strip() in ("", "0") for row in rows):
                    zero.add(words[1])
        answers = [f"o{index}" in zero for index in range(len(claims))]
        self.claims += len(claims)
        self.proved += sum(answers)
        return answers


def gate_groups(netlist):
    """Each clock gate by the registers on its GCLK net."""
    groups = {}
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith("ICG"):
            continue
        registers = tuple(sorted(register_of(cell) for cell, pin in netlist.loads[pins["GCLK"][0]] if pin == "CLK"))
        groups[registers] = name
    return groups


def read_places(path):
    """Placed locations of the layout's components."""
    places = {}
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    for name, _, x, y in COMPONENT.findall(text, start, end):
        places[name.replace("\\", "")] = (int(x), int(y))
    return places


def pin_net(netlist, cell, pin):
    """The net on PIN (NAME or NAME[BIT]) of CELL, or None."""
    match = re.match(r"^(\w+)(?:\[(\d+)\])?$", pin)
    nets = netlist.cells[cell][1].get(match.group(1), [])
    bit = int(match.group(2) or 0)
    return nets[bit] if bit < len(nets) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist that the layout was built from (clock-gate groups)")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("layout", help="netlist of the layout")
    parser.add_argument("layout_def", help="DEF of the layout (cell places)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with cell functions")
    parser.add_argument("--shared", type=int, default=4, help="fewest changed registers behind a net that is replaced")
    parser.add_argument("--conflicts", type=int, default=100000, help="the SAT sweep's conflict limit for one node")
    parser.add_argument("--out", required=True, help="patch, one Tcl list a line")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    functions, trees = read_functions(args.liberty)
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)
    layout = Netlist(args.layout, outputs, functions)
    places = read_places(args.layout_def)
    sys.setrecursionlimit(100000)
    prover = Miter(layout, new, trees, os.path.join(os.path.dirname(os.path.abspath(args.out)), "proofs"),
                   args.conflicts)

    # clock gates of the layout by the registers behind them, as synthesis grouped them
    old_groups = gate_groups(old)
    new_gate_of = {}
    for registers, gate in gate_groups(new).items():
        if registers not in old_groups:
            raise SystemExit(f"eco_cones: {gate} gates registers that no old gate gates alone, such as {registers[0]}")
        new_gate_of[old_groups[registers]] = gate

    def expected(kind, cell, pin):
        """The new netlist's net that a layout endpoint must carry, or None where it has none."""
        if kind == "port":
            return cell if cell in new.driver or cell in new.ports else None
        master = layout.cells[cell][0]
        if SEQUENTIAL.match(master):
            counterpart = new.registers.get(register_of(cell))
        elif master.startswith("ICG"):
            counterpart = new_gate_of.get(cell)
        else:
            counterpart = cell if cell in new.cells else None
        if counterpart is None:
            return None
        return pin_net(new, counterpart, pin)

    def wrong(endpoints, changes=None):
        """Endpoints whose value differs from the new netlist's, under CHANGES."""
        changes = changes or {}
        found = set()
        for kind, cell, pin, net in endpoints:
            target = expected(kind, cell, pin)
            if target is None:
                found.add((kind, cell, pin))
                continue
            if changes.get(net, layout.value(net)) != new.value(target):
                found.add((kind, cell, pin))
        return found

    # registers and gate enables that differ
    roots = []
    for register, cell in sorted(layout.registers.items()):
        if register in new.registers:
            roots.append(("cell", cell, "D", pin_net(layout, cell, "D")))
    for gate in new_gate_of:
        roots.append(("cell", gate, "ENA", pin_net(layout, gate, "ENA")))
    # the macros' inputs but their clocks, and the output ports
    for cell, (master, pins) in sorted(layout.cells.items()):
        if layout.is_macro(master):
            for pin, nets in sorted(pins.items()):
                if pin in outputs.get(master, ()) or "clk" in pin.lower():
                    continue
                for bit, net in enumerate(nets):
                    roots.append(("cell", cell, f"{pin}[{bit}]" if len(nets) > 1 else pin, net))
    # (the scan outputs are left out: the scan stitch drives them, and the shift run checks the chains)
    for port in sorted(layout.output_ports):
        if not port.startswith("scan_out["):
            roots.append(("port", port, "", layout.aliases.get(port, port)))
    missing = wrong(roots)
    print(f"eco_cones: {len(missing)} register and gate inputs differ")

    # Shared nets first: a net in the cones of several differing inputs whose loads, moved to a net of
    # the new netlist, mend them and break nothing else. This keeps the store words' muxes and moves
    # only the enable that they share.
    substitutions = []
    touched = set()
    for _ in range(4):
        count = len(substitutions)
        behind = defaultdict(list)
        for endpoint in sorted(missing):
            kind, cell, pin = endpoint
            for net in layout.cone(pin_net(layout, cell, pin)):
                behind[net].append(endpoint)

        # Nets of one value, or its complement, are replaced together: buffered copies, clones, and the
        # two polarities of a mux select that synthesis may build separately. The new net is sought in
        # the new cones of a few inputs behind them, nearest in value first.
        classes = defaultdict(list)
        for net, endpoints in behind.items():
            if len(endpoints) >= args.shared and net not in layout.fixed:
                value = layout.value(net)
                classes[min(value, MASK ^ value)].append(net)
        reach = {value: len(set().union(*(behind[net] for net in members))) for value, members in classes.items()}
        for value, members in sorted(classes.items(), key=lambda item: -reach[item[0]]):
            if any(layout.value(net) not in (value, MASK ^ value) for net in members):
                continue
            candidates = {}
            for kind, cell, pin in behind[members[0]][:3]:
                for net in new.cone(expected(kind, cell, pin)):
                    candidates.setdefault(new.value(net), (net, False))
                    candidates.setdefault(MASK ^ new.value(net), (net, True))
            candidates.pop(value, None)
            # only the first nets of a buffer tree are replaced, and the tree carries the new value on
            heads = [net for net in members if not (
                re.match(r"^(BUF|INV|HB)", layout.cells[layout.driver[net][0]][0])
                and layout.inputs_of(layout.driver[net][0]).get("A") in members)]
            for best in sorted(candidates, key=lambda candidate: (candidate ^ value).bit_count())[:8]:
                replaced = {net: best if layout.value(net) == value else MASK ^ best for net in heads}
                changes = layout.resimulate(replaced)
                endpoints = layout.endpoints(changes)
                moved = {(kind, cell, pin) for kind, cell, pin, net in endpoints
                         if changes.get(net, layout.value(net)) != layout.value(net)}
                before = wrong(endpoints)
                after = wrong(endpoints, changes)
                mended = len(moved - after)
                # Nothing right may break, and few wrong inputs may change without being mended: those
                # get their new cones later, but a change of many is a coincidence of values, not the
                # net that the new logic replaces.
                if after - before or mended < args.shared or 8 * len(moved & after) > mended:
                    continue
                layout.values.update(changes)
                layout.fixed.update(replaced)
                touched.update(changes)
                taken = {}
                for net, target in replaced.items():
                    taken[net] = (candidates[target] if target in candidates else
                                  (candidates[MASK ^ target][0], not candidates[MASK ^ target][1]))
                    substitutions.append((net, taken[net]))
                prover.replace(taken, changes)
                target, invert = candidates[best]
                print(f"eco_cones: {len(heads)} nets such as {heads[0]} ({layout.driver[heads[0]][0]}) replaced by "
                      f"{'!' if invert else ''}{target} of the new netlist: {mended} inputs mended")
                break

        missing = wrong(roots)
        if len(substitutions) == count:
            break
    print(f"eco_cones: {len(missing)} register and gate inputs still differ")

    # Random patterns show a difference, never an equality: every other input is proved equal to the new
    # netlist's in the layout with the substitutions, or rewired.
    pending = [(kind, cell, pin, net) for kind, cell, pin, net in roots if (kind, cell, pin) not in missing]
    answers = prover.prove([(("patched", net), ("new", expected(kind, cell, pin)), False)
                            for kind, cell, pin, net in pending])
    unproved = {(kind, cell, pin) for (kind, cell, pin, net), answer in zip(pending, answers) if not answer}
    print(f"eco_cones: {len(pending) - len(unproved)} other inputs proved equal, {len(unproved)} not proved")
    missing |= unproved
    for kind, cell, pin in sorted(missing):
        if kind == "port":
            raise SystemExit(f"eco_cones: output port {cell} differs, and the patch rewires no port")

    # layout nets by value, for reuse; nets of the clock trees and the scan path are left out, and so
    # are the nets that the replaced nets feed, which could close a loop
    by_value = defaultdict(list)
    for net, (cell, pin, _, _) in layout.driver.items():
        master = layout.cells[cell][0]
        if layout.leaf_key(net) is not None or master.startswith(("TIE", "ICG")):
            continue
        if net in touched or any(load_pin in ("CLK", "SI") for _, load_pin in layout.loads[net]):
            continue
        by_value[layout.value(net)].append((cell, pin))

    def build(refused):
        """The patch, with the constants and layout nets that it takes in place of copies (claims)."""
        copied = {}
        order = []
        claims = {}

        def reference(net, anchor):
            """How the layout gets the new netlist's NET: an existing pin, a port, a constant or a copy. A
            constant or a layout net stands in only where it is proved equal to NET."""
            key = new.leaf_key(net)
            if key is not None:
                kind, name, *pin = key.split(" ")
                if kind == "register":
                    cell = layout.registers.get(name) or new.registers[name]
                    return f"pin {{{cell}}} {pin[0]}"
                if kind == "port":
                    return f"port {{{name}}}"
                if kind == "macro":
                    return f"pin {{{name}}} {pin[0]}"
                raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
            value = new.value(net)
            if (value == 0 or value == MASK) and (net, "const") not in refused:
                claims[(net, "const")] = (("new", net), ("const", int(value == MASK)), False)
                return f"const {int(value == MASK)}"
            # a constant signature says nothing of a layout net, and a net refused twice is copied
            candidates = [] if value in (0, MASK) or refusals[net] >= 2 else \
                [item for item in by_value.get(value, ()) if (net, item) not in refused]
            if candidates:
                cell, pin = min(candidates, key=lambda item: abs(places.get(item[0], anchor)[0] - anchor[0])
                                + abs(places.get(item[0], anchor)[1] - anchor[1]))
                claims[(net, (cell, pin))] = (("new", net), ("layout", pin_net(layout, cell, pin)), False)
                return f"pin {{{cell}}} {pin}"
            cell = new.driver[net][0]
            if cell not in copied:
                copied[cell] = None
                master, pins = new.cells[cell]
                connections = []
                for name, nets in sorted(pins.items()):
                    if not nets:
                        continue
                    if name in outputs.get(master, ()):
                        connections.append(f"{name} {{new {{{nets[0]}}}}}")
                    else:
                        connections.append(f"{name} {{{reference(nets[0], anchor)}}}")
                copied[cell] = (master, connections)
                order.append(cell)
            return f"new {{{net}}}"

        def inverted(net, anchor):
            """A copied inverter of the new netlist's NET."""
            name = f"inverter_{net.strip('_')}"
            if name in copied:
                return f"new {{{name}}}"
            copied[name] = ("INVx2_ASAP7_75t_R", [f"A {{{reference(net, anchor)}}}", f"Y {{new {{{name}}}}}"])
            order.append(name)
            return f"new {{{name}}}"

        lines = []
        for net, (target, invert) in substitutions:
            cell, pin = layout.driver[net][:2]
            anchor = places.get(cell, (0, 0))
            source = inverted(target, anchor) if invert else reference(target, anchor)
            lines.append(f"loads {{{cell}}} {pin} {{{source}}}")

        added = []
        for register, cell in sorted(new.registers.items()):
            if register in layout.registers:
                continue
            added.append(register)
            master, pins = new.cells[cell]
            anchor = places[max(layout.registers.values(), key=lambda other: len(os.path.commonprefix([other, cell])))]
            lines.append(f"register {{{cell}}} {master} {{{pins['CLK'][0]}}} {{{reference(pins['D'][0], anchor)}}}")
        for kind, cell, pin in sorted(missing):
            target = expected(kind, cell, pin)
            lines.append(f"input {{{cell}}} {pin} {{{reference(target, places[cell])}}}")

        # A register takes the new netlist's cell tag where it changed ($_DFF_P_ to $_DFFE_PP_): the
        # equivalence check pairs registers by their full names.
        renamed = 0
        for register, cell in sorted(layout.registers.items()):
            if register in new.registers and new.registers[register] != cell:
                lines.append(f"rename {{{cell}}} {{{new.registers[register]}}}")
                renamed += 1

        return copied, order, lines, added, renamed, claims

    # A constant or a layout net that agrees with a net of the new netlist on the random patterns stands
    # in for it only once proved equal: the patch is built again without the claims that were not, until
    # every claim that it makes is proved. A net with two refused claims is copied.
    refused = set()
    refusals = defaultdict(int)
    proved = set()
    for attempt in range(1, 9):
        copied, order, lines, added, renamed, claims = build(refused)
        pending = [key for key in claims if key not in proved]
        answers = prover.prove([claims[key] for key in pending])
        proved.update(key for key, answer in zip(pending, answers) if answer)
        failed = [key for key, answer in zip(pending, answers) if not answer]
        print(f"eco_cones: build {attempt}: {len(claims)} constants and layout nets taken in place of copies, "
              f"{len(pending) - len(failed)} newly proved, {len(failed)} not proved")
        if not failed:
            break
        refused.update(failed)
        for net, _ in failed:
            refusals[net] += 1
    else:
        raise SystemExit("eco_cones: claims still unproved after 8 builds")
    cells = [f"cell {{{cell}}} {master} {{{' '.join(connections)}}}" for cell, (master, connections) in
             ((cell, copied[cell]) for cell in order)]
    with open(args.out, "w") as handle:
        handle.write("\n".join(cells + lines) + "\n")
    print(f"eco_cones: {len(added)} new registers, {len(substitutions)} nets replaced, {len(missing)} inputs "
          f"rewired, {len(cells)} cells to copy, {renamed} registers renamed")
    for register in added:
        print(f"eco_cones: new {register}")
    for kind, cell, pin in sorted(missing):
        print(f"eco_cones: rewired {cell}/{pin}")


if __name__ == "__main__":
    main()
