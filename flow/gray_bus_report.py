#!/usr/bin/env python3

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

LANES = 20
BUSES = ("write", "read")
CORNERS = ("ss", "ff")
SPREAD_LIMIT_PS = 150.0
END_TO_END_LIMIT_PS = 600.0


Bit = namedtuple("Bit", "late early launch_late launch_early capture_late capture_early")


class Unreadable(Exception):
    pass


def bus_clocks(lane, bus):
    return (f"rck{lane}", "ck_core") if bus == "write" else ("ck_core", f"rck{lane}")


def arrivals(field, lane, bus, where):
    launch, capture = bus_clocks(lane, bus)
    values = []
    for entry in field.split(","):
        match = re.fullmatch(r"(-?\d+(?:\.\d+)?):([\^v]):(\S+):(\S+)", entry)
        if not match:
            raise Unreadable(f"{where}: cannot read arrival '{entry}'")
        time, _edge, start_clock, end_clock = match.groups()
        if (start_clock, end_clock) != (launch, capture):
            raise Unreadable(f"{where}: lane {lane} {bus} pointer runs from {start_clock} to {end_clock}, "
                             f"not from {launch} to {capture}")
        values.append(float(time))
    return values


def clock_arrival(field, clock, where):
    match = re.fullmatch(r"([^:\s]+):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)", field)
    if not match:
        raise Unreadable(f"{where}: cannot read clock arrival '{field}'")
    name, late, early = match.groups()
    if name != clock:
        raise Unreadable(f"{where}: clock pin on {name}, not on {clock}")
    return float(late), float(early)


def read_corner(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: incomplete, the timing run did not finish")
    header = {}
    bits = {}
    for number, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if line.startswith("#"):
            continue
        if fields[0] in ("corner", "parasitics", "clocks", "design") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "bit" and len(fields) == 10:
            _, lane, bus, bit, _source, _sink, late, early, launch_clock, capture_clock = fields
            if bus not in BUSES or not lane.isdigit() or not bit.isdigit():
                raise Unreadable(f"{where}: cannot read '{line}'")
            lane, bit = int(lane), int(bit)
            if bit in bits.get((lane, bus), {}):
                raise Unreadable(f"{where}: lane {lane} {bus} bit {bit} given twice")
            launch, capture = bus_clocks(lane, bus)
            bits.setdefault((lane, bus), {})[bit] = Bit(
                max(arrivals(late, lane, bus, where)), min(arrivals(early, lane, bus, where)),
                *clock_arrival(launch_clock, launch, where), *clock_arrival(capture_clock, capture, where))
        else:
            raise Unreadable(f"{where}: cannot read '{line}'")
    if header.get("corner") not in CORNERS or "parasitics" not in header:
        raise Unreadable(f"{path}: no corner or parasitics line")
    if header.get("clocks") not in ("propagated", "ideal"):
        raise Unreadable(f"{path}: no clocks line saying propagated or ideal")
    clock_values = [value for bus_bits in bits.values() for bit in bus_bits.values() for value in bit[2:]]
    if header["clocks"] == "ideal" and any(clock_values):
        raise Unreadable(f"{path}: clocks ideal, yet a clock arrival is not 0")
    return header, bits


def main():
    parser = argparse.ArgumentParser(description="Tabulates the Gray pointer buses from the timing runs of "
                                     "flow/gray_bus_report.tcl and judges them against the bus limits.")
    parser.add_argument("corner_files", nargs="+", help="one file from each corner run")
    args = parser.parse_args()

    corners = {}
    misses = []
    try:
        for path in args.corner_files:
            header, bits = read_corner(path)
            if header["corner"] in corners:
                raise Unreadable(f"{path}: corner {header['corner']} given twice")
            corners[header["corner"]] = (header, bits)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL gray buses: cannot judge: {error}")
        return 1
    for corner in CORNERS:
        if corner not in corners:
            misses.append(f"no run at {corner}")

    rows = []
    worst = {}
    for corner in CORNERS:
        if corner not in corners:
            continue
        header, bits = corners[corner]
        clocks = "from the clock trees" if header["clocks"] == "propagated" else "0"
        print(f"{corner}: {header.get('design', '?')}, parasitics {header['parasitics']}, clock arrivals {clocks}")
        widths = {len(bus_bits) for bus_bits in bits.values()}
        if len(widths) > 1:
            misses.append(f"{corner}: buses of {sorted(widths)} bits")
        for lane in range(LANES):
            for bus in BUSES:
                bus_bits = bits.get((lane, bus))
                if not bus_bits:
                    misses.append(f"{corner}: lane {lane} {bus} pointer not found")
                    continue
                if sorted(bus_bits) != list(range(len(bus_bits))) or len(bus_bits) < 2:
                    misses.append(f"{corner}: lane {lane} {bus} pointer has bits {sorted(bus_bits)}")
                end_to_end = max(bit.late for bit in bus_bits.values())
                spread = end_to_end - min(bit.early for bit in bus_bits.values())
                # Both clock pins take their late arrival in both figures. The bits of a bus share
                # each tree's trunk, whose derate moves every bit alike, so only the skew between
                # their leaves widens the spread.
                skewed = (max(bit.launch_late + bit.late - bit.capture_late for bit in bus_bits.values())
                          - min(bit.launch_late + bit.early - bit.capture_late for bit in bus_bits.values()))
                rows.append((lane, bus, corner, bus_bits, end_to_end, spread, skewed))
                for figure, value in (("end to end", end_to_end), ("spread", spread), ("with skew", skewed)):
                    if value > worst.get((corner, figure), (-1e9,))[0]:
                        worst[(corner, figure)] = (value, lane, bus)
                if end_to_end > END_TO_END_LIMIT_PS:
                    misses.append(f"{corner}: lane {lane} {bus} pointer {end_to_end:.1f} ps end to end")
                if spread > SPREAD_LIMIT_PS:
                    misses.append(f"{corner}: lane {lane} {bus} pointer spreads over {spread:.1f} ps")
                if skewed > SPREAD_LIMIT_PS:
                    misses.append(f"{corner}: lane {lane} {bus} pointer spreads over {skewed:.1f} ps with clock skew")
        extra = sorted(key for key in bits if key[0] >= LANES)
        if extra:
            misses.append(f"{corner}: pointers of unknown lanes {extra}")

    width = max((len(row[3]) for row in rows), default=0)
    print("each bit: late/early arrival in ps from the launch clock pin to the first stage's D, clock latency left out")
    print("spread: latest late arrival less earliest early arrival over the bits of a bus, both edges")
    print("with skew: the spread of launch clock + arrival - capture clock at each bit, "
          "with the late clock arrivals at both pins")
    print()
    print(f"{'lane':>4} {'bus':<5} {'corner':<6} "
          + " ".join(f"{'bit ' + str(bit) + ' late/early':>19}" for bit in range(width))
          + f" {'end to end':>10} {'spread':>7} {'with skew':>9}")
    for lane, bus, corner, bus_bits, end_to_end, spread, skewed in sorted(
            rows, key=lambda row: (row[0], row[1] != "write", row[2])):
        cells = [f"{bus_bits[bit].late:9.1f}/{bus_bits[bit].early:<9.1f}" if bit in bus_bits else f"{'-':>19}"
                 for bit in range(width)]
        print(f"{lane:>4} {bus:<5} {corner:<6} " + " ".join(cells) + f" {end_to_end:10.1f} {spread:7.1f} {skewed:9.1f}")
    print()
    for corner in CORNERS:
        if (corner, "spread") in worst:
            figures = []
            for figure in ("end to end", "spread", "with skew"):
                value, lane, bus = worst[(corner, figure)]
                figures.append(f"{figure} {value:.1f} ps (lane {lane} {bus})")
            print(f"worst at {corner}: " + ", ".join(figures))

    for miss in misses:
        print(f"FAIL {miss}")
    buses = len({(row[0], row[1]) for row in rows})
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} gray buses: {buses} buses against {SPREAD_LIMIT_PS:.0f} ps spread with and without clock skew "
          f"and {END_TO_END_LIMIT_PS:.0f} ps end to end at {' and '.join(c for c in CORNERS if c in corners)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
