#!/usr/bin/env python3
"""Where each lane receiver's registers lie in a placed or routed DEF, by group and height band."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 20
LANE_CELL = re.compile(r"^g_lane\[(\d+)\]\.u_lane_receiver\.(.+)$")
REGISTER_MASTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|DHL|DLL)")

# register names of lane_receiver, by group
GROUPS = [
    ("capture", re.compile(r"^capture_(data|valid)\b")),
    ("entries", re.compile(r"^g_entry\[\d+\]\.entry_word\b")),
    ("pointers", re.compile(r"^(write_pointer|write_index|write_gray|read_pointer|read_index|second_index"
                            r"|read_code|second_code|shown_pointer|read_gray|write_pointer_core"
                            r"|read_pointer_lane|write_pointer_late)\b")),
    ("synchronizers", re.compile(r"^u_(read_sync|write_sync|lap_sync|core_reset_sync|phy_reset_sync)\.")),
    ("checks", re.compile(r"^(popped_waited|read_history|overrun|lap_alarm)\b")),
]

# registers of other units that the floorplan plan puts in the south band
OTHERS = [
    ("write outputs", re.compile(r"^u_write_path\.phy_")),
    ("patterns", re.compile(r"^u_pattern_generator\.")),
]


class Unreadable(Exception):
    pass


def statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise Unreadable(f"{path}:{number}: statement left open at END {section}")
                return
            tokens += words
            while ";" in tokens:
                end = tokens.index(";")
                yield number, tokens[:end]
                tokens = tokens[end + 1:]
    if not inside:
        raise Unreadable(f"{path}: no {section} section")
    raise Unreadable(f"{path}: {section} has no END")


def read_def(path):
    units = die = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of COMPONENTS")

    registers = []
    others = defaultdict(list)
    for number, words in statements(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}:{number}: cannot read component '{' '.join(words)[:120]}'")
        name, master = words[1].replace("\\", ""), words[2]
        lane = LANE_CELL.match(name)
        other = [group for group, pattern in OTHERS if pattern.match(name)]
        if not REGISTER_MASTER.match(master) or not (lane or other):
            continue
        try:
            at = words.index("(", 3)
            x, y = (int(words[at + 1]) - die[0]) / units, (int(words[at + 2]) - die[1]) / units
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: {name} is not placed")
        if lane:
            registers.append((int(lane.group(1)), lane.group(2), master, x, y))
        else:
            others[other[0]].append(y)

    pins = {}
    for number, words in statements(path, "PINS"):
        if len(words) < 2 or not re.fullmatch(r"rck\d+", words[1]):
            continue
        placed = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not placed:
            raise Unreadable(f"{path}:{number}: pin {words[1]} is not placed")
        pins[int(words[1][3:])] = (int(words[placed[0] + 2]) - die[0]) / units
    return registers, others, pins, (die[3] - die[1]) / units


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bands", type=float, nargs="+", default=[10, 50, 90],
                        help="band edges in um above the die's south edge")
    parser.add_argument("--out", help="table of every lane and group; the summary goes to standard output")
    args = parser.parse_args()

    try:
        registers, others, pins, height = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        sys.exit(f"lane places: {error}")

    edges = sorted(args.bands)
    labels = [f"< {edges[0]:g}"] + [f"{low:g}-{high:g}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]:g}"]
    places = defaultdict(list)
    unknown = []
    for lane, name, master, x, y in registers:
        group = group_of(name)
        if group is None:
            unknown.append(f"lane {lane} {name} ({master})")
            continue
        places[lane, group].append((x, y))

    lanes = sorted({lane for lane, _, _, _, _ in registers})
    problems = [f"register in no group: {name}" for name in unknown[:20]]
    if lanes != list(range(LANES)):
        problems.append(f"lane receivers found: {lanes}, expected 0 to {LANES - 1}")
    if sorted(pins) != list(range(LANES)):
        problems.append(f"rck pins found: {sorted(pins)}, expected rck0 to rck{LANES - 1}")
    missing = [f"lane {lane} {group}" for lane in lanes for group, _ in GROUPS if (lane, group) not in places]
    missing += [group for group, _ in OTHERS if group not in others]
    problems += [f"no registers: {entry}" for entry in missing[:20]]
    if problems:
        for problem in problems:
            print(f"lane places: {problem}", file=sys.stderr)
        sys.exit(1)

    # a lane's column is centred on its rck pin, one pin pitch wide
    pitches = sorted(pins[lane + 1] - pins[lane] for lane in range(LANES - 1))
    column = pitches[len(pitches) // 2]

    def describe(lane, group):
        xs = sorted(x for x, _ in places[lane, group])
        bands = [0] * len(labels)
        for _, y in places[lane, group]:
            bands[sum(y >= edge for edge in edges)] += 1
        outside = sum(abs(x - pins[lane]) > column / 2 for x in xs)
        return bands, outside, (xs[0], xs[len(xs) // 2], xs[-1])

    header = (f"{'lane':>4} {'rck x':>6} {'group':<13} {'count':>5} " + " ".join(f"{label:>7}" for label in labels)
              + f" {'outside':>7}   x min, median, max um")
    rows = [header]
    summary = {group: [[0] * len(labels), 0, 0] for group, _ in GROUPS}
    for lane in lanes:
        for group, _ in GROUPS:
            bands, outside, (low, middle, high) = describe(lane, group)
            rows.append(f"{lane:>4} {pins[lane]:6.1f} {group:<13} {sum(bands):>5} " + " ".join(f"{count:>7}" for count in bands)
                        + f" {outside:>7}   {low:6.1f} {middle:6.1f} {high:6.1f}")
            total = summary[group]
            total[0] = [sum(pair) for pair in zip(total[0], bands)]
            total[1] += outside
            total[2] += any(bands[1:])
    if args.out:
        Path(args.out).write_text(f"# lane receiver registers of {args.def_file}, written by flow/lane_places.py\n"
                                  f"# heights in um above the south edge; outside: registers more than {column / 2:.2f} um "
                                  f"in x from the lane's rck pin\n" + "\n".join(rows) + "\n")

    print(f"lane receiver registers of {args.def_file}, die height {height:.2f} um, lane column {column:.2f} um")
    print(f"{'group':<13} {'count':>6} " + " ".join(f"{label:>7}" for label in labels)
          + f" {'outside':>7}   lanes with registers above {edges[0]:g} um")
    totals = [0] * len(labels)
    for group, _ in GROUPS:
        bands, outside, spread = summary[group]
        totals = [sum(pair) for pair in zip(totals, bands)]
        print(f"{group:<13} {sum(bands):>6} " + " ".join(f"{count:>7}" for count in bands) + f" {outside:>7}   {spread}")
    print(f"{'all':<13} {sum(totals):>6} " + " ".join(f"{count:>7}" for count in totals)
          + f" {sum(entry[1] for entry in summary.values()):>7}")
    for group, _ in OTHERS:
        bands = [0] * len(labels)
        for y in others[group]:
            bands[sum(y >= edge for edge in edges)] += 1
        print(f"{group:<13} {sum(bands):>6} " + " ".join(f"{count:>7}" for count in bands) + "   not a lane receiver")
    return 0


if __name__ == "__main__":
    sys.exit(main())
