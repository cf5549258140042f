#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from floorplan import (CELL_LEFS, FROZEN_DIE, HALO, LANES, SOUTH_BAND, UTILIZATION, lef_sizes)

UTILIZATION_BAND = (UTILIZATION - 0.02, UTILIZATION + 0.10)
CHAINS = 16
MACRO_ORIENTS = {"N", "FN"}
MIN_CHANNEL = 10.0
PIN_LAYERS = {"M4", "M5"}
ROUTING_LAYERS = ("M2", "M7")


def lane_of(name):
    """The lane whose region must hold an instance, or None."""
    match = re.match(r"g_lane\[(\d+)\]\.u_lane_receiver\.", name)
    if match:
        return int(match.group(1))
    match = re.match(r"u_write_path\.phy_wr_data\[(\d+)\]", name)
    if match:
        return int(match.group(1)) // 32
    match = re.match(r"u_write_path\.phy_wr_valid\[(\d+)\]", name)
    if match:
        return 9 + int(match.group(1))
    match = re.match(r"u_pattern_generator\.g_dq\[(\d+)\]\.", name)
    if match:
        return int(match.group(1)) // 4
    return None


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name.replace("\\", "")] = (None, None, None, None)

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            int(place.group(1)) / units if place else None,
            int(place.group(2)) / units if place else None)

    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return die, components, pins, nets


def read_special_nets(path):
    text = Path(path).read_text()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    connected = set()
    for entry in (match.group(1) if match else "").split(";"):
        net = re.search(r"-\s+(\S+)", entry)
        if not net:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst != "PIN":
                connected.add((inst.replace("\\", ""), pin, net.group(1)))
    return connected


def supply_pins(platform):
    """Power and ground pins of each cell and macro, from the kit's LEF."""
    pins = {}
    for name in CELL_LEFS:
        macro = pin = None
        for line in (Path(platform) / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro][pin] = "VDD" if words[1].rstrip(";") == "POWER" else "VSS"
    return pins


def read_settings(*paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check(def_path, settings, sizes, supplies):
    misses = []
    die, components, pins, nets = read_def(def_path)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # the frozen outline, in the layout and in the flow's settings
    outlines = [("die", die)]
    if "DIE_AREA" in settings:
        outlines.append(("DIE_AREA", [float(v) for v in settings["DIE_AREA"].split()]))
    for what, box in outlines:
        if abs(box[2] - box[0] - FROZEN_DIE[0]) > 0.001 or abs(box[3] - box[1] - FROZEN_DIE[1]) > 0.001:
            misses.append(f"{what} {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, "
                          f"not the frozen {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")

    # placement and utilization
    unplaced = [name for name, (master, *_rest) in components.items() if master is None]
    if unplaced:
        misses.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    unknown = sorted({c[0] for c in components.values() if c[0] and c[0] not in sizes})
    if unknown:
        misses.append(f"no size for {', '.join(unknown[:3])}")
    used = sum(sizes.get(c[0], 0.0) for c in components.values()
               if c[0] and not c[0].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        misses.append(f"utilization {utilization:.1%} outside {UTILIZATION_BAND[0]:.0%} to {UTILIZATION_BAND[1]:.0%}")

    # every supply pin of every instance on its grid net
    connected = read_special_nets(def_path)
    unsupplied = []
    for name, (master, *_rest) in components.items():
        if master and master not in supplies:
            misses.append(f"no supply pins known for {master}")
            continue
        for pin, net in (supplies[master].items() if master else ()):
            if (name, pin, net) not in connected and ("*", pin, net) not in connected:
                unsupplied.append(f"{name}/{pin}")
    if unsupplied:
        misses.append(f"{len(unsupplied)} supply pins not on VDD or VSS, such as {unsupplied[0]}")

    # macros: orientation, inside the core, halos free of cells, pin edge facing a channel
    macros = {name: c for name, c in components.items() if c[0] and c[0].startswith("fakeram")}
    if len(macros) != 15:
        misses.append(f"{len(macros)} macros, not 15")
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        if orient not in MACRO_ORIENTS:
            misses.append(f"{name} is placed {orient}, not N (R0) or FN (MY)")
        width, height = (16.72, 84.0) if master == "fakeram_256x128" else (33.25, 46.8)
        boxes[name] = (x, y, x + width, y + height, orient)
        if x < core[0] or y < core[1] or x + width > core[2] or y + height > core[3]:
            misses.append(f"{name} leaves the core")
    for name, (master, x, y, orient) in components.items():
        if not master or name in macros or master.startswith("TAPCELL"):
            continue
        for macro, (left, bottom, right, top, _) in boxes.items():
            if left - HALO < x < right + HALO - 0.01 and bottom - HALO < y < top + HALO - 0.01:
                misses.append(f"{name} lies in the halo of {macro}")
                break
    for name, (left, bottom, right, top, orient) in boxes.items():
        edge = left if orient == "N" else right
        facing = [b for other, b in boxes.items() if other != name and b[1] < top and b[3] > bottom]
        if orient == "N":
            gap = min([edge - b[2] for b in facing if b[2] <= edge] + [edge - core[0]])
        else:
            gap = min([b[0] - edge for b in facing if b[0] >= edge] + [core[2] - edge])
        if gap < MIN_CHANNEL:
            misses.append(f"pins of {name} face a channel of {gap:.1f} um")

    # lane regions: each lane's column of the south band holds its lane receiver, its write-path
    # output registers and its pattern LFSRs
    column = (core[2] - core[0]) / LANES
    members = 0
    outside = []
    for name, (master, x, y, orient) in components.items():
        lane = lane_of(name) if master else None
        if lane is None:
            continue
        members += 1
        width = sizes.get(master, 0.0) / 0.27
        left = core[0] + lane * column
        if not (left - 0.001 <= x and x + width <= left + column + 0.001
                and core[1] - 0.001 <= y and y + 0.27 <= core[1] + SOUTH_BAND + 0.001):
            outside.append(f"{name} at ({x:.2f}, {y:.2f})")
    if outside:
        misses.append(f"{len(outside)} lane cells outside their lane's region, such as {outside[0]}")
    if members == 0:
        misses.append("no lane receiver, write-path output or pattern cells found")

    # pins by edge and lane column
    for name, (layer, x, y) in pins.items():
        if x is None:
            misses.append(f"pin {name} unplaced")
            continue
        if layer not in PIN_LAYERS:
            misses.append(f"pin {name} on {layer}")
        base = name.split("[")[0]
        if base.startswith(("ctl_", "ck_core", "rst_core_n")):
            side = "north"
        elif base.startswith(("lane", "rck", "phy_", "rst_phy_n")):
            side = "south"
        elif base.startswith(("scan_", "ck_scan")):
            side = "west"
        else:
            misses.append(f"pin {name} belongs to no interface")
            continue
        actual = ("north" if abs(y - die[3]) < 0.5 else "south" if abs(y - die[1]) < 0.5
                  else "west" if abs(x - die[0]) < 0.5 else "east")
        if actual != side:
            misses.append(f"pin {name} on the {actual} edge, not the {side}")
            continue
        lane = None
        match = re.match(r"(?:lane|rck)(\d+)", base)
        if match:
            lane = int(match.group(1))
        elif base in ("phy_wr_data", "ctl_rd_data", "ctl_wr_data"):
            lane = int(name.split("[")[1].rstrip("]")) // 32
        if lane is not None and not core[0] + lane * column <= x <= core[0] + (lane + 1) * column:
            misses.append(f"pin {name} outside the column of lane {lane}")
    ck_core = pins.get("ck_core")
    if ck_core and ck_core[1] is not None and abs(ck_core[1] - (core[0] + core[2]) / 2) > 1.5:
        misses.append(f"ck_core at {ck_core[1]:.1f} um, not the middle of the north edge")

    # scan chains from each scan_in to its scan_out, through repair buffers and inverter pairs
    readers = {}
    output_net = {}
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            readers.setdefault(net, []).append((inst, pin))
            if inst == "PIN":
                port_net[pin] = net
            elif pin in ("QN", "Q", "Y"):
                output_net[inst] = net

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found, ports, seen, todo = [], set(), set(), [net]
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in readers.get(current, []):
                master = components.get(inst, (None,))[0] or ""
                if inst == "PIN":
                    ports.add(pin)
                elif pin == "SI" or (pin == "D" and master.startswith("DLL")):
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")):
                    todo.append(output_net.get(inst))
        return found, ports

    scan_flops = {name for name, c in components.items() if c[0] and c[0].startswith("SDF")}
    stitched = set()
    chains = 0
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        while net is not None:
            found, ports = reach(net)
            if not found and f"scan_out[{chain}]" in ports:
                chains += 1
                break
            if len(found) != 1:
                misses.append(f"chain {chain} breaks after {length} cells")
                break
            inst = found[0]
            if inst in stitched:
                misses.append(f"chain {chain} loops at {inst}")
                break
            stitched.add(inst)
            length += 1
            net = output_net.get(inst)
    if chains != CHAINS:
        misses.append(f"{chains} complete scan chains, not {CHAINS}")
    left_out = scan_flops - stitched
    latches = len(stitched - scan_flops)
    if left_out:
        misses.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")

    # layers
    if (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) != ROUTING_LAYERS:
        misses.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to "
                      f"{settings.get('MAX_ROUTING_LAYER')}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if float(settings.get(name, 0)) < HALO:
            misses.append(f"{name} below {HALO} um")

    summary = (f"utilization {utilization:.1%}, {len(macros)} macros, {members} lane cells in their regions, {len(pins)} pins, "
               f"{chains} chains over {len(stitched & scan_flops)} scan flops and {latches} lockup latches")
    return misses, summary


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan "
                                     "and scan plan; exits 1 on any miss or unreadable input.")
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+", help="the flow's config.mk and the floorplan's outline.mk")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()
    try:
        settings = read_settings(*args.settings)
        misses, summary = check(args.def_file, settings, lef_sizes(args.platform), supply_pins(args.platform))
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 1
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"{'FAIL' if misses else 'PASS'} {summary}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
