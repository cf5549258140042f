#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
LOCKUP_LATCH = re.compile(r"^DLL")
# registers of the kit that have no scan twin, and the stages that the chains leave out
PLAIN_REGISTER = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
RESET_SYNCHRONIZER_STAGE = re.compile(r"(^|\.)u_\w*reset_sync\.stage\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


class Unreadable(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    body = text[start.start():]
    end = body.find("endmodule")
    if end < 0:
        raise Unreadable(f"{path}: module {top} has no end")
    body = re.sub(r"//[^\n]*", "", body[:end])

    instances = {}
    aliases = {}
    header_done = False
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not header_done:
            header_done = True
            continue
        if re.match(r"(input|output|inout|wire|reg|supply0|supply1|tri)\b", statement):
            continue
        match = re.fullmatch(rf"assign\s+({NAME})\s*=\s*({NAME})", statement, re.S)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        if statement.startswith("assign"):
            raise Unreadable(f"{path}: cannot follow '{statement[:80]}'")
        match = re.fullmatch(rf"(\S+)\s+({NAME})\s*\((.*)\)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NAME}|\{{[^}}]*\}}|[^)]*?)\s*\)", connections):
            pins[pin] = None if net.startswith("{") or not net else plain(net)
        instances[plain(name)] = (master, pins)
    return instances, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace_chains(instances, aliases):
    readers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                readers.setdefault(resolve(net, aliases), []).append((name, pin))
    port_nets = {resolve(f"scan_out[{chain}]", aliases): f"scan_out[{chain}]" for chain in range(CHAINS)}

    def output_of(name):
        master, pins = instances[name]
        pin = "QN" if SCAN_FLOP.match(master) or FALLING_SCAN_FLOP.match(master) else "Q" if LOCKUP_LATCH.match(master) else "Y"
        net = pins.get(pin)
        return None if net is None else resolve(net, aliases)

    # scan elements and ports that a net reaches through buffers and inverters, with the inversions on the way
    def reach(net):
        found, ports, seen, todo = [], [], set(), [(net, 0)]
        while todo:
            current, inversions = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in port_nets:
                ports.append((port_nets[current], inversions))
            for name, pin in readers.get(current, []):
                master = instances[name][0]
                if pin == "SI" and (SCAN_FLOP.match(master) or FALLING_SCAN_FLOP.match(master)):
                    found.append((name, inversions))
                elif pin == "D" and LOCKUP_LATCH.match(master):
                    found.append((name, inversions))
                elif pin == "A" and BUFFER.match(master):
                    todo.append((output_of(name), inversions))
                elif pin == "A" and INVERTER.match(master):
                    todo.append((output_of(name), inversions + 1))
        return found, ports

    chains = []
    misses = []
    stitched = set()
    for chain in range(CHAINS):
        net = resolve(f"scan_in[{chain}]", aliases)
        flops, latches, inversions = [], [], 0
        while True:
            found, ports = reach(net)
            if not found and [port for port, _ in ports] == [f"scan_out[{chain}]"]:
                inversions += ports[0][1]
                break
            if len(found) != 1 or ports:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                misses.append(f"chain {chain} breaks after {len(flops)} flops, at {where}: "
                              f"{len(found)} scan inputs and ports {[port for port, _ in ports]} follow")
                break
            name, steps = found[0]
            if name in stitched:
                misses.append(f"chain {chain} meets {name} a second time")
                break
            stitched.add(name)
            inversions += steps
            master = instances[name][0]
            if FALLING_SCAN_FLOP.match(master):
                misses.append(f"chain {chain} holds the falling-edge flop {name}, which this bench does not time")
                break
            if SCAN_FLOP.match(master):
                flops.append(name)
                inversions += 1
            else:
                latches.append(name)
            net = output_of(name)
        chains.append((chain, flops, latches, inversions % 2))
    scan_flops = {name for name, (master, _) in instances.items()
                  if SCAN_FLOP.match(master) or FALLING_SCAN_FLOP.match(master)}
    left_out = sorted(scan_flops - stitched)
    if left_out:
        misses.append(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")
    return chains, misses, stitched


# registers on no chain; only reset synchronizer stages may stay out
def unscanned_registers(instances, stitched):
    registers = []
    misses = []
    for name, (master, _) in sorted(instances.items()):
        if name in stitched or not PLAIN_REGISTER.match(master):
            continue
        synchronizer = bool(RESET_SYNCHRONIZER_STAGE.search(name))
        registers.append((name, master, "reset synchronizer" if synchronizer else "other"))
        if not synchronizer:
            misses.append(f"{name} ({master}) is on no chain and is no reset synchronizer stage")
    return registers, misses


def read_stitching(path):
    counts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit():
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        chain, name, _domain = fields
        kind = "latches" if plain(name).startswith("scan_lockup_") else "flops"
        counts.setdefault(int(chain), {"flops": 0, "latches": 0})[kind] += 1
    return counts


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\S+?)\s*\(", Path(path).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes their lengths "
                                     "and polarity for the shift bench.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="balsamroot")
    parser.add_argument("--stitching", help="the stitching record of the flow, to compare with")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models that the bench reads")
    parser.add_argument("--include", required=True, help="the SystemVerilog include to write")
    parser.add_argument("--empty-cells", required=True, help="where to write empty modules for physical cells")
    parser.add_argument("--unscanned", required=True, help="where to list the registers on no chain")
    args = parser.parse_args()

    try:
        instances, aliases = read_netlist(args.netlist, args.top)
        chains, misses, stitched = trace_chains(instances, aliases)
        unscanned, unscanned_misses = unscanned_registers(instances, stitched)
        misses += unscanned_misses
        stitching = read_stitching(args.stitching) if args.stitching else None
        known = set()
        for path in args.models:
            known |= module_names(path)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"FAIL scan chains: cannot trace: {error}")
        return 1

    # cells without a model must be physical only, with no signal connected
    empty = {}
    for name, (master, pins) in instances.items():
        if master in known:
            continue
        if any(net is not None for net in pins.values()):
            empty.pop(master, None)
            misses.append(f"no model for {master} ({name})")
            known.add(master)
        else:
            empty[master] = True

    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverts':>7}"
          + (f" {'stitched flops':>14} {'latches':>7}" if stitching is not None else ""))
    for chain, flops, latches, inverts in chains:
        line = f"{chain:>5} {len(flops):>6} {len(latches):>7} {'yes' if inverts else 'no':>7}"
        if stitching is not None:
            record = stitching.get(chain, {"flops": 0, "latches": 0})
            line += f" {record['flops']:>14} {record['latches']:>7}"
            if (record["flops"], record["latches"]) != (len(flops), len(latches)):
                misses.append(f"chain {chain} has {len(flops)} flops and {len(latches)} latches in the netlist, "
                              f"{record['flops']} and {record['latches']} in the stitching record")
        print(line)
    print(f"total {sum(len(c[1]) for c in chains)} flops and {sum(len(c[2]) for c in chains)} lockup latches "
          f"in {len(chains)} chains")

    synchronizer_stages = sum(1 for *_, kind in unscanned if kind == "reset synchronizer")
    print(f"on no chain: {len(unscanned)} registers, {synchronizer_stages} of them reset synchronizer stages "
          f"(listed in {args.unscanned})")
    Path(args.unscanned).write_text(
        "# written by tests/scan/scan_chains.py from " + args.netlist + ": registers on no scan chain\n"
        + "".join(f"{name}\t{master}\t{kind}\n" for name, master, kind in unscanned))

    lengths = ", ".join(str(len(flops)) for _, flops, _, _ in chains)
    inverts = ", ".join(f"1'b{inverts}" for *_, inverts in chains)
    Path(args.include).write_text(
        "// written by tests/scan/scan_chains.py from " + args.netlist + "\n"
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    Path(args.empty_cells).write_text(
        "// written by tests/scan/scan_chains.py: physical cells without signal pins\n"
        + "".join(f"module {master};\nendmodule\n" for master in sorted(empty)))

    for miss in misses:
        print(f"FAIL {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
