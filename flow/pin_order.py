#!/usr/bin/env python3
"""Pin order of the block from its DEF: every pin with its edge, layer and position."""

import csv
import re
import sys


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
        if not name:
            continue
        if not place or not layer:
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            sys.exit(f"pin_order: pin {name.group(1)} has no place or layer")
        x, y = int(place.group(1)), int(place.group(2))
        gaps = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(gaps, key=gaps.get)
        position = x if edge in ("south", "north") else y
        rows.append((edge, position, name.group(1).replace("\\", ""), direction.group(1) if direction else "",
                     layer.group(1), x / units, y / units))
    if not rows:
        sys.exit(f"pin_order: no pins in {source}")
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(target, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for edge, _, name, direction, layer, x, y in rows:
            writer.writerow([name, direction.lower(), edge, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"pin_order: {len(rows)} pins")


if __name__ == "__main__":
    main()
