#!/usr/bin/env python3

import re
import sys
from collections import Counter
from pathlib import Path


def main():
    report, log = Path(sys.argv[1]), Path(sys.argv[2])
    if not log.exists() or "Final congestion report" not in log.read_text():
        sys.exit(f"global route: {log} shows no finished global route")

    # The last route's own table decides. Its report file can still hold the markers of an earlier
    # route in the same session (GRT-1279), so it only locates an overflow that the table shows.
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", log.read_text(), re.M)
    if not totals:
        sys.exit(f"global route: no congestion table in {log}")
    if int(totals[-1][2]) == 0:
        print("global route: no overflow")
        return
    text = report.read_text() if report.exists() else ""
    kinds = Counter(re.findall(r"^violation type: (.+)$", text, re.M))
    places = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", text)
    for kind, count in sorted(kinds.items()):
        print(f"global route: {count} gcells with {kind.lower()}")
    if places:
        xs = sorted(float(x) for x, _ in places)
        ys = sorted(float(y) for _, y in places)
        print(f"global route: overflow from x {xs[0]:.0f} to {xs[-1]:.0f} um, y {ys[0]:.0f} to {ys[-1]:.0f} um")
        sys.exit(f"global route: {sum(kinds.values())} gcells over capacity, so detailed routing does not start")
    sys.exit(f"global route: overflow {totals[-1][2]} in the last route, with no report of where")


if __name__ == "__main__":
    main()
