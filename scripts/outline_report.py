#!/usr/bin/env python3
"""Outline and utilization of a placed DEF."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_")


class InputError(Exception):
    pass


def lef_views(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
            elif words[0] == "SITE" and len(words) >= 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "CLASS" and macro and len(words) >= 2:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
    return sizes, classes, sites


def def_sections(path):
    units = None
    die = None
    rows = []
    components = Counter()
    unplaced = []
    declared = None
    section = None
    entry = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                section = "done"
                continue
            entry.extend(words)
            if entry[-1] != ";":
                continue
            if entry[0] != "-" or len(entry) < 3:
                raise InputError(f"line {number}: unparsed component {' '.join(entry[:6])}")
            components[entry[2]] += 1
            if not {"+ PLACED", "+ FIXED", "+ COVER"} & {" ".join(pair) for pair in zip(entry, entry[1:])}:
                unplaced.append(entry[1])
            entry = []
            continue
        if words[0] == "UNITS":
            if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"]:
                raise InputError(f"line {number}: unparsed UNITS line")
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                raise InputError(f"line {number}: the die is not given as one rectangle")
            die = [int(value) for point in points for value in point]
        elif words[0] == "ROW":
            match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", line.strip())
            if not match:
                raise InputError(f"line {number}: unparsed ROW line")
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            rows.append((site, x, y, count_x, count_y, step_x, step_y))
        elif words[0] == "COMPONENTS":
            if len(words) < 3 or not words[1].isdigit():
                raise InputError(f"line {number}: unparsed COMPONENTS header")
            declared = int(words[1])
            section = "COMPONENTS"
    if units is None:
        raise InputError("no UNITS line in the DEF")
    if die is None:
        raise InputError("no DIEAREA in the DEF")
    if not rows:
        raise InputError("no ROW in the DEF")
    if declared is None:
        raise InputError("no COMPONENTS section in the DEF")
    if section != "done" or entry:
        raise InputError("COMPONENTS section is not closed")
    if sum(components.values()) != declared:
        raise InputError(f"COMPONENTS declares {declared} entries and holds {sum(components.values())}")
    if unplaced:
        raise InputError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--aspect", type=float, required=True, help="core width over height")
    parser.add_argument("--aspect-tolerance", type=float, required=True, help="percent")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        sizes, classes, sites = lef_views(args.lef)
        units, die, rows, components = def_sections(args.def_file)
    except (OSError, InputError) as error:
        sys.exit(f"outline-report: FAIL: {error}")

    faults = []
    missing = sorted(master for master in components if master not in sizes)
    if missing:
        faults.append(f"no LEF size for {len(missing)} masters, such as {', '.join(missing[:4])}")

    # Core: the bounding box of the rows
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            faults.append(f"no LEF size for site {site}")
            break
        width, height = sites[site]
        x1 = x + (count_x - 1) * step_x + round(width * units)
        y1 = y + (count_y - 1) * step_y + round(height * units)
        box = (x, y, x1, y1)
        core = box if core is None else (min(core[0], x), min(core[1], y), max(core[2], x1), max(core[3], y1))

    cell_area = macro_area = physical_area = 0.0
    cells = macros = physical = 0
    for master, count in components.items():
        if master not in sizes:
            continue
        area = count * sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macro_area += area
            macros += count
        elif PHYSICAL.match(master):
            physical_area += area
            physical += count
        else:
            cell_area += area
            cells += count

    if faults or core is None:
        sys.exit("outline-report: FAIL: " + "; ".join(faults or ["no core"]))

    def measure(box):
        width = (box[2] - box[0]) / units
        height = (box[3] - box[1]) / units
        return width, height, width * height

    die_w, die_h, die_area = measure(die)
    core_w, core_h, core_area = measure(core)
    utilization = 100 * (cell_area + macro_area) / core_area
    free_utilization = 100 * cell_area / (core_area - macro_area)

    lines = [
        f"design     {args.def_file}",
        "",
        f"{'item':28} {'value':>12}",
        f"{'die width, um':28} {die_w:12.3f}",
        f"{'die height, um':28} {die_h:12.3f}",
        f"{'die area, um2':28} {die_area:12.1f}",
        f"{'core width, um':28} {core_w:12.3f}",
        f"{'core height, um':28} {core_h:12.3f}",
        f"{'core area, um2':28} {core_area:12.1f}",
        f"{'core aspect, width/height':28} {core_w / core_h:12.4f}",
        f"{'standard cells':28} {cells:12d}",
        f"{'standard cell area, um2':28} {cell_area:12.1f}",
        f"{'macros':28} {macros:12d}",
        f"{'macro area, um2':28} {macro_area:12.1f}",
        f"{'tap, fill and decap cells':28} {physical:12d}",
        f"{'tap, fill and decap, um2':28} {physical_area:12.1f}",
        f"{'utilization, %':28} {utilization:12.2f}",
        f"{'utilization outside macros':28} {free_utilization:12.2f}",
        "",
    ]

    misses = []
    for name, width, height in (("die", die_w, die_h), ("core", core_w, core_h)):
        error = 100 * abs(width / height / args.aspect - 1)
        if error > args.aspect_tolerance:
            misses.append(f"{name} aspect {width / height:.4f} is {error:.2f}% from {args.aspect:g}")
        if width <= height:
            misses.append(f"{name} is {width:.2f} um wide and {height:.2f} um high, so its long edges are not north and south")
    if cells == 0:
        misses.append("no standard cells placed")
    lines += [f"FAIL: {miss}" for miss in misses]
    if not misses:
        lines.append(f"PASS: outline {core_w:.2f} x {core_h:.2f} um core, aspect within {args.aspect_tolerance:g}% of {args.aspect:g}, long edges north and south")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
