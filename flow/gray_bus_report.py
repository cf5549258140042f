#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LANES = 20
BUSES = ("write", "read")
CORNERS = ("ss", "ff")
SPREAD_LIMIT_PS = 150.0
END_TO_END_LIMIT_PS = 600.0


class Unreadable(Exception):
    pass


def arrivals(field, lane, bus, where):
    launch, capture = (f"rck{lane}", "ck_core") if bus == "write" else ("ck_core", f"rck{lane}")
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
        if fields[0] in ("corner", "parasitics", "design") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "bit" and len(fields) == 8:
            _, lane, bus, bit, _source, _sink, late, early = fields
            if bus not in BUSES or not lane.isdigit() or not bit.isdigit():
                raise Unreadable(f"{where}: cannot read '{line}'")
            lane, bit = int(lane), int(bit)
            bits.setdefault((lane, bus), {})[bit] = (
                max(arrivals(late, lane, bus, where)), min(arrivals(early, lane, bus, where)))
        else:
            raise Unreadable(f"{where}: cannot read '{line}'")
    if header.get("corner") not in CORNERS or "parasitics" not in header:
        raise Unreadable(f"{path}: no corner or parasitics line")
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
        print(f"{corner}: {header.get('design', '?')}, parasitics {header['parasitics']}")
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
                end_to_end = max(late for late, _ in bus_bits.values())
                spread = end_to_end - min(early for _, early in bus_bits.values())
                rows.append((lane, bus, corner, bus_bits, end_to_end, spread))
                for figure, value in (("end to end", end_to_end), ("spread", spread)):
                    if value > worst.get((corner, figure), (-1.0,))[0]:
                        worst[(corner, figure)] = (value, lane, bus)
                if end_to_end > END_TO_END_LIMIT_PS:
                    misses.append(f"{corner}: lane {lane} {bus} pointer {end_to_end:.1f} ps end to end")
                if spread > SPREAD_LIMIT_PS:
                    misses.append(f"{corner}: lane {lane} {bus} pointer spreads over {spread:.1f} ps")
        extra = sorted(key for key in bits if key[0] >= LANES)
        if extra:
            misses.append(f"{corner}: pointers of unknown lanes {extra}")

    width = max((len(row[3]) for row in rows), default=0)
    print("each bit: late/early arrival in ps from the launch clock pin to the first stage's D, clock latency left out")
    print("spread: latest late arrival less earliest early arrival over the bits of a bus, both edges")
    print()
    print(f"{'lane':>4} {'bus':<5} {'corner':<6} "
          + " ".join(f"{'bit ' + str(bit) + ' late/early':>19}" for bit in range(width))
          + f" {'end to end':>10} {'spread':>7}")
    for lane, bus, corner, bus_bits, end_to_end, spread in sorted(rows, key=lambda row: (row[0], row[1] != "write", row[2])):
        cells = [f"{bus_bits[bit][0]:9.1f}/{bus_bits[bit][1]:<9.1f}" if bit in bus_bits else f"{'-':>19}"
                 for bit in range(width)]
        print(f"{lane:>4} {bus:<5} {corner:<6} " + " ".join(cells) + f" {end_to_end:10.1f} {spread:7.1f}")
    print()
    for corner in CORNERS:
        if (corner, "spread") in worst:
            value, lane, bus = worst[(corner, "end to end")]
            spread, spread_lane, spread_bus = worst[(corner, "spread")]
            print(f"worst at {corner}: end to end {value:.1f} ps (lane {lane} {bus}), "
                  f"spread {spread:.1f} ps (lane {spread_lane} {spread_bus})")

    for miss in misses:
        print(f"FAIL {miss}")
    buses = len({(row[0], row[1]) for row in rows})
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} gray buses: {buses} buses against {SPREAD_LIMIT_PS:.0f} ps spread and "
          f"{END_TO_END_LIMIT_PS:.0f} ps end to end at {' and '.join(c for c in CORNERS if c in corners)}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
