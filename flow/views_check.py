#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

MESSAGE = re.compile(r"\b(error|warning)\b", re.IGNORECASE)
JOBSERVER_NOTICE = re.compile(r"make(\[\d+\])?: warning: -j1 forced in submake: resetting jobserver mode\.")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"


class Unreadable(Exception):
    pass


def expand(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_ports(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        ports[fields[0]] = fields[1]
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def read_liberty(path, top):
    """Pins with their directions, and timing arcs by type, of the top cell."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(top) + r"\"?\s*\)\s*\{", text)
    if not cell:
        raise Unreadable(f"{path}: no cell {top}")
    bus_types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.DOTALL):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            bus_types[match.group(1)] = (int(start.group(1)), int(end.group(1)))

    pins = {}
    arcs = Counter()
    stack = []
    token = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    for match in token.finditer(text, cell.end()):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2), "attributes": {}})
            continue
        if match.group(3):
            if stack:
                stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
            continue
        if not stack:
            break
        group = stack.pop()
        attributes = group["attributes"]
        if group["kind"] == "timing":
            arcs[attributes.get("timing_type", "combinational")] += 1
        elif group["kind"] == "pin" and not (stack and stack[-1]["kind"] == "bus"):
            pins[group["name"]] = attributes.get("direction", "?")
        elif group["kind"] == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in bus_types:
                raise Unreadable(f"{path}: bus {group['name']} has no known bus type")
            for bit in expand(group["name"], bus_types[bus_type]):
                pins[bit] = attributes.get("direction", "?")
    if not pins:
        raise Unreadable(f"{path}: cell {top} has no pins")
    return pins, arcs


def read_lef(path, top):
    """Pins with direction, use and layers, and the obstruction layers, of the top macro."""
    lines = [line.split("#", 1)[0].strip() for line in Path(path).read_text().splitlines()]
    pins = {}
    obstructions = set()
    macro = size = None
    section = None
    pin = None
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "?", "use": "SIGNAL", "layers": set()}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and words[1] in pins:
            section = pin = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER" and section == "pin":
            pin["layers"].add(words[1])
        elif words[0] == "LAYER" and section == "obs":
            obstructions.add(words[1])
    if macro != top:
        raise Unreadable(f"{path}: macro {macro}, not {top}")
    return size, pins, obstructions


def bounded_inputs(sdc_path, ports):
    """Inputs that a set_max_delay -from bounds, as the SDC names them by variable or by get_ports."""
    text = Path(sdc_path).read_text()
    variables = {}
    for name, patterns in re.findall(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{?([^}\]]*)\}?\]", text, re.MULTILINE):
        variables[name] = patterns.split()
    bounded = set()
    for source in re.findall(r"^\s*set_max_delay\b.*-from\s+(\$\w+|\[get_ports\s+[^\]]*\])", text, re.MULTILINE):
        if source.startswith("$"):
            patterns = variables.get(source[1:], [])
        else:
            patterns = re.sub(r"^\[get_ports\s+\{?|\}?\]$", "", source).split()
        for pattern in patterns:
            bounded |= {port for port in ports if fnmatch.fnmatchcase(port, pattern)}
    return bounded


def read_clocks(path):
    """Registers, the count of those without a clock in the session, and the first of them by name."""
    lines = Path(path).read_text().splitlines()
    fields = lines[0].split() if lines else []
    if len(fields) != 4 or fields[0] != "registers" or fields[2] != "unclocked":
        raise Unreadable(f"{path}: cannot read '{' '.join(fields)}'")
    registers, unclocked = int(fields[1]), int(fields[3])
    if not registers:
        raise Unreadable(f"{path}: no registers")
    names = []
    for line in lines[1:]:
        words = line.split()
        if len(words) != 2 or words[0] != "unclocked":
            raise Unreadable(f"{path}: cannot read '{line}'")
        names.append(words[1])
    if len(names) != min(unclocked, 20):
        raise Unreadable(f"{path}: {unclocked} registers without a clock but {len(names)} named")
    return registers, unclocked, names


def judge_log(path, kit_dir):
    """Errors and warnings of a session, with the lists that follow check_setup's warnings.

    Warnings from the kit's own Liberty files are only counted."""
    lines = Path(path).read_text(errors="replace").splitlines()
    misses, kit = [], 0
    listed = {"input": [], "output": [], "endpoint": []}
    current = None
    for line in lines:
        if current is not None and line.startswith("  ") and line.strip():
            listed[current].append(line.strip())
            continue
        current = None
        if not MESSAGE.search(line):
            continue
        # make's own notice that the stock flow, run with -j 1 (flow/flow.mk), leaves the parallel
        # make's job slots; it comes from make around the session, not from the timer
        if JOBSERVER_NOTICE.fullmatch(line.strip()):
            continue
        if kit_dir and kit_dir in line and "warning" in line.lower():
            kit += 1
        elif re.search(r"There (is|are) \d+ input ports? missing set_input_delay", line):
            current = "input"
        elif re.search(r"There (is|are) \d+ output ports? missing set_output_delay", line):
            current = "output"
        elif re.search(r"There (is|are) \d+ unconstrained endpoints?", line):
            current = "endpoint"
        else:
            misses.append(f"{path.name}: {line.strip()[:200]}")
    if not any("views check: finished" in line for line in lines):
        misses.append(f"{path.name}: the session did not finish")
    return misses, kit, listed


def main():
    parser = argparse.ArgumentParser(description="Judges the read-back sessions of the hand-off views "
                                     "and compares the pins of the Liberty views and the LEF with the netlist's ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--work", required=True, help="folder of the sessions' logs and lists")
    parser.add_argument("--kit", default="", help="folder of the kit's Liberty, whose own warnings are counted apart")
    parser.add_argument("--run", action="append", required=True, help="MODE_CORNER of each session")
    args = parser.parse_args()

    work = Path(args.work)
    misses = []
    netlist_ports = None
    unbudgeted, unconstrained, clocks = {}, {}, {}
    print(f"{'session':<12} {'kit warnings':>12} {'inputs setup/hold':>18} {'outputs setup/hold':>19} "
          f"{'worst setup/hold':>17} {'view pins':>9}  arcs")
    try:
        for run in args.run:
            mode, corner = run.rsplit("_", 1)
            log = work / f"{run}.log"
            if not log.exists():
                raise Unreadable(f"{log}: missing")
            run_misses, kit, listed = judge_log(log, args.kit)
            misses += run_misses
            if not (work / f"{run}.slack").exists():
                print(f"{run:<12} {kit:>12}  session failed")
                continue
            ports = read_ports(work / f"{run}.ports")
            bounded = bounded_inputs(work / f"{mode}.sdc", ports)
            for port in listed["input"]:
                if port not in bounded:
                    misses.append(f"{run}: input {port} has no set_input_delay and no set_max_delay bound")
            for port in listed["output"]:
                misses.append(f"{run}: output {port} has no set_output_delay")
            unbudgeted[run] = sorted(set(listed["input"]) & bounded)
            unconstrained[run] = len(listed["endpoint"])
            clocks[run] = read_clocks(work / f"{run}.clocks")
            registers, unclocked, names = clocks[run]
            if unclocked:
                misses.append(f"{run}: {unclocked} of {registers} registers without a clock, {names[0]} first")
            if netlist_ports is None:
                netlist_ports = ports
            elif ports != netlist_ports:
                misses.append(f"{run}: the netlist's ports differ from the first session's")
            slack = {}
            for line in (work / f"{run}.slack").read_text().splitlines():
                label, _, setup, _, hold = line.split()
                slack[label] = f"{setup}/{hold}"
            liberty = Path(args.work).parent / f"{args.top}_{run}.lib"
            pins, arcs = read_liberty(liberty, args.top)
            for name in sorted(set(ports) ^ set(pins)):
                where = "the netlist" if name in ports else liberty.name
                misses.append(f"{liberty.name}: pin {name} only in {where}")
            for name in sorted(set(ports) & set(pins)):
                if ports[name] != pins[name]:
                    misses.append(f"{liberty.name}: pin {name} is {pins[name]}, the netlist's port {ports[name]}")
            if not arcs:
                misses.append(f"{liberty.name}: no timing arcs")
            arc_text = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
            print(f"{run:<12} {kit:>12} {slack.get('inputs', '?'):>18} {slack.get('outputs', '?'):>19} "
                  f"{slack.get('all', '?'):>17} {len(pins):>9}  {arc_text}")

        size, lef_pins, obstructions = read_lef(args.lef, args.top)
        signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        if netlist_ports is not None:
            for name in sorted(set(netlist_ports) ^ set(signal)):
                where = "the netlist" if name in netlist_ports else "the LEF"
                misses.append(f"LEF: pin {name} only in {where}")
            for name in sorted(set(netlist_ports) & set(signal)):
                if signal[name]["direction"] != netlist_ports[name]:
                    misses.append(f"LEF: pin {name} is {signal[name]['direction']}, "
                                  f"the netlist's port {netlist_ports[name]}")
        for name, use in SUPPLIES.items():
            pin = lef_pins.get(name)
            if pin is None:
                misses.append(f"LEF: no supply pin {name}")
            elif pin["use"] != use or SUPPLY_LAYER not in pin["layers"]:
                misses.append(f"LEF: {name} is USE {pin['use']} on {sorted(pin['layers'])}, "
                              f"not USE {use} on {SUPPLY_LAYER}")
        if not obstructions:
            misses.append("LEF: no obstructions")
        print(f"LEF: {args.top} {size[0]} x {size[1]} um, {len(signal)} signal pins, supplies "
              + ", ".join(f"{name} on {'/'.join(sorted(lef_pins[name]['layers']))}" for name in SUPPLIES if name in lef_pins)
              + f", obstructions on {'/'.join(sorted(obstructions))}")
        for run in args.run:
            if run in unbudgeted:
                print(f"{run}: bounded by set_max_delay alone, with no input delay: {' '.join(unbudgeted[run]) or 'none'}; "
                      f"check_setup's unconstrained endpoints: {unconstrained[run]}")
            if run in clocks:
                registers, unclocked, _ = clocks[run]
                print(f"{run}: {unclocked} of {registers} registers without a clock")
    except (OSError, UnicodeDecodeError, ValueError, IndexError, Unreadable) as error:
        misses.append(f"cannot judge: {error}")

    for miss in misses[:50]:
        print(f"FAIL {miss}")
    if len(misses) > 50:
        print(f"FAIL and {len(misses) - 50} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} views check: {len(args.run)} sessions, the Liberty views and the LEF")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
