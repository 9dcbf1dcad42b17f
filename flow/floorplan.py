#!/usr/bin/env python3
"""Floorplan of iwf, sized from the synthesized netlist."""

import argparse
import glob
import json
import math
import os
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.5                       # width over height, long edges north and south
SITE_W, SITE_H = 0.054, 0.27
MARGIN = 2.16                      # die edge to core edge, a whole number of sites and rows
HALO = 2.0                         # macro keep-out on every side

NORTH_BAND = 30.0                  # lane front ends and elastic buffers
SOUTH_BAND = 25.0                  # compressor, packetizer and stream output
CHANNEL = 20.0                     # between the facing pin edges of a ring group
GROUP_GAP = 2 * HALO               # between the back-to-back columns of neighbouring groups
REORDER_CHANNEL = 10.0
REGFILE_CHANNEL = 10.0
FENCE_W, FENCE_H = 14.04, 5.4      # pointer and synchronizer fence of one elastic buffer

RING, REORDER = "fakeram7_256x256", "fakeram_256x128"
REGFILE_T7, REGFILE_T6 = "fakeregfile_128x64", "fakeregfile_64x64"

# Ring groups: carriers 4L..4L+3 of lane L, placed west and east in the north row, then in the
# south row. Every pin edge faces the group's channel, and the read pins (low in the LEF) face the
# middle band: R0 and MX keep the pins on the west edge, MY and R180 move them to the east edge.
GROUP_SLOTS = [("west", "north", "MY"), ("east", "north", "R0"),
               ("west", "south", "R180"), ("east", "south", "MX")]

# Scan flops that replace the synthesized ones, for the area after the swap
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, step):
    return round(round(value / step) * step, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def measure(netlist, sizes):
    cells = macros = 0.0
    count = 0
    for master, number in netlist_masters(netlist).items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        base, _, vt = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            master = f"{SCAN_TWIN[base]}_ASAP7_75t_{vt}"
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += number * width * height
        else:
            cells += number * width * height
            count += number
    return cells, macros, count


def plan(cells, macros, sizes):
    core_area = (cells + macros) / UTILIZATION
    core_w = snap(math.sqrt(core_area * ASPECT), SITE_W * 20)
    core_h = snap(core_w / ASPECT, SITE_H * 4)
    ring_w, ring_h = sizes[RING]
    reorder_w, reorder_h = sizes[REORDER]
    group_w = 2 * ring_w + CHANNEL

    # Ring rows: the north row hangs from the north band, the south row stands on the south band
    north_y = core_h - NORTH_BAND - ring_h
    south_y = SOUTH_BAND
    middle = (south_y + ring_h, north_y)
    if middle[1] - middle[0] < 40:
        sys.exit(f"floorplan: middle band of {middle[1] - middle[0]:.1f} um is too low")

    placements = []
    groups = []
    for lane in range(4):
        x0 = lane * (group_w + GROUP_GAP)
        groups.append((x0, x0 + group_w))
        for slot, (side, row, orient) in enumerate(GROUP_SLOTS):
            x = x0 if side == "west" else x0 + ring_w + CHANNEL
            y = north_y if row == "north" else south_y
            placements.append({"master": RING, "index": 4 * lane + slot, "x": x, "y": y,
                               "orient": orient, "w": ring_w, "h": ring_h})

    # Reorder banks flush with the east edge of the south row, pins facing their own channel
    east = core_w - reorder_w
    west = east - REORDER_CHANNEL - reorder_w
    if west - groups[-1][1] < 14 + 2 * HALO:
        sys.exit(f"floorplan: core width {core_w} leaves no room for the reorder banks")
    placements.append({"master": REORDER, "index": 0, "x": west, "y": south_y, "orient": "R180",
                       "w": reorder_w, "h": reorder_h})
    placements.append({"master": REORDER, "index": 1, "x": east, "y": south_y, "orient": "MX",
                       "w": reorder_w, "h": reorder_h})

    # Shuffle register files in the middle band east of the centre, in facing pairs
    x = snap(core_w * 0.58, SITE_W)
    for master in (REGFILE_T7, REGFILE_T6):
        width, height = sizes[master]
        y = snap((middle[0] + middle[1] - height) / 2, SITE_H)
        placements.append({"master": master, "index": 0, "x": x, "y": y, "orient": "MY",
                           "w": width, "h": height})
        placements.append({"master": master, "index": 1, "x": x + width + REGFILE_CHANNEL, "y": y,
                           "orient": "R0", "w": width, "h": height})
        x = snap(x + 2 * width + REGFILE_CHANNEL + 16, SITE_W)
    for item in placements:
        item["x"], item["y"] = snap(item["x"], SITE_W), snap(item["y"], SITE_H)

    # Keep-outs between back-to-back ring columns, too narrow for a row with taps
    blockages = []
    for left, right in zip(groups, groups[1:]):
        for y in (north_y, south_y):
            blockages.append([left[1], y - HALO, right[0], y + ring_h + HALO])

    # Pass-through corridor over the back-to-back columns of groups 0 and 1
    corridor = (groups[0][1] - ring_w, groups[1][0] + ring_w)

    # Elastic buffer fences in the north band, over each group's channel and clear of the corridor
    fences = []
    for lane, (x0, x1) in enumerate(groups):
        centre = x0 + ring_w + CHANNEL / 2
        if lane == 0:
            centre = min(centre, corridor[0] - FENCE_W / 2 - 2)
        elif lane == 1:
            centre = max(centre, corridor[1] + FENCE_W / 2 + 2)
        fx = snap(centre - FENCE_W / 2, SITE_W)
        fy = snap(core_h - NORTH_BAND / 2 - FENCE_H / 2, SITE_H)
        fences.append({"lane": lane, "box": [fx, fy, snap(fx + FENCE_W, SITE_W), snap(fy + FENCE_H, SITE_H)]})

    # Pin regions in core coordinates along each edge
    centre = core_w / 2
    pins = [
        {"ports": ["lane0_*", "rx_clk0"], "edge": "top", "range": [groups[0][0] + 2, corridor[0] - 1]},
        {"ports": ["dl_out*"], "edge": "top", "range": list(corridor)},
        {"ports": ["lane1_*", "rx_clk1"], "edge": "top", "range": [corridor[1] + 1, groups[1][1]]},
        {"ports": ["lane2_*", "rx_clk2"], "edge": "top", "range": list(groups[2])},
        {"ports": ["lane3_*", "rx_clk3"], "edge": "top", "range": list(groups[3])},
        {"ports": ["dl_in*"], "edge": "bottom", "range": list(corridor)},
        {"ports": ["core_clk", "cfg_clk"], "edge": "bottom", "range": [centre - 1, centre + 1], "group": True},
        {"ports": ["m_axis_*"], "edge": "bottom", "range": [groups[3][0], core_w - 2]},
        {"ports": ["s_axil_*", "irq", "cfg_rst_n"], "edge": "left", "range": [middle[0], core_h - 10]},
        {"ports": ["tu_*", "core_rst_n", "rx_rst_n*"], "edge": "left", "range": [10, middle[0]]},
        {"ports": ["scan_*", "test_mode"], "edge": "right", "range": [middle[0], middle[1]]},
    ]
    return {"core": [core_w, core_h], "margin": MARGIN, "utilization": UTILIZATION, "aspect": ASPECT,
            "halo": HALO, "macros": placements, "blockages": blockages, "fences": fences,
            "corridor": list(corridor), "middle_band": list(middle), "pins": pins}


def tcl_macros(layout, cells, macros, count):
    core_w, core_h = layout["core"]
    out = [
        "# Macros, keep-outs and fences of iwf. Generated by flow/floorplan.py; edit that instead.",
        f"# Core {core_w} x {core_h} um for {count} cells of {cells:.0f} um2 after the scan swap",
        f"# and {macros:.0f} um2 of macros, at {layout['utilization']:.0%}.",
        "",
        "set block [ord::get_db_block]",
        "set origin_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]",
        "set origin_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]",
        "",
        "# Macros of one master in the order of the index in their instance names",
        "proc macros_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} {",
        "      regexp {(\\d+)\\\\?\\]\\.bank} [$inst getName] -> index",
        "      lappend found [list [expr {[info exists index] ? $index : 0}] [$inst getName] $inst]",
        "      unset -nocomplain index",
        "    }",
        "  }",
        "  return [lmap item [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $item 2}]",
        "}",
        "",
        "proc place_one {inst x y orient} {",
        "  global origin_x origin_y",
        "  place_macro -macro_name [$inst getName] -location [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] \\",
        "    -orientation $orient",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
    ]
    by_master = {}
    for item in layout["macros"]:
        by_master.setdefault(item["master"], []).append(item)
    for master, items in by_master.items():
        items.sort(key=lambda item: item["index"])
        out.append(f"# {master}")
        out.append(f"set insts [macros_of {master}]")
        out.append(f"if {{[llength $insts] != {len(items)}}} {{ error \"floorplan: [llength $insts] {master}, planned {len(items)}\" }}")
        for position, item in enumerate(items):
            out.append(f"place_one [lindex $insts {position}] {item['x']:.3f} {item['y']:.3f} {item['orient']}")
        out.append("")
    out.append("# Keep-outs between back-to-back ring columns")
    out.append("proc keep_out {x0 y0 x1 y1} {")
    out.append("  global block origin_x origin_y")
    out.append("  odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$origin_x + $x0}]] [ord::microns_to_dbu [expr {$origin_y + $y0}]] \\")
    out.append("    [ord::microns_to_dbu [expr {$origin_x + $x1}]] [ord::microns_to_dbu [expr {$origin_y + $y1}]]")
    out.append("}")
    for box in layout["blockages"]:
        out.append("keep_out " + " ".join(f"{v:.3f}" for v in box))
    out.append("")
    out.append("# Pointer and synchronizer fences of the elastic buffers")
    out.append("source $::env(FLOW_DIR)/fences.tcl")
    for fence in layout["fences"]:
        x0, y0, x1, y1 = fence["box"]
        out.append(f"fence_elastic_buffer {fence['lane']} [expr {{$origin_x + {x0:.3f}}}] [expr {{$origin_y + {y0:.3f}}}] "
                   f"[expr {{$origin_x + {x1:.3f}}}] [expr {{$origin_y + {y1:.3f}}}]")
    out.append("")
    return "\n".join(out)


def tcl_pins(layout):
    out = ["# Pin regions of iwf. Generated by flow/floorplan.py; edit that instead.", "",
           "set core [[ord::get_db_block] getCoreArea]",
           "set origin_x [ord::dbu_to_microns [$core xMin]]",
           "set origin_y [ord::dbu_to_microns [$core yMin]]", ""]
    for region in layout["pins"]:
        origin = "origin_x" if region["edge"] in ("top", "bottom") else "origin_y"
        low, high = region["range"]
        group = " -group -order" if region.get("group") else ""
        ports = " ".join(region["ports"])
        out.append(f"set_io_pin_constraint{group} -pin_names [lmap port [get_ports {{{ports}}}] {{get_name $port}}] \\")
        out.append(f"  -region {region['edge']}:[expr {{${origin} + {low:.2f}}}]-[expr {{${origin} + {high:.2f}}}]")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--cell-area", type=float, help="cell area in um2 in place of the netlist's, for a trial outline")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = lef_sizes(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                      [os.path.join(lef_dir, f"{m}.lef") for m in (RING, REORDER, REGFILE_T7, REGFILE_T6)])
    cells, macros, count = measure(args.netlist, sizes)
    if args.cell_area:
        cells = args.cell_area
    layout = plan(cells, macros, sizes)
    core_w, core_h = layout["core"]
    layout["cell_area"], layout["macro_area"], layout["cells"] = round(cells, 1), round(macros, 1), count

    os.makedirs(args.out_dir, exist_ok=True)
    with open(os.path.join(args.out_dir, "floorplan.mk"), "w") as out:
        out.write("# Outline of iwf. Generated by flow/floorplan.py.\n")
        out.write(f"export CORE_AREA = {MARGIN} {MARGIN} {MARGIN + core_w:.3f} {MARGIN + core_h:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {2 * MARGIN + core_w:.3f} {2 * MARGIN + core_h:.3f}\n")
    with open(os.path.join(args.out_dir, "floorplan.tcl"), "w") as out:
        out.write(tcl_macros(layout, cells, macros, count))
    with open(os.path.join(args.out_dir, "pins.tcl"), "w") as out:
        out.write(tcl_pins(layout))
    with open(os.path.join(args.out_dir, "floorplan.json"), "w") as out:
        json.dump(layout, out, indent=1)
    print(f"floorplan: {count} cells, {cells:.0f} um2 with scan, macros {macros:.0f} um2, "
          f"core {core_w} x {core_h} um, die {2 * MARGIN + core_w:.2f} x {2 * MARGIN + core_h:.2f} um")


if __name__ == "__main__":
    main()
