#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# no bytecode beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import CELL_LEFS, HALO, LANES, LANES_PER_SLICE, ROW, SLICES, SOUTH_BAND  # noqa: E402

DBU = 0.001
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# units by instance name, first match wins
UNITS = [
    ("lane receivers", re.compile(r"^g_lane\\?\[\d+\\?\]\.u_lane_receiver\."), 0xe0882c),
    ("deskew", re.compile(r"^u_deskew\."), 0x3b78c4),
    ("comparator", re.compile(r"^u_comparator\."), 0x3c9a4c),
    ("edge finder", re.compile(r"^u_edge_finder\."), 0x8a5ac4),
    ("write path, patterns", re.compile(r"^u_(write_path|pattern_generator)\."), 0x17a2a2),
    ("sequencer, packet port", re.compile(r"^u_(sequencer|packet_port)\."), 0xc8384e),
    ("buffers, clock trees", re.compile(r""), 0xa8a8a8),
]

# pin groups by port name
PIN_GROUPS = [
    ("read and write data pins", re.compile(r"^ctl_(rd|wr)_data\["), 0x1f4e8c),
    ("controller link pins", re.compile(r"^(ck_core|rst_core_n|ctl_)"), 0xb01e3c),
    ("lane pins", re.compile(r"^(rck\d+|lane\d+_(dq|vld)|phy_wr_data)"), 0xb05a00),
    ("phy control pins", re.compile(r"^(phy_|rst_phy_n)"), 0x0d6e6e),
    ("test pins", re.compile(r"^(ck_scan|scan_)"), 0x202020),
]


class Unreadable(Exception):
    pass


def lef_macros(paths):
    """Size of every LEF macro, and whether its signal pins sit on its west half."""
    macros = {}
    for path in paths:
        macro = pin = None
        pin_x = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin_x = words[1], []
            elif words[0] == "SIZE" and macro:
                macros[macro] = [float(words[1]), float(words[3]), None]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                pin_x.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if pin_x and macro in macros:
                    macros[macro][2] = sum(pin_x) / len(pin_x) < macros[macro][0] / 2
                macro = pin = None
    return macros


def read_def(path):
    die = None
    rows = []
    components = []
    pins = []
    section = None
    entry = ""
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = db.Box(*numbers[:4])
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif re.match(r"(COMPONENTS|PINS)\s+\d+\s*;", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                if components and pins:
                    break
                continue
            entry += " " + text
            if not entry.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                if not match:
                    raise Unreadable(f"{path}: cannot read component '{entry.strip()[:80]}'")
                name, master, x, y, orientation = match.groups()
                components.append((name, master, int(x), int(y), orientation))
            else:
                name = re.match(r"\s*-\s+(\S+)", entry).group(1)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if place and "+ SPECIAL" not in entry:
                    pins.append((name.replace("\\", ""), int(place.group(1)), int(place.group(2))))
            entry = ""
    if die is None or not rows or not components or not pins:
        raise Unreadable(f"{path}: no die area, rows, components or pins")
    core = db.Box(min(r[0] for r in rows), min(r[1] for r in rows),
                  max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + round(ROW / DBU))
    return die, core, components, pins


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, color, fill=True, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, color, fill, frame, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, words, x, y, height, anchor="center", vertical=False):
        # the built-in font has capitals only, 0.7 um high at magnification 1
        region = self.font.text(words.upper(), DBU, height / 0.7)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        dx = {"left": -box.left, "center": -box.center().x, "right": -box.right}[anchor]
        region.move(round(x / DBU) + dx, round(y / DBU) - box.center().y)
        self.top.shapes(layer).insert(region)
        return region.bbox()

    def save(self, path, area, pixels):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # the last entry of the layer list is drawn on top, so the layers made first go last
        for number, color, fill, frame, width in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = color
            node.frame_color = color if frame is None else frame
            node.dither_pattern = 0 if fill else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        width_um = area[2] - area[0]
        height_px = round(pixels * (area[3] - area[1]) / width_um)
        view.zoom_box(db.DBox(*area))
        view.save_image_with_options(str(path), pixels, height_px, 0, 3, 0, db.DBox(*area), False)


def note_generator(path, source):
    words = f"Comment\0written by flow/layout_pictures.py from {Path(source).name}".encode("latin-1")
    chunk = struct.pack(">I", len(words)) + b"tEXt" + words + struct.pack(">I", zlib.crc32(b"tEXt" + words))
    data = Path(path).read_bytes()
    # signature and header chunk
    header = 8 + 25
    Path(path).write_bytes(data[:header] + chunk + data[header:])


def um(value):
    return value * DBU


def pin_runs(pins, die):
    """Pins of each group, split into runs along each edge where the gap exceeds 4 um."""
    runs = []
    for label, pattern, _ in PIN_GROUPS:
        sides = {}
        for name, x, y in pins:
            if not pattern.match(name):
                continue
            if y >= die.top - 500:
                sides.setdefault("north", []).append(um(x))
            elif y <= die.bottom + 500:
                sides.setdefault("south", []).append(um(x))
            elif x <= die.left + 500:
                sides.setdefault("west", []).append(um(y))
            else:
                sides.setdefault("east", []).append(um(y))
        for side, places in sides.items():
            places.sort()
            start = previous = places[0]
            for place in places[1:] + [None]:
                if place is None or place - previous > 4.0:
                    runs.append((label, side, start, previous))
                    if place is not None:
                        start = place
                previous = place if place is not None else previous
    return runs


def check_pin_groups(pins):
    named = set()
    for name, _, _ in pins:
        if not any(pattern.match(name) for _, pattern, _ in PIN_GROUPS):
            named.add(name)
    if named:
        raise Unreadable(f"pins in no group: {', '.join(sorted(named)[:5])}")


def macro_boxes(components, macros):
    placed = []
    for name, master, x, y, orientation in components:
        if master.startswith("fakeram"):
            width, height, west = macros[master]
            mirrored = orientation in ("FN", "S")
            placed.append((name, master, um(x), um(y), um(x) + width, um(y) + height,
                           ORIENTATIONS.get(orientation, orientation), west != mirrored))
    placed.sort(key=lambda entry: entry[2])
    return placed


def macro_label(name):
    match = re.match(r"g_(error_map|edge_table)\\?\[(\d+)\\?\]", name)
    if not match:
        raise Unreadable(f"macro {name} belongs to no error map or edge table")
    return ("error map" if match.group(1) == "error_map" else "edge table"), int(match.group(2))


def draw_pins(drawing, runs, die_um, depth, layers):
    for label, side, start, end in runs:
        layer = layers[label]
        start, end = start - 0.6, end + 0.6
        if side == "north":
            drawing.box(layer, start, die_um[3] + 0.6, end, die_um[3] + 0.6 + depth)
        elif side == "south":
            drawing.box(layer, start, die_um[1] - 0.6 - depth, end, die_um[1] - 0.6)
        elif side == "west":
            drawing.box(layer, die_um[0] - 0.6 - depth, start, die_um[0] - 0.6, end)
        else:
            drawing.box(layer, die_um[2] + 0.6, start, die_um[2] + 0.6 + depth, end)


def placement(components, pins, die, core, macros, out, pixels):
    drawing = Drawing()
    die_um = [um(v) for v in (die.left, die.bottom, die.right, die.top)]
    core_um = [um(v) for v in (core.left, core.bottom, core.right, core.top)]
    ink = drawing.layer(0x202020)
    outline = drawing.layer(0x202020, fill=False, width=2)
    bands = drawing.layer(0x505050, fill=False, width=1)
    macro_fill = drawing.layer(0xf2f2f2, frame=0x202020, width=2)
    pin_edges = drawing.layer(0x202020)
    pin_layers = {label: drawing.layer(color) for label, _, color in PIN_GROUPS}
    unit_layers = {label: drawing.layer(color) for label, _, color in UNITS}

    # cells by unit
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        if master not in macros:
            raise Unreadable(f"no LEF size for {master}")
        width, height, _ = macros[master]
        label = next(label for label, pattern, _ in UNITS if pattern.match(name))
        drawing.box(unit_layers[label], um(x), um(y), um(x) + width, um(y) + height)

    # die, bands and lane columns
    drawing.box(outline, *die_um)
    south_top = core_um[1] + SOUTH_BAND
    placed = macro_boxes(components, macros)
    middle_top = max(entry[5] for entry in placed) + HALO
    drawing.box(bands, core_um[0], core_um[1], core_um[2], south_top)
    drawing.box(bands, core_um[0], south_top, core_um[2], middle_top)
    column = (core_um[2] - core_um[0]) / LANES
    for lane in range(1, LANES):
        x = core_um[0] + lane * column
        drawing.box(bands, x, core_um[1], x, south_top)
    for lane in range(LANES):
        drawing.text(ink, str(lane), core_um[0] + (lane + 0.5) * column, die_um[1] - 6.0, 4.2)

    # macros
    for name, master, x0, y0, x1, y1, orientation, west in placed:
        drawing.box(macro_fill, x0, y0, x1, y1)
        edge = x0 if west else x1 - 1.0
        drawing.box(pin_edges, edge, y0, edge + 1.0, y1)
        kind, index = macro_label(name)
        centre = (x0 + x1) / 2 + (0.5 if west else -0.5)
        if kind == "error map":
            drawing.text(ink, f"map {index}", centre, (y0 + y1) / 2, 4.4, vertical=True)
        else:
            drawing.text(ink, f"table {index}", centre, (y0 + y1) / 2, 4.4)

    draw_pins(drawing, pin_runs(pins, die), die_um, 1.8, pin_layers)

    # legend, cells in the first row
    rows = [
        [(label, unit_layers[label]) for label, _, _ in UNITS],
        [("macro", macro_fill), ("macro pin edge", pin_edges)]
        + [(label, pin_layers[label]) for label, _, _ in PIN_GROUPS],
    ]
    for row, entries in enumerate(rows):
        x = die_um[0]
        y = die_um[1] - 14.0 - 7.0 * row
        for label, layer in entries:
            drawing.box(layer, x, y - 2.0, x + 4.0, y + 2.0)
            box = drawing.text(ink, label, x + 5.5, y, 4.2, anchor="left")
            x = um(box.right) + 8.0
    area = (die_um[0] - 2.0, die_um[1] - 25.5, die_um[2] + 2.0, die_um[3] + 4.0)
    drawing.save(out, area, pixels)


def floorplan(components, pins, die, core, macros, out, pixels):
    drawing = Drawing()
    die_um = [um(v) for v in (die.left, die.bottom, die.right, die.top)]
    core_um = [um(v) for v in (core.left, core.bottom, core.right, core.top)]
    ink = drawing.layer(0x202020)
    soft_ink = drawing.layer(0x505050)
    clock_ink = drawing.layer(0xb01e3c)
    outline = drawing.layer(0x202020, fill=False, width=2)
    core_line = drawing.layer(0x808080, fill=False, width=1)
    pin_edges = drawing.layer(0x202020)
    map_fill = drawing.layer(0xc9dcf2, frame=0x202020, width=2)
    table_fill = drawing.layer(0xddd0ef, frame=0x202020, width=2)
    south_fill = drawing.layer(0xf8dfc0, frame=0x707070)
    north_fill = drawing.layer(0xe4f0d8, frame=0x707070)
    channel_fill = drawing.layer(0xf4f4f4, frame=0x707070)
    pin_layers = {label: drawing.layer(color) for label, _, color in PIN_GROUPS}

    placed = macro_boxes(components, macros)
    south_top = core_um[1] + SOUTH_BAND
    middle_top = max(entry[5] for entry in placed) + HALO
    column = (core_um[2] - core_um[0]) / LANES
    slice_width = (core_um[2] - core_um[0]) / SLICES

    # bands
    drawing.box(outline, *die_um)
    drawing.box(core_line, *core_um)
    drawing.box(channel_fill, core_um[0], south_top, core_um[2], middle_top)
    drawing.box(north_fill, core_um[0], middle_top, core_um[2], core_um[3])
    drawing.box(south_fill, core_um[0], core_um[1], core_um[2], south_top)
    for lane in range(LANES):
        x = core_um[0] + lane * column
        if lane:
            drawing.box(soft_ink, x - 0.15, core_um[1], x + 0.15, south_top)
        drawing.text(ink, f"lane {lane}", x + column / 2, (core_um[1] + south_top) / 2, 4.2)

    # macros with their pin edges, and the channels between them
    tables = {}
    for name, master, x0, y0, x1, y1, orientation, west in placed:
        kind, index = macro_label(name)
        layer = map_fill if kind == "error map" else table_fill
        drawing.box(layer, x0, y0, x1, y1)
        edge = x0 if west else x1 - 1.2
        drawing.box(pin_edges, edge, y0, edge + 1.2, y1)
        centre = (x0 + x1) / 2 + (0.6 if west else -0.6)
        if kind == "error map":
            drawing.text(ink, f"error map {index}  {orientation}", centre, (y0 + y1) / 2, 4.6, vertical=True)
        else:
            tables[index] = (x0, y0, x1, y1)
            drawing.text(ink, "edge", centre, (y0 + y1) / 2 + 7.5, 4.6)
            drawing.text(ink, f"table {index}", centre, (y0 + y1) / 2, 4.6)
            drawing.text(ink, orientation, centre, (y0 + y1) / 2 - 7.5, 4.6)
    for k in range(SLICES):
        maps = [entry for entry in placed if macro_label(entry[0]) in (("error map", 2 * k), ("error map", 2 * k + 1))]
        maps.sort(key=lambda entry: entry[2])
        table = tables[k]
        middle_y = (south_top + middle_top) / 2
        drawing.text(soft_ink, "counters", (maps[0][4] + maps[1][2]) / 2, middle_y, 4.4, vertical=True)
        drawing.text(soft_ink, "edge finder", (maps[1][4] + table[0]) / 2, middle_y, 4.4, vertical=True)
        north_y = (table[3] + middle_top) / 2
        drawing.text(soft_ink, "north", (table[0] + table[2]) / 2, north_y + 3.6, 4.4)
        drawing.text(soft_ink, "side", (table[0] + table[2]) / 2, north_y - 3.6, 4.4)

    # slices and subchannels above the pins
    top = die_um[3] + 7.0
    for k in range(SLICES):
        x0 = core_um[0] + k * slice_width + 1.0
        x1 = x0 + slice_width - 2.0
        drawing.box(soft_ink, x0, top, x1, top + 0.5)
        drawing.box(soft_ink, x0, top - 1.5, x0 + 0.5, top + 0.5)
        drawing.box(soft_ink, x1 - 0.5, top - 1.5, x1, top + 0.5)
        lanes = f"lanes {LANES_PER_SLICE * k} to {LANES_PER_SLICE * k + LANES_PER_SLICE - 1}"
        drawing.text(ink, f"slice {k}, {lanes}", (x0 + x1) / 2, top + 4.0, 4.6)
    half = (core_um[2] - core_um[0]) / 2
    for side, name in enumerate(("subchannel a, lanes 0 to 9", "subchannel b, lanes 10 to 19")):
        x0 = core_um[0] + side * half + 1.0
        x1 = x0 + half - 2.0
        drawing.box(soft_ink, x0, top + 10.5, x1, top + 11.0)
        drawing.box(soft_ink, x0, top + 9.0, x0 + 0.5, top + 11.0)
        drawing.box(soft_ink, x1 - 0.5, top + 9.0, x1, top + 11.0)
        drawing.text(ink, name, (x0 + x1) / 2, top + 14.5, 4.6)

    # pin groups, named below the die
    runs = pin_runs(pins, die)
    draw_pins(drawing, runs, die_um, 2.4, pin_layers)
    places = {name: (um(x), um(y)) for name, x, y in pins}
    drawing.text(clock_ink, "ck_core", places["ck_core"][0], (middle_top + core_um[3]) / 2, 4.4)
    count = {label: sum(1 for name in places if pattern.match(name)) for label, pattern, _ in PIN_GROUPS}
    x = die_um[0]
    y = die_um[1] - 8.0
    entries = [
        ("read and write data pins",
         f"north: ctl_rd_data, ctl_wr_data, {count['read and write data pins'] // LANES} per lane column"),
        ("controller link pins", "north: ck_core at the centre, rst_core_n, other ctl ports"),
        ("lane pins", f"south: rck, dq, vld, phy_wr_data, {count['lane pins'] // LANES} per lane column"),
        ("phy control pins", "south: phy_wr_valid, phy_dly, rst_phy_n"),
        ("test pins", "west: ck_scan, scan ports"),
    ]
    for index, (group, words) in enumerate(entries):
        row_y = y - (index % 2) * 7.0
        row_x = x + (index // 2) * 235.0
        drawing.box(pin_layers[group], row_x, row_y - 1.8, row_x + 6.0, row_y + 1.8)
        drawing.text(ink, words, row_x + 8.0, row_y, 4.0, anchor="left")
    drawing.box(pin_edges, x + 470.0, y - 7.0 - 1.8, x + 476.0, y - 7.0 + 1.8)
    drawing.text(ink, "pin edge of a macro", x + 478.0, y - 7.0, 4.0, anchor="left")

    # bands named beside the east edge
    east = die_um[2] + 4.0
    drawing.text(ink, "north side", east, (middle_top + core_um[3]) / 2, 4.6, anchor="left")
    drawing.text(ink, "middle band", east, (south_top + middle_top) / 2 + 4.0, 4.6, anchor="left")
    drawing.text(soft_ink, f"{SLICES} slices", east, (south_top + middle_top) / 2 - 4.0, 4.2, anchor="left")
    drawing.text(ink, "south band", east, (core_um[1] + south_top) / 2, 4.6, anchor="left")
    width = die_um[2] - die_um[0]
    height = die_um[3] - die_um[1]
    drawing.text(soft_ink, f"die {width:.2f} x {height:.2f} um", die_um[2], top + 14.5, 4.2, anchor="right")

    area = (die_um[0] - 6.0, die_um[1] - 19.0, die_um[2] + 54.0, top + 18.5)
    drawing.save(out, area, pixels)


def main():
    parser = argparse.ArgumentParser(description="Placement view or labelled floorplan of a routed DEF, as PNG.")
    parser.add_argument("view", choices=["placement", "floorplan"])
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    try:
        macros = lef_macros(Path(args.platform) / name for name in CELL_LEFS)
        die, core, components, pins = read_def(args.def_file)
        check_pin_groups(pins)
        draw = placement if args.view == "placement" else floorplan
        draw(components, pins, die, core, macros, args.png, args.width)
        note_generator(args.png, args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, KeyError, Unreadable) as error:
        print(f"layout pictures: {error}", file=sys.stderr)
        return 1
    print(f"layout pictures: {args.png} ({Path(args.png).stat().st_size // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
