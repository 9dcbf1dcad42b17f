#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, in Verilator."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token in (";", "endmodule"):
            yield statement
            statement = []


def bit_names(name, declaration):
    """Single-bit names of a declared port or wire."""
    if declaration is None:
        return [name]
    high, low = declaration
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def reference(tokens):
    """A single-bit net reference, or None for a constant, an open pin or a concatenation."""
    if not tokens or tokens[0] == "{" or "'" in tokens[0]:
        return None
    name = plain(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    return None


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[second] = first

    def read(self, path):
        modules = 0
        for statement in statements(open(path).read()):
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("netlist has more than one module; give a flat one")
            elif head in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif head == "assign":
                equal = statement.index("=")
                left = reference(statement[1:equal])
                right = reference(statement[equal + 1:-1])
                if left is None:
                    raise CheckError(f"unparsed assign: {' '.join(statement)}")
                if right is not None:
                    self.join(left, right)
            elif head == "endmodule":
                continue
            elif re.match(r"[A-Za-z_\\]", head):
                self.instance(statement)
            else:
                raise CheckError(f"unparsed statement: {' '.join(statement[:8])}")
        if modules != 1:
            raise CheckError("no module in the netlist")

    def declaration(self, statement):
        direction = statement[0]
        tokens = statement[1:-1]
        if tokens and tokens[0] in ("wire", "reg", "logic"):
            tokens = tokens[1:]
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[close + 1:]
        for name in [plain(token) for token in tokens if token != ","]:
            if direction != "wire":
                for bit in bit_names(name, width):
                    self.ports[bit] = direction

    def instance(self, statement):
        master = statement[0]
        rest = statement[1:]
        if rest[0] == "#":
            raise CheckError(f"parameterized instance of {master}: give a flat netlist of cells")
        name = plain(rest[0])
        if rest[1] != "(" or rest[-2:] != [")", ";"]:
            raise CheckError(f"unparsed instance {name}")
        pins = {}
        body = rest[2:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise CheckError(f"instance {name}: connections by position are not read")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = reference(body[index + 3:end])
            index = end + 1
        self.instances[name] = (master, pins)


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads[netlist.find(net)].append((name, pin))
        self.port_of = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.port_of[netlist.find(port)].append(port)

    def next_stop(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        reached = []
        pending = [(self.netlist.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith("scan_out"):
                    reached.append(("port", port, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.netlist.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", name, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and pins.get("Y"):
                    pending.append((self.netlist.find(pins["Y"]), inversions + bool(INVERTER.match(master))))
        return reached

    def trace(self):
        inputs = sorted((port for port, direction in self.netlist.ports.items()
                         if direction == "input" and port.startswith("scan_in")),
                        key=lambda port: int(re.search(r"\d+", port).group()))
        if not inputs:
            raise CheckError("the netlist has no scan_in port")
        chains = []
        used = set()
        for port in inputs:
            index = int(re.search(r"\d+", port).group())
            flops = []
            inversions = 0
            stops = self.next_stop(port)
            while True:
                if len(stops) != 1:
                    where = flops[-1] if flops else port
                    found = ", ".join(stop[1] for stop in stops) or "nothing"
                    raise CheckError(f"chain {index}: {where} reaches {found}, not exactly one scan input or scan_out")
                kind, name, count = stops[0]
                inversions += count
                if kind == "port":
                    if name != f"scan_out[{index}]":
                        raise CheckError(f"chain {index} ends on {name}")
                    break
                if name in used:
                    raise CheckError(f"chain {index}: {name} is on a chain already")
                used.add(name)
                flops.append(name)
                inversions += 1
                output = self.netlist.instances[name][1].get("QN")
                if output is None:
                    raise CheckError(f"chain {index}: {name} has no QN net")
                stops = self.next_stop(output)
            if not flops:
                raise CheckError(f"chain {index} holds no flop")
            chains.append({"index": index, "flops": flops, "invert": inversions % 2})
        every = {name for name, (master, _) in self.netlist.instances.items() if SCAN_FLOP.match(master)}
        if every - used:
            raise CheckError(f"{len(every - used)} scan flops are on no chain, such as {sorted(every - used)[0]}")
        return chains


def cell_models(masters, liberty_dir, build):
    """Verilog models of the used kit cells from Liberty, and the clock gates written here."""
    path = os.path.join(build, "cells.v")
    kit = sorted(master for master in masters if re.search(r"_ASAP7_75t_\w+$", master)
                 and not CLOCK_GATE.match(master) and not PHYSICAL.match(master))
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in LIBRARY_GROUPS.items():
            name = os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib")
            for candidate in (name, name + ".gz"):
                if os.path.exists(candidate):
                    libraries.append(candidate)
                    break
            else:
                raise CheckError(f"missing Liberty file {name}")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += ["select " + " ".join(kit), f"write_verilog -selected -noattr {path}"]
    with open(os.path.join(build, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "cells.log"), os.path.join(build, "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cell models from Liberty failed: {result.stderr.strip()[-300:]}")
    written = set(re.findall(r"^module (\S+)\(", open(path).read(), flags=re.M))
    missing = sorted(set(kit) - written)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")

    # Liberty leaves the integrated clock gate out: a latch open while the clock is low.
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    with open(path, "a") as handle:
        for master in sorted(master for master in masters if PHYSICAL.match(master)):
            handle.write(f"\nmodule {master}();\nendmodule\n")
        for gate in gates:
            handle.write(f"\nmodule {gate}(input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg open;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched flat netlist")
    parser.add_argument("--bench", required=True, help="scan shift testbench")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--build", required=True, help="work folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pattern", type=int, default=256, help="bits compared on every chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.bench] + args.model:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(args.build, exist_ok=True)
        netlist = Netlist(args.netlist)
        chains = Chains(netlist).trace()
        masters = {master for master, _ in netlist.instances.values()}
        macros = {re.search(r"^module\s+(\w+)", open(path).read(), flags=re.M).group(1) for path in args.model}
        unknown = sorted(master for master in masters
                         if master not in macros and not re.search(r"_ASAP7_75t_\w+$", master))
        if unknown:
            raise CheckError(f"no model for {', '.join(unknown[:5])}")
        cells = cell_models(masters, args.liberty_dir, args.build)
    except (OSError, CheckError) as error:
        sys.exit(f"scan-shift: FAIL: {error}")

    # Chain list, and the lengths and polarities for the bench
    lines = [f"netlist {args.netlist}", "", f"{'chain':>5} {'flops':>6} {'inverts':>7}  first / last flop"]
    for chain in chains:
        lines.append(f"{chain['index']:5d} {len(chain['flops']):6d} {chain['invert']:7d}  "
                     f"{chain['flops'][0]} / {chain['flops'][-1]}")
    with open(os.path.join(args.build, "scan_chains.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for chain in chains:
            handle.write(f"\nchain {chain['index']}\n" + "\n".join(chain["flops"]) + "\n")
    count = max(chain["index"] for chain in chains) + 1
    lengths = {chain["index"]: len(chain["flops"]) for chain in chains}
    inverts = {chain["index"]: chain["invert"] for chain in chains}
    with open(os.path.join(args.build, "scan_chains.svh"), "w") as handle:
        handle.write("// generated by the scan shift script from the stitched netlist\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int PATTERN = {args.pattern};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{"
                     + ", ".join(str(lengths.get(index, 0)) for index in range(count)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{"
                     + ", ".join(str(inverts.get(index, 0)) for index in range(count)) + "};\n")
        handle.write(f"localparam int LONGEST = {max(lengths.values())};\n")

    # Build and run
    binary = os.path.join(args.build, "obj", "scan_shift_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--x-assign", "unique", "-Mdir", os.path.join(args.build, "obj"), "-I" + args.build,
               "-o", "scan_shift_tb", cells, *args.model, args.netlist, args.bench]
    with open(os.path.join(args.build, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        sys.exit(f"scan-shift: FAIL: the bench did not build, see {os.path.join(args.build, 'build.log')}")
    run = subprocess.run([binary, f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(output)
    passed = run.returncode == 0 and re.search(r"^scan-shift: PASS", output, flags=re.M)
    summary = [line for line in output.splitlines() if line.startswith("scan-shift")]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [""] + summary) + "\n")
        if not passed:
            handle.write(f"scan-shift: FAIL (exit {run.returncode})\n")
    print("\n".join(lines + [""] + summary))
    if not passed:
        sys.exit(f"scan-shift: FAIL (exit {run.returncode}), see {os.path.join(args.build, 'run.log')}")


if __name__ == "__main__":
    main()
