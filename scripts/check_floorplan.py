#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of erx."""

import argparse
import os
import re
import sys
import tomllib

SOUTH_GROUPS = [("host write", ("hw_",)), ("link receive", ("rx_",)), ("command and event", ("cmd_", "evt_"))]
NORTH_PORTS = ("axil_", "scan_", "clk", "clk_align", "core_rst_n", "host_rst_n", "cmd_rst_n")
CLOCK_MUXES = {
    "u_clock_reset/u_core_mux/u_mux": "core",
    "u_clock_reset/u_div2_mux/u_mux": "div2",
    "u_clock_reset/u_div4_mux/u_mux": "div4",
}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
# Scan flops, buffers and repair add area after the core is sized from the synthesized netlist.
OUTLINE_TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS (\w+)", body)
            classes[name] = kind.group(1) if kind else ""
    return sizes, classes, sites


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append((site, x / scale, y / scale, (x + count_x * step_x) / scale,
                               (y + (count_y - 1) * step_y) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        entry = {"master": match.group(2), "placed": bool(place)}
        if place:
            entry.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale, orient=place.group(4))
        design["components"][unescape(match.group(1))] = entry

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2).split("+ ROUTED")[0]
        design["nets"][match.group(1)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        design.setdefault("routed", {})[match.group(1)] = re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2))
    return design


def check_area(design, settings, sizes, sites, faults):
    rows = design["rows"]
    if not rows:
        faults.append("the DEF has no rows")
        return
    if rows[0][0] not in sites:
        faults.append(f"no LEF size for the row site {rows[0][0]}")
        return
    height_of_row = sites[rows[0][0]][1]
    core = (min(row[1] for row in rows), min(row[2] for row in rows), max(row[3] for row in rows),
            max(row[4] for row in rows) + height_of_row)
    width, height = core[2] - core[0], core[3] - core[1]
    used = 0.0
    for name, entry in design["components"].items():
        size = sizes.get(entry["master"])
        if size is None:
            faults.append(f"no LEF size for {entry['master']} ({name})")
            continue
        if entry["master"].startswith(("FILLER", "DECAP")):
            continue
        used += size[0] * size[1]
    utilization = 100.0 * used / (width * height)
    print(f"core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%")
    # The outline is fixed in the settings; rows may stop short of the core's top edge by
    # less than a row.
    expected_core = [float(value) for value in settings["CORE_AREA"].split()]
    expected_die = [float(value) for value in settings["DIE_AREA"].split()]
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(design["die"], expected_die)):
        faults.append(f"the die is {design['die']}, not the settings' {expected_die}")
    if any(abs(a - b) > height_of_row for a, b in zip(core, expected_core)):
        faults.append(f"the rows span {[round(value, 3) for value in core]}, not the settings' core {expected_core}")
    design["core"] = core


def macro_box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_macros(design, settings, sizes, classes, faults):
    allowed = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    orientations = {allowed[name] for name in settings["MACRO_ORIENTATIONS"].split()}
    channel = float(settings["MACRO_PLACE_CHANNEL"].split()[0])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = {name: entry for name, entry in design["components"].items() if classes.get(entry["master"]) == "BLOCK"}
    if not macros:
        faults.append("the DEF has no macros")
        return
    boxes = {}
    core = design.get("core")
    for name, entry in sorted(macros.items()):
        if not entry["placed"]:
            faults.append(f"macro {name} is not placed")
            continue
        if entry["orient"] not in orientations:
            faults.append(f"macro {name} is placed {entry['orient']}, not one of {sorted(orientations)}")
        boxes[name] = macro_box(entry, sizes)
        x0, y0, x1, y1 = boxes[name]
        if core and (x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3):
            faults.append(f"macro {name} lies outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < -1e-3 and gap_y < -1e-3:
                faults.append(f"macros {first} and {second} overlap")
            elif gap_y < -1e-3 and 1e-3 < gap_x < channel - 1e-3:
                faults.append(f"macros {first} and {second} leave a channel of {gap_x:.2f} um")
            elif gap_x < -1e-3 and 1e-3 < gap_y < channel - 1e-3:
                faults.append(f"macros {first} and {second} leave a channel of {gap_y:.2f} um")
    intruders = 0
    for name, entry in design["components"].items():
        if name in macros or not entry["placed"] or entry["master"] not in sizes:
            continue
        width, height = sizes[entry["master"]]
        for box in boxes.values():
            if (entry["x"] < box[2] + halo_x - 1e-3 and entry["x"] + width > box[0] - halo_x + 1e-3
                    and entry["y"] < box[3] + halo_y - 1e-3 and entry["y"] + height > box[1] - halo_y + 1e-3):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} lies in the keep-out of a macro")
                break
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in macro keep-outs")
    print(f"{len(macros)} macros checked")


def check_pins(design, settings, faults):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    layers = settings["IO_PLACER_V"].split()
    supply_layer = settings["PDN_PIN_LAYER"]
    south, north = [], []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            if pin["layer"] != supply_layer:
                faults.append(f"supply pin {name} is on {pin['layer']}, not {supply_layer}")
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layer"] not in layers:
            faults.append(f"pin {name} is on {pin['layer']}, not one of {layers}")
        if abs(pin["y"] - die_y0) < 1.0:
            south.append((pin["x"], name))
        elif abs(pin["y"] - die_y1) < 1.0:
            north.append((pin["x"], name))
        else:
            faults.append(f"pin {name} is on the east or west edge")
    rank = {}
    for order, (_, prefixes) in enumerate(SOUTH_GROUPS):
        for prefix in prefixes:
            rank[prefix] = order
    last = -1
    for x, name in sorted(south):
        group = next((rank[prefix] for prefix in rank if name.startswith(prefix)), None)
        if group is None:
            faults.append(f"pin {name} is on the south edge")
            continue
        if group < last:
            faults.append(f"south pin {name} breaks the order host write, link receive, command and event")
        last = max(last, group)
    middle = (die_x0 + die_x1) / 2.0
    clock = [x for x, name in north if name == "clk"]
    for x, name in north:
        if not name.startswith(NORTH_PORTS):
            faults.append(f"pin {name} is on the north edge")
        elif name.startswith("axil_") and x <= middle:
            faults.append(f"AXI4-Lite pin {name} lies west of the middle")
        elif name.startswith("scan_") and clock and x >= clock[0]:
            faults.append(f"scan pin {name} lies east of the clock pin")
    for name in ("clk", "clk_align", "core_rst_n", "host_rst_n", "cmd_rst_n"):
        if name in design["pins"] and name not in [entry[1] for entry in north]:
            faults.append(f"pin {name} is not on the north edge")
    print(f"{len(south)} south pins and {len(north)} north pins checked")


def driver(design, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            return ("port", pin)
        if pin in OUTPUT_PINS:
            return (inst, pin)
    return None


def net_of(design, inst, pin, index):
    return index.get((inst, pin))


def clock_tree(design, inst, index):
    pin = "CLK"
    for _ in range(32):
        net = net_of(design, inst, pin, index)
        found = driver(design, net) if net else None
        if not found or found[0] == "port":
            return None
        inst = found[0]
        if inst in CLOCK_MUXES:
            return CLOCK_MUXES[inst]
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            pin = "CLK"
        elif master.startswith(("BUF", "INV", "HB")):
            pin = "A"
        else:
            return None
    return None


def through_buffers(design, net, loads):
    """The cell pins and ports that a net reaches through buffers and inverters."""
    sinks, ports = [], set()
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                ports.add(pin)
                continue
            master = design["components"][inst]["master"]
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                for other, other_pin in design["outputs"].get(inst, []):
                    pending.append(other)
            elif pin not in OUTPUT_PINS:
                sinks.append((inst, pin))
    return sinks, ports


def check_chains(design, settings, faults):
    count = int(settings["SCAN_CHAIN_COUNT"])
    index = {}
    loads = {}
    design["outputs"] = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            index[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
            if pin in OUTPUT_PINS:
                design["outputs"].setdefault(inst, []).append((net, pin))
    flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    if not flops:
        faults.append("the DEF has no scan flops")
        return
    seen = set()
    for chain in range(count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in design["pins"] or port_out not in design["pins"]:
            faults.append(f"chain {chain} has no port {port_in} or {port_out}")
            continue
        net = design["pins"][port_in]["net"]
        trees = set()
        length = 0
        while True:
            sinks, ports = through_buffers(design, net, loads)
            nexts = [inst for inst, pin in sinks if pin == "SI"]
            if port_out in ports and length:
                break
            if len(nexts) != 1:
                faults.append(f"chain {chain} breaks after {length} flops (net {net} feeds {len(nexts)} scan inputs)")
                break
            flop = nexts[0]
            if flop in seen:
                faults.append(f"chain {chain} runs into {flop} a second time")
                break
            seen.add(flop)
            trees.add(clock_tree(design, flop, index))
            length += 1
            net = net_of(design, flop, "QN", index)
            if net is None:
                faults.append(f"chain {chain} ends at {flop}, whose output is open")
                break
        if None in trees:
            faults.append(f"chain {chain} holds a flop on no functional clock tree")
        if len(trees - {None}) > 1:
            faults.append(f"chain {chain} spans the clock trees {sorted(trees - {None})}")
        print(f"chain {chain}: {length} flops on {sorted(tree for tree in trees if tree)}")
    extra = [pin for pin in design["pins"] if re.match(r"scan_in\[(\d+)\]", pin) and int(re.match(r"scan_in\[(\d+)\]", pin).group(1)) >= count]
    if extra:
        faults.append(f"scan ports beyond {count} chains: {extra}")
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops are on no chain, such as {sorted(flops - seen)[0]}")


def check_layers(design, settings, limits, faults):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    if top and settings["MAX_ROUTING_LAYER"] != top:
        faults.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the limit is {top}")
    if supply and settings["MAX_SUPPLY_LAYER"] != supply:
        faults.append(f"MAX_SUPPLY_LAYER is {settings['MAX_SUPPLY_LAYER']}, the limit is {supply}")
    if supply and settings["PDN_PIN_LAYER"] != supply:
        faults.append(f"PDN_PIN_LAYER is {settings['PDN_PIN_LAYER']}, the limit is {supply}")
    highest = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    for name, pin in design["pins"].items():
        if pin["net"] not in ("VDD", "VSS") and pin["layer"] and int(pin["layer"].lstrip("M")) > highest:
            faults.append(f"signal pin {name} is on {pin['layer']}, above {settings['MAX_ROUTING_LAYER']}")
    for net, layers in design.get("routed", {}).items():
        above = [layer for layer in layers if int(layer.lstrip("M")) > highest]
        if above:
            faults.append(f"net {net} is routed on {above[0]}, above {settings['MAX_ROUTING_LAYER']}")
            break


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exits 1 on a fault and 2 when an input cannot be read.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/erx.limits.toml")
    parser.add_argument("--platform", default=None, help="platform folder; default from the settings")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        platform = args.platform or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", settings["PLATFORM"])
        lefs = [os.path.join(platform, "lef", name) for name in sorted(os.listdir(os.path.join(platform, "lef")))
                if name.endswith(".lef") and ("_1x_" in name or name.split(".")[0] in settings["MACRO_NAMES"].split())]
        if not lefs:
            raise Unreadable(f"no LEF files in {platform}")
        sizes, classes, sites = read_lef_sizes(lefs)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        design = read_def(args.def_file)
    except (OSError, KeyError, IndexError, Unreadable, tomllib.TOMLDecodeError) as error:
        print(f"ERROR: cannot check the floorplan: {error}")
        return 2

    faults = []
    check_area(design, settings, sizes, sites, faults)
    check_macros(design, settings, sizes, classes, faults)
    check_pins(design, settings, faults)
    check_chains(design, settings, faults)
    check_layers(design, settings, limits, faults)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
