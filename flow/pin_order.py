#!/usr/bin/env python3
"""Pin order of the block from its DEF: every pin with its edge, layer, position and interface."""

import csv
import re
import sys

HEADER = "# Pin order of iwf, written by flow/pin_order.py (make handoff) from the final DEF"

# interface of each pin, by name; the first match wins
GROUPS = [
    (r"lane(\d)_", "lane{0}"),
    (r"rx_clk(\d)$", "lane{0}"),
    (r"(core|cfg)_clk$", "clock"),
    (r".*_rst_n\d?$", "reset"),
    (r"m_axis_", "m_axis"),
    (r"(s_axil_|irq$)", "s_axil"),
    (r"tu_", "tu"),
    (r"dl_in", "dl_in"),
    (r"dl_out", "dl_out"),
    (r"(scan_|test_mode$)", "test"),
]


def group(name):
    for pattern, label in GROUPS:
        found = re.match(pattern, name)
        if found:
            return label.format(*found.groups())
    sys.exit(f"pin_order: pin {name} belongs to no interface")


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    rows = []
    for entry in pins.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        # supplies are the M7 straps of the abstract
        if not name or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        if not place or not layer:
            sys.exit(f"pin_order: pin {name.group(1)} has no place or layer")
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(gaps, key=gaps.get)
        position = x if edge in ("south", "north") else y
        pin = name.group(1).replace("\\", "")
        rows.append((edge, position, pin, group(pin), direction.group(1) if direction else "",
                     layer.group(1), x / units, y / units))
    if not rows:
        sys.exit(f"pin_order: no pins in {source}")
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(target, "w", newline="") as out:
        out.write(HEADER + "\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "interface", "direction", "edge", "layer", "x_um", "y_um"])
        for edge, _, name, interface, direction, layer, x, y in rows:
            writer.writerow([name, interface, direction.lower(), edge, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"pin_order: {len(rows)} pins")


if __name__ == "__main__":
    main()
