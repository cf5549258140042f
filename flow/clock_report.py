#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict

# the specification's tree targets at the slow corner, in ps
MAX_SKEW = 80.0
MAX_INSERTION = 350.0

# clocks that carry no tree target of their own
UNJUDGED = {"ck_scan"}


def read(path):
    clocks = defaultdict(list)
    missing = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if not row["arrival_ps"]:
                missing.append(f"{row['clock']} {row['pin']}")
                continue
            clocks[row["clock"]].append((float(row["arrival_ps"]), row["kind"], row["pin"]))
    return clocks, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+")
    args = parser.parse_args()

    clocks = defaultdict(list)
    misses = []
    for path in args.arrivals:
        found, missing = read(path)
        for name, pins in found.items():
            clocks[name] += pins
        misses += [f"no arrival at {entry}" for entry in missing]
    if not clocks:
        misses.append("no clock pins in the input")

    print(f"{'clock':8} {'pins':>6} {'macros':>6} {'early_ps':>9} {'late_ps':>9} {'skew_ps':>8}  latest pin")
    for name in sorted(clocks, key=lambda n: (n.rstrip("0123456789"), int("0" + n[len(n.rstrip("0123456789")):]))):
        pins = clocks[name]
        early = min(pins)
        late = max(pins)
        skew = late[0] - early[0]
        macros = sum(1 for pin in pins if pin[1] == "macro")
        judged = name not in UNJUDGED
        flag = ""
        if judged and (skew > MAX_SKEW or late[0] > MAX_INSERTION):
            flag = "  MISS"
            misses.append(f"{name}: skew {skew:.1f} ps, insertion {late[0]:.1f} ps")
        print(f"{name:8} {len(pins):6d} {macros:6d} {early[0]:9.1f} {late[0]:9.1f} {skew:8.1f}  {late[2]}{flag}")

    if misses:
        for miss in misses[:20]:
            print(f"clock tree: {miss}", file=sys.stderr)
        print(f"clock tree: {len(misses)} misses against {MAX_SKEW:.0f} ps skew and {MAX_INSERTION:.0f} ps insertion",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
