#!/usr/bin/env python3
"""Copies the block's own pin shapes onto the drawn datatype, where the layout deck reads metal."""

import sys

import klayout.db as db

PIN_DATATYPE, DRAWN_DATATYPE = 251, 0
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in METAL_LAYERS:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    if not copied:
        sys.exit(f"gds_pins: no pin shapes in {source}")
    layout.write(target)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWN_DATATYPE}")


if __name__ == "__main__":
    main()
