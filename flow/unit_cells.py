#!/usr/bin/env python3

import argparse
import re
from collections import defaultdict
from pathlib import Path

from floorplan import lef_sizes


def unit_of(name):
    parts = name.split(".")
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return part[2:], ".".join(parts[: depth + 1])
    return "top", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()
    sizes = lef_sizes(args.platform)
    cells = defaultdict(int)
    area = defaultdict(float)
    registers = defaultdict(int)
    places = defaultdict(set)
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(", re.M)
    for master, name in pattern.findall(Path(args.netlist).read_text()):
        if master == "module":
            continue
        unit, place = unit_of(name)
        cells[unit] += 1
        area[unit] += sizes.get(master, 0.0)
        places[unit].add(place)
        if re.match(r"(S?DFF|SDF|DFFASR)", master):
            registers[unit] += 1
    print(f"{'unit':24} {'instances':>9} {'cells':>8} {'registers':>9} {'area_um2':>10}")
    for unit in sorted(cells, key=lambda u: -cells[u]):
        print(f"{unit:24} {len(places[unit]):9d} {cells[unit]:8d} {registers[unit]:9d} {area[unit]:10.1f}")
    print(f"{'total':24} {'':9} {sum(cells.values()):8d} {sum(registers.values()):9d} {sum(area.values()):10.1f}")


if __name__ == "__main__":
    main()
