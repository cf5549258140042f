#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_AREA = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def lef_files(settings, platform):
    vts = settings.get("ASAP7_USE_VT", "RVT").split() or ["RVT"]
    tags = {flavor: tag for tag, flavor in FLAVORS.items()}
    files = []
    for vt in vts:
        if vt not in tags:
            raise Unreadable(f"unknown threshold flavor {vt} in ASAP7_USE_VT")
        files.append(Path(platform) / "lef" / f"asap7sc7p5t_28_{tags[vt]}_1x_220121a.lef")
    for entry in settings.get("ADDITIONAL_LEFS", "").split():
        files.append(Path(entry.replace("$(PLATFORM_DIR)", str(platform))))
    return files


def lef_sizes(files):
    sizes = {}
    for path in files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_components(path):
    components = []
    inside = False
    entry = ""
    with open(path) as lines:
        for line in lines:
            if not inside:
                if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                return components
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
                if not match:
                    raise Unreadable(f"{path}: cannot read component '{entry.strip()[:80]}'")
                placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\b", entry) is not None
                components.append((match.group(1), match.group(2), placed))
                entry = ""
    raise Unreadable(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Core utilization and threshold-flavor shares of a placed or "
                                     "routed DEF, against the SLVT limit.")
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+", help="the flow's config.mk and the floorplan's outline.mk")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    misses = []
    try:
        settings = read_settings(args.settings)
        if "CORE_AREA" not in settings:
            raise Unreadable("the settings give no CORE_AREA")
        left, bottom, right, top = (float(value) for value in settings["CORE_AREA"].split())
        core_area = (right - left) * (top - bottom)
        sizes = lef_sizes(lef_files(settings, args.platform))
        components = read_components(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, Unreadable) as error:
        print(f"FAIL layout figures: cannot measure: {error}")
        return 1
    if not components:
        print(f"FAIL layout figures: {args.def_file} has no components")
        return 1

    unknown = sorted({master for _, master, _ in components if master not in sizes})
    if unknown:
        misses.append(f"no LEF size for {len(unknown)} masters, such as {unknown[0]}")
    unplaced = [name for name, _, placed in components if not placed]
    if unplaced:
        misses.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")

    # area of every instance but fill, against the core; flavors over the logic cells
    area = {"macro": 0.0, "cell": 0.0}
    count = {flavor: 0 for flavor in FLAVORS.values()}
    flavor_area = {flavor: 0.0 for flavor in FLAVORS.values()}
    macros = 0
    for _, master, _ in components:
        width, height = sizes.get(master, (0.0, 0.0))
        suffix = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not suffix:
            macros += 1
            area["macro"] += width * height
            continue
        if not NOT_AREA.match(master):
            area["cell"] += width * height
        if PHYSICAL.match(master):
            continue
        flavor = FLAVORS[suffix.group(1)]
        count[flavor] += 1
        flavor_area[flavor] += width * height

    cells = sum(count.values())
    cell_area = sum(flavor_area.values())
    utilization = (area["cell"] + area["macro"]) / core_area
    free_utilization = area["cell"] / (core_area - area["macro"])
    slvt_share = count["SLVT"] / cells if cells else 0.0

    print(f"{args.def_file}")
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core_area:.0f} um2")
    print(f"macros {macros}, {area['macro']:.0f} um2; cells and taps {area['cell']:.0f} um2")
    print(f"core utilization {utilization:.1%} (cells, taps and macros over the core)")
    print(f"cell utilization {free_utilization:.1%} (cells and taps over the core outside the macros)")
    print()
    print(f"{'flavor':<6} {'cells':>7} {'share':>7} {'area um2':>10} {'area share':>10}")
    for flavor in FLAVORS.values():
        if count[flavor] or flavor != "SRAM":
            print(f"{flavor:<6} {count[flavor]:>7} {count[flavor] / max(cells, 1):>7.1%} "
                  f"{flavor_area[flavor]:>10.0f} {flavor_area[flavor] / max(cell_area, 1e-9):>10.1%}")
    print(f"{'all':<6} {cells:>7} {'':>7} {cell_area:>10.0f}  (taps, fill and macros left out)")
    print()

    if not cells:
        misses.append("no logic cells")
    if slvt_share > SLVT_LIMIT:
        misses.append(f"SLVT share {slvt_share:.1%} of cells is above {SLVT_LIMIT:.0%}")
    for miss in misses:
        print(f"FAIL {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} layout figures: utilization {utilization:.1%}, SLVT {slvt_share:.1%} of {cells} cells "
          f"(limit {SLVT_LIMIT:.0%})")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
