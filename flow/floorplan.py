#!/usr/bin/env python3

import argparse
import math
import re
from pathlib import Path

ROW = 0.27
SITE = 0.054
UTILIZATION = 0.52

# the outline frozen with the RTL; later RTL changes move the utilization and never the die
FROZEN_DIE = (614.52, 110.97)
UTILIZATION_LIMIT = 0.56

# bands, from south to north
SOUTH_BAND = 11.07
HALO = 2.16
MAP_WIDTH, MAP_HEIGHT = 16.72, 84.0
TABLE_WIDTH, TABLE_HEIGHT = 33.25, 46.8
NORTH_BAND = 7.0
DIE_MARGIN = 2.16

LANES = 20
SLICES = 5
LANES_PER_SLICE = LANES // SLICES

# the channels' south ends, where each lane's data leaves the band northward, take cells at this
# density at most in global placement, over this height above the macros' lower edge
MOUTH_HEIGHT = 12.0
MOUTH_DENSITY = 40

# pins of one lane stay within this distance of its column's centre
LANE_PIN_REACH = 8.0
EDGE_LAYER = "M5"
SIDE_LAYER = "M4"

CELL_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x256.lef",
]


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def lef_sizes(platform):
    sizes = {}
    for name in CELL_LEFS:
        macro = None
        for line in (Path(platform) / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path, top):
    text = Path(path).read_text()
    body = text[text.index(f"module {top}("):]
    body = body[: body.index("endmodule")]
    ports = []
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M
    ):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    masters = [m for m in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", body, re.M) if m != "module"]
    return ports, masters


def spread(names, centre, reach):
    """Places names in order, evenly over centre +- reach."""
    if len(names) == 1:
        return [(names[0], centre)]
    step = 2 * reach / (len(names) - 1)
    return [(name, centre - reach + index * step) for index, name in enumerate(names)]


def plan(ports, masters, sizes):
    macro_area = sum(sizes[m] for m in masters if m.startswith("fakeram"))
    cell_area = sum(sizes.get(m, 0.0) for m in masters if not m.startswith("fakeram"))
    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        raise SystemExit(f"floorplan: no size for {', '.join(missing[:5])}")

    height = snap_up(SOUTH_BAND + HALO + MAP_HEIGHT + HALO + NORTH_BAND, ROW)
    width = FROZEN_DIE[0] - 2 * DIE_MARGIN
    if abs(height + 2 * DIE_MARGIN - FROZEN_DIE[1]) > 1e-6:
        raise SystemExit(f"floorplan: bands need a die {height + 2 * DIE_MARGIN:.2f} um high, not the frozen {FROZEN_DIE[1]}")
    if (cell_area + macro_area) / (width * height) > UTILIZATION_LIMIT:
        raise SystemExit(f"floorplan: {cell_area + macro_area:.0f} um2 of cells and macros exceed "
                         f"{UTILIZATION_LIMIT:.0%} of the frozen core")
    core = (DIE_MARGIN, DIE_MARGIN, DIE_MARGIN + width, DIE_MARGIN + height)
    die = (0.0, 0.0, core[2] + DIE_MARGIN, core[3] + DIE_MARGIN)

    # each slice: map 2k facing east, counter channel, map 2k+1 facing west,
    # edge finder channel, table k facing west
    slice_width = width / SLICES
    channel = (slice_width - HALO - 2 * MAP_WIDTH - TABLE_WIDTH) / 2
    macro_y = snap(core[1] + SOUTH_BAND + HALO, ROW)
    macros = []
    for k in range(SLICES):
        left = core[0] + k * slice_width + HALO / 2
        macros.append(("fakeram_256x128", "g_error_map", 2 * k, "MY", left, macro_y))
        macros.append(("fakeram_256x128", "g_error_map", 2 * k + 1, "R0",
                        left + MAP_WIDTH + channel, macro_y))
        macros.append(("fakeram7_64x256", "g_edge_table", k, "R0",
                       core[0] + (k + 1) * slice_width - HALO / 2 - TABLE_WIDTH, macro_y))

    # pins: each lane's PHY side under its column, its controller side above it
    column = width / LANES
    centre = [core[0] + (lane + 0.5) * column for lane in range(LANES)]
    middle = core[0] + width / 2
    placed = []

    def bits(name, low, count):
        return [f"{name}[{bit}]" for bit in range(low, low + count)]

    for lane in range(LANES):
        dq = bits(f"lane{lane}_dq", 0, 32)
        write = bits("phy_wr_data", 32 * lane, 32)
        south = write[:16] + dq[:16] + [f"rck{lane}", f"lane{lane}_vld"] + dq[16:] + write[16:]
        placed += [("bottom", EDGE_LAYER, name, x) for name, x in
                   spread(south, centre[lane], LANE_PIN_REACH)]
        read = bits("ctl_rd_data", 32 * lane, 32)
        write = bits("ctl_wr_data", 32 * lane, 32)
        north = [name for pair in zip(read, write) for name in pair]
        placed += [("top", EDGE_LAYER, name, x) for name, x in
                    spread(north, centre[lane], LANE_PIN_REACH)]

    # controller links between the middle lane columns, the core clock in the very middle
    gap = column - 2 * LANE_PIN_REACH
    reach = gap / 2 - 1.0

    def named(prefix):
        return [port for port in ports if port.split("[")[0] in prefix]

    def gap_centre(index):
        return core[0] + index * column

    north_groups = [
        (8, named({"ctl_pkt_out_valid", "ctl_pkt_out_last", "ctl_pkt_out_data", "ctl_pkt_out_ready"})),
        (9, named({"ctl_cmd_valid", "ctl_cmd_data", "ctl_cmd_ready"})),
        (11, named({"ctl_pkt_in_valid", "ctl_pkt_in_last", "ctl_pkt_in_data", "ctl_pkt_in_ready"})),
    ]
    for index, names in north_groups:
        placed += [("top", EDGE_LAYER, name, x) for name, x in spread(names, gap_centre(index), reach)]
    links = named({"ctl_ready", "ctl_rd_valid", "ctl_rd_sub", "ctl_rd_ready", "ctl_wr_valid", "rst_core_n"})
    half = len(links) // 2
    placed += [("top", EDGE_LAYER, name, x) for name, x in spread(links[:half], middle - reach / 2 - 1.0, reach / 2 - 0.5)]
    placed += [("top", EDGE_LAYER, name, x) for name, x in spread(links[half:], middle + reach / 2 + 1.0, reach / 2 - 0.5)]
    placed.append(("top", EDGE_LAYER, "ck_core", middle))

    phy = named({"phy_wr_valid", "phy_dly_valid", "phy_dly_all", "phy_dly_bit", "phy_dly_value", "rst_phy_n"})
    placed += [("bottom", EDGE_LAYER, name, x) for name, x in spread(phy, middle, reach)]

    # test pins on the west edge, beside the south band
    test = named({"ck_scan", "scan_mode", "scan_en", "scan_in", "scan_out"})
    placed += [("left", SIDE_LAYER, name, y) for name, y in
               spread(test, core[1] + SOUTH_BAND / 2, SOUTH_BAND / 2 - 0.5)]

    names = [name for _, _, name, _ in placed]
    unknown = sorted(set(names) - set(ports))
    left_out = sorted(set(ports) - set(names))
    if unknown or left_out or len(names) != len(set(names)):
        raise SystemExit(f"floorplan: pins unknown {unknown[:5]}, left out {left_out[:5]}")

    # each lane's region: its column of the south band, above its own pin group
    regions = []
    for lane in range(LANES):
        left = core[0] + lane * column
        regions.append((f"lane{lane}", left, core[1], left + column, core[1] + SOUTH_BAND))

    # channel mouths: the gaps between neighbouring macros, above the south band
    spans = sorted((x, x + (MAP_WIDTH if master.startswith("fakeram_") else TABLE_WIDTH))
                   for master, _, _, _, x, _ in macros)
    mouths = []
    for (_, left_end), (right_start, _) in zip(spans, spans[1:]):
        if right_start - left_end > 2 * HALO:
            mouths.append((left_end + HALO, macro_y, right_start - HALO, macro_y + MOUTH_HEIGHT))

    return {
        "die": die, "core": core, "height": height, "width": width,
        "cell_area": cell_area, "macro_area": macro_area,
        "macros": macros, "pins": placed, "regions": regions, "mouths": mouths,
    }


def write(result, out):
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(f"{v:.3f}" for v in result["die"])
    core = " ".join(f"{v:.3f}" for v in result["core"])
    (out / "outline.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export MACRO_ROWS_HALO_X = {HALO}\n"
        f"export MACRO_ROWS_HALO_Y = {HALO}\n"
    )
    lines = ["# written by flow/floorplan.py"]
    lines.append(f"set floorplan_utilization {UTILIZATION}")
    lines.append(f"set floorplan_halo {HALO}")
    lines.append(f"set floorplan_south_band {SOUTH_BAND}")
    lines.append("set floorplan_macros {")
    for master, group, index, orient, x, y in result["macros"]:
        lines.append(f"  {{{master} {group} {index} {orient} {x:.3f} {y:.3f}}}")
    lines.append("}")
    lines.append("set floorplan_regions {")
    for name, left, bottom, right, top in result["regions"]:
        lines.append(f"  {{{name} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}}}")
    lines.append("}")
    lines.append(f"set floorplan_mouth_density {MOUTH_DENSITY}")
    lines.append("set floorplan_mouths {")
    for left, bottom, right, top in result["mouths"]:
        lines.append(f"  {{{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for edge, layer, name, place in result["pins"]:
        lines.append(f"  {{{edge} {layer} {{{name}}} {place:.3f}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", default="balsamroot")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()
    ports, masters = read_netlist(args.netlist, args.top)
    result = plan(ports, masters, lef_sizes(args.platform))
    write(result, args.out)
    print(f"cells {result['cell_area']:.0f} um2, macros {result['macro_area']:.0f} um2, "
          f"core {result['width']:.2f} x {result['height']:.2f} um "
          f"({(result['cell_area'] + result['macro_area']) / (result['width'] * result['height']):.1%})")


if __name__ == "__main__":
    main()
