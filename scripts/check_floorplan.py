#!/usr/bin/env python3
"""Holds the placed iwf and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys

# Pin edge of a fakeram or fakeregfile in each orientation; the LEF puts every signal pin on the
# west edge, and the read data at the low end of it
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
READ_END = {"N": "south", "FN": "south", "FS": "north", "S": "north"}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SLVT_CAP = 28.0
UTILIZATION_RISE = 8.0            # points that placement may add to the planned utilization
SCAN_CHAINS = {"core_clk": 11, "cfg_clk": 1, "rx_clk0": 1, "rx_clk1": 1, "rx_clk2": 1, "rx_clk3": 1}
FIRST_STAGE = re.compile(r"\.(stage(\[\d+\])?|sync_stage_n)(\$\S*)?$")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATERS = ("BUF", "INV", "CKINV", "HB")
TOP_LAYER = "M7"


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "units": 1000}
    section = None
    statement = []
    for raw in open(path):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:2] + numbers[-2:]
            for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                if line.startswith(name + " "):
                    section = name
            continue
        if line.startswith("END " + section):
            section = None
            continue
        statement.append(line)
        if not line.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][plain(name)] = (master, status, int(x), int(y), orient)
            elif text.startswith("- "):
                name, master = text.split()[1:3]
                design["components"][plain(name)] = (master, "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            name = plain(text.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            design["pins"][name] = {"layer": layer.group(1) if layer else None,
                                    "xy": (int(place.group(2)), int(place.group(3))) if place else None,
                                    "net": plain(net.group(1)) if net else None}
        elif section == "NETS":
            name = plain(text.split()[1])
            design["nets"][name] = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:NEW |ROUTED )(M\d+|Pad)", text):
                design.setdefault("special_layers", set()).add(layer)
        elif section == "BLOCKAGES" and "PLACEMENT" in text:
            numbers = [int(v) for v in re.findall(r"-?\d+", text)]
            design["blockages"].append(numbers[-4:])
    return design


def lef_sizes(units):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    plan = json.load(open(args.plan))
    config = read_config(args.config)
    units = design["units"]
    sizes = lef_sizes(units)
    faults = []
    notes = []

    def um(value):
        return value / units

    # Outline: 3:2, long edges north and south, the planned core
    margin = round(plan["margin"] * units)
    x0, y0, x1, y1 = design["die"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    if abs(um(core_w) - plan["core"][0]) > 0.01 or abs(um(core_h) - plan["core"][1]) > 0.01:
        faults.append(f"core {um(core_w)} x {um(core_h)} um, planned {plan['core'][0]} x {plan['core'][1]}")
    if abs(core_w / core_h - 1.5) > 0.02:
        faults.append(f"aspect {core_w / core_h:.3f}, not 3:2")

    # Utilization: planned at 53% from the netlist, and what placement added
    macros = {}
    cell_area = macro_area = 0
    counts = {"L": 0, "R": 0, "SL": 0}
    cells = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            faults.append(f"{name}: no LEF for {master}")
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macros[name] = (master, status, x, y, orient, width, height)
            macro_area += width * height
            continue
        cell_area += width * height
        if master.startswith(("FILLER", "DECAP")):
            continue
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
        if not master.startswith("TAPCELL"):
            cells += 1
            vt = master.rsplit("_", 1)[-1]
            counts[vt] = counts.get(vt, 0) + 1
    planned = (plan["cell_area"] + plan["macro_area"]) / (plan["core"][0] * plan["core"][1])
    placed = (cell_area + macro_area) / (core_w * core_h)
    notes.append(f"utilization planned {planned:.1%}, placed {placed:.1%}")
    if abs(planned - plan["utilization"]) > 0.01:
        faults.append(f"planned utilization {planned:.1%}, target {plan['utilization']:.0%}")
    if placed * 100 > plan["utilization"] * 100 + UTILIZATION_RISE:
        faults.append(f"placed utilization {placed:.1%} is over {plan['utilization']:.0%} + {UTILIZATION_RISE} points")
    share = 100.0 * counts.get("SL", 0) / max(cells, 1)
    notes.append(f"cells {cells}, SLVT {counts.get('SL', 0)} ({share:.1f}%)")
    if share > SLVT_CAP:
        faults.append(f"SLVT share {share:.1f}% over {SLVT_CAP}%")

    # Macros: planned place and orientation, pin edge facing a channel, read pins towards the middle band
    planned_macros = {}
    for item in plan["macros"]:
        planned_macros.setdefault(item["master"], []).append(item)
    middle = [core[1] + round(v * units) for v in plan["middle_band"]]
    for master, items in planned_macros.items():
        found = sorted((name for name, value in macros.items() if value[0] == master),
                       key=lambda name: (int(m.group(1)) if (m := re.search(r"\[(\d+)\]\.bank", name)) else 0, name))
        if len(found) != len(items):
            faults.append(f"{len(found)} {master}, planned {len(items)}")
            continue
        for item, name in zip(sorted(items, key=lambda item: item["index"]), found):
            _, status, x, y, orient, width, height = macros[name]
            want = (core[0] + round(item["x"] * units), core[1] + round(item["y"] * units))
            if status not in ("FIXED", "FIRM"):
                faults.append(f"macro {name} is {status}")
            # the macro placer moves a macro by up to a track so that its pins sit on tracks
            if abs(x - want[0]) > 0.1 * units or abs(y - want[1]) > 0.1 * units:
                faults.append(f"macro {name} at ({um(x)}, {um(y)}), planned ({um(want[0])}, {um(want[1])})")
            if orient != DEF_ORIENT[item["orient"]]:
                faults.append(f"macro {name} is {orient}, planned {item['orient']}")
            if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
                faults.append(f"macro {name} leaves the core")
            # the strip beside the pin edge must be free of other macros for the pin channel
            edge = PIN_EDGE.get(orient)
            probe_x = x - 1 if edge == "west" else x + width + 1
            for other, value in macros.items():
                if other != name and value[2] <= probe_x <= value[2] + value[5] and \
                        value[3] < y + height and y < value[3] + value[6]:
                    faults.append(f"macro {name}: its pin edge faces {other}")
            if master == "fakeram7_256x256":
                towards = "south" if y >= middle[1] - 1 else "north"
                if READ_END.get(orient) != towards:
                    faults.append(f"ring {name}: read pins face {READ_END.get(orient)}, not the middle band")
    names = list(macros)
    for i, first in enumerate(names):
        a = macros[first]
        for second in names[i + 1:]:
            b = macros[second]
            if a[2] < b[2] + b[5] and b[2] < a[2] + a[5] and a[3] < b[3] + b[6] and b[3] < a[3] + a[6]:
                faults.append(f"macros {first} and {second} overlap")

    # Keep-outs: no cell in a macro's halo or in a placement blockage
    halo = round(plan["halo"] * units)
    zones = [(v[2] - halo, v[3] - halo, v[2] + v[5] + halo, v[3] + v[6] + halo) for v in macros.values()]
    zones += [tuple(box) for box in design["blockages"]]
    intruders = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("fake") or master not in sizes or status == "UNPLACED":
            continue
        width, height = sizes[master]
        for zx0, zy0, zx1, zy1 in zones:
            if x < zx1 and zx0 < x + width and y < zy1 and zy0 < y + height:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} ({master}) lies in a keep-out")
                break
    if intruders > 5:
        faults.append(f"{intruders - 5} more cells in keep-outs")

    # Pins on their side and in their range
    edges = {"top": lambda xy: abs(xy[1] - y1) <= 1000, "bottom": lambda xy: abs(xy[1] - y0) <= 1000,
             "left": lambda xy: abs(xy[0] - x0) <= 1000, "right": lambda xy: abs(xy[0] - x1) <= 1000}
    claimed = set()
    for region in plan["pins"]:
        patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + r"(\[\d+\])?$") for p in region["ports"]]
        ports = [p for p in design["pins"] if any(pattern.match(p) for pattern in patterns) and p not in claimed]
        if not ports:
            faults.append(f"pin region {region['ports']} matches no port")
        claimed.update(ports)
        axis = 0 if region["edge"] in ("top", "bottom") else 1
        low = core[axis] + round(region["range"][0] * units) - 1000
        high = core[axis] + round(region["range"][1] * units) + 1000
        for port in ports:
            pin = design["pins"][port]
            if pin["xy"] is None:
                faults.append(f"pin {port} is not placed")
            elif not edges[region["edge"]](pin["xy"]) or not low <= pin["xy"][axis] <= high:
                faults.append(f"pin {port} at ({um(pin['xy'][0])}, {um(pin['xy'][1])}) is outside its {region['edge']} range")
    for port in design["pins"]:
        if port not in claimed and port not in ("VDD", "VSS"):
            faults.append(f"pin {port} has no planned side")

    # Routing layers: signals and supply pins up to M7
    if config.get("MAX_ROUTING_LAYER") != TOP_LAYER or config.get("MIN_ROUTING_LAYER") != "M2":
        faults.append(f"routing layers {config.get('MIN_ROUTING_LAYER')}..{config.get('MAX_ROUTING_LAYER')}, not M2..{TOP_LAYER}")
    for port, pin in design["pins"].items():
        if pin["layer"] and int(pin["layer"][1:]) > int(TOP_LAYER[1:]):
            faults.append(f"pin {port} on {pin['layer']}, above {TOP_LAYER}")
    for layer in sorted(design.get("special_layers", ())):
        if layer == "Pad" or int(layer[1:]) > int(TOP_LAYER[1:]):
            faults.append(f"supply wiring on {layer}, above {TOP_LAYER}")

    # Scan chains: walk each from its input port to its output port
    drivers = {}
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    clock_ports = set(SCAN_CHAINS)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if any(term == ("PIN", net) or (term[0] == "PIN" and term[1] in clock_ports) for term in design["nets"].get(net, [])):
                ports = [t[1] for t in design["nets"][net] if t[0] == "PIN"]
                return ports[0] if ports else None
            driver = drivers.get(net)
            if driver is None:
                return None
            master = design["components"][driver[0]][0]
            net = net_of.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def through_buffers(net):
        for _ in range(64):
            terms = loads.get(net, [])
            if len(terms) != 1 or not design["components"][terms[0][0]][0].startswith(REPEATERS):
                return net
            net = net_of.get((terms[0][0], "Y"))
        return net

    def before_buffers(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not design["components"][driver[0]][0].startswith(REPEATERS):
                return net
            net = net_of.get((driver[0], "A"))
        return net

    def reach(net):
        found, todo = {net}, [net]
        while todo:
            for inst, pin in loads.get(todo.pop(), []):
                if pin == "A" and design["components"][inst][0].startswith(REPEATERS):
                    after = net_of.get((inst, "Y"))
                    if after and after not in found:
                        found.add(after)
                        todo.append(after)
        return found

    scan_flops = {name for name, value in design["components"].items() if SCAN_FLOP.match(value[0])}
    seen = set()
    chain_clocks = {}
    for chain in range(16):
        port_net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        out_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        if not port_net or not out_net:
            faults.append(f"chain {chain}: scan ports are not connected")
            continue
        net, order = port_net, []
        out_net = before_buffers(out_net)
        while True:
            nets = reach(net)
            if out_net in nets:
                net = out_net
                break
            nexts = [inst for other in nets for inst, pin in loads.get(other, []) if pin == "SI"]
            if len(nexts) != 1 or nexts[0] in order:
                break
            order.append(nexts[0])
            net = net_of.get((nexts[0], "QN"))
        if net != out_net:
            faults.append(f"chain {chain}: does not reach scan_out[{chain}] ({len(order)} flops walked)")
            continue
        if not order:
            faults.append(f"chain {chain} is empty")
            continue
        if FIRST_STAGE.search(order[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {order[-1]}")
        clocks = {clock_of(inst) for inst in order}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
        chain_clocks.setdefault(next(iter(clocks)), []).append(len(order))
        if seen & set(order):
            faults.append(f"chain {chain} shares flops with another chain")
        seen |= set(order)
    if seen != scan_flops:
        faults.append(f"{len(scan_flops - seen)} scan flops are on no chain")
    for clock, count in SCAN_CHAINS.items():
        if len(chain_clocks.get(clock, [])) != count:
            faults.append(f"{clock} has {len(chain_clocks.get(clock, []))} chains, planned {count}")
    notes.append("chains " + ", ".join(f"{clock} {lengths}" for clock, lengths in sorted(chain_clocks.items(), key=str)))

    # scan_en reaches the flops through a buffer tree of small fanout
    enable_nets = {net_of.get((inst, "SE")) for inst in scan_flops}
    widest = max((len(loads.get(net, [])) for net in enable_nets), default=0)
    notes.append(f"scan_en reaches {len(scan_flops)} flops over {len(enable_nets)} leaf nets of up to {widest} pins")
    root = len(loads.get(design["pins"].get("scan_en", {}).get("net"), []))
    if root > 16 or None in enable_nets:
        faults.append(f"scan_en drives {root} pins without a buffer tree")
    if widest > 64:
        faults.append(f"a scan_en leaf net has {widest} pins")

    for note in notes:
        print("check_floorplan:", note)
    for fault in faults:
        print("check_floorplan: FAIL", fault)
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
