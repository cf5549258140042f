#!/usr/bin/env python3

import re
import sys
from collections import Counter
from pathlib import Path


def main():
    report, log = Path(sys.argv[1]), Path(sys.argv[2])
    if not log.exists() or "Final congestion report" not in log.read_text():
        sys.exit(f"global route: {log} shows no finished global route")

    # the router writes the report of its last incremental route only where gcells are over capacity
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
    print("global route: no overflow")


if __name__ == "__main__":
    main()
