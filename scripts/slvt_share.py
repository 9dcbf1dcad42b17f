#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class InputError(Exception):
    pass


def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token in (";", "endmodule"):
            yield statement
            statement = []
    if any(token.strip() for token in statement):
        raise InputError(f"netlist ends inside a statement: {' '.join(statement[:8])}")


def netlist_masters(path):
    modules = {}
    current = None
    for statement in verilog_statements(open(path).read()):
        head = statement[0]
        if head == "module":
            current = statement[1]
            modules[current] = Counter()
        elif head == "endmodule":
            current = None
        elif current is None:
            raise InputError(f"unparsed statement outside a module: {' '.join(statement[:8])}")
        elif head in KEYWORDS:
            continue
        elif re.match(r"[A-Za-z_\\]", head) and len(statement) >= 4:
            rest = statement[1:]
            if rest[0] == "#":
                depth = 0
                for index, token in enumerate(rest[1:], 1):
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        rest = rest[index + 1:]
                        break
            if len(rest) < 3 or rest[1] != "(" or rest[-1] != ";":
                raise InputError(f"unparsed statement in {current}: {' '.join(statement[:8])}")
            modules[current][head] += 1
        else:
            raise InputError(f"unparsed statement in {current}: {' '.join(statement[:8])}")
    if not modules:
        raise InputError("no module in the netlist")
    used = set().union(*(set(counts) for counts in modules.values()))
    tops = [name for name in modules if name not in used]
    if len(modules) > 1:
        inner = sorted(set(modules) & used)
        raise InputError(f"netlist is hierarchical (modules {', '.join(inner[:4])} are instantiated); give a flat one")
    return modules[tops[0]]


def def_masters(path):
    counts = Counter()
    declared = None
    inside = False
    entry = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == "COMPONENTS":
                if len(words) < 3 or words[2] != ";" or not words[1].isdigit():
                    raise InputError(f"line {number}: unparsed COMPONENTS header")
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        entry.extend(words)
        if entry[-1] != ";":
            continue
        if entry[0] != "-" or len(entry) < 3:
            raise InputError(f"line {number}: unparsed component {' '.join(entry[:6])}")
        counts[entry[2]] += 1
        entry = []
    if declared is None:
        raise InputError("no COMPONENTS section in the DEF")
    if inside or entry:
        raise InputError("COMPONENTS section is not closed")
    if sum(counts.values()) != declared:
        raise InputError(f"COMPONENTS declares {declared} entries and holds {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--macro", action="append", default=[], help="name pattern of macros (regex)")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        elif args.design.endswith(".v"):
            masters = netlist_masters(args.design)
        else:
            raise InputError(f"{args.design}: neither .v nor .def")
    except (OSError, InputError) as error:
        sys.exit(f"slvt-share: FAIL: {error}")

    by_flavour = Counter()
    physical = macros = 0
    unknown = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical += count
        elif match:
            by_flavour[FLAVOURS[match.group(2)]] += count
        elif any(re.fullmatch(pattern, master) for pattern in args.macro):
            macros += count
        else:
            unknown[master] += count

    lines = [f"design   {args.design}", ""]
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        lines.append(f"FAIL: {sum(unknown.values())} instances of unrecognized cells: {names}")
        report(lines, args.out)
        sys.exit(1)
    cells = sum(by_flavour.values())
    if cells == 0:
        lines.append("FAIL: no standard cells found")
        report(lines, args.out)
        sys.exit(1)

    lines.append(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        lines.append(f"{flavour:8} {by_flavour[flavour]:8d} {100 * by_flavour[flavour] / cells:7.2f}%")
    lines.append(f"{'total':8} {cells:8d}")
    lines.append(f"not counted: {physical} tap, fill and decap cells, {macros} macros")
    share = 100 * by_flavour["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    lines += ["", f"{verdict}: SLVT share {share:.2f}% against a limit of {args.limit:g}%"]
    report(lines, args.out)
    sys.exit(0 if verdict == "PASS" else 1)


def report(lines, out):
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
