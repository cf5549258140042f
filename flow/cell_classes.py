#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from floorplan import CELL_LEFS


class Unreadable(Exception):
    pass


STEPS = [
    ("2_", "floorplan"),
    ("3_", "placement"),
    ("4_", "clock trees"),
    ("5_1", "global route"),
    ("5_2", "detailed route"),
    ("5_3", "detailed route"),
    ("5_4", "hold ECO"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
LOCKUP = re.compile(r"^DLL")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INDEX = re.compile(r"(\d+)$")

# cells that the clock tree hooks place by name, with the tree and the part of it they make
CLOCK_ROOTS = [
    (re.compile(r"^trunk_(root|half_\d+|tap_\d+)$"), "ck_core", "trunk"),
    (re.compile(r"^trunk_delay_\d+_\d+$"), "ck_core", "tap delay"),
    (re.compile(r"^rck(\d+)_port$"), "rck{}", "pin buffer"),
    (re.compile(r"^lane_root_(\d+)$"), "rck{}", "root"),
    (re.compile(r"^lane_leaf_(\d+)_\d+$"), "rck{}", "leaf"),
    (re.compile(r"^early_leaf_\d+$"), "ck_core", "controller input leaf"),
    (re.compile(r"^scan_(head|core_\d+|centre|north|lane_delay_\d+|half_\d+|pair_\d+)$"), "ck_scan", "designed tree"),
]

# A hold buffer that reaches endpoints of several groups is counted in the first of them here.
# The SRAM inputs come first because they need 50 ps of hold, far more than a register's pin.
HOLD_GROUPS = [
    ("SRAM inputs", None),
    ("synchronizer first stages", re.compile(r"sync\.stage1\b")),
    ("lane captures", re.compile(r"\.capture_(data|valid)\b")),
    ("write data inputs", re.compile(r"u_write_path\.in_(data|valid)\b")),
    ("scan inputs", None),
    ("output ports", None),
    ("other register inputs", None),
]
GROUP_ORDER = [group for group, _ in HOLD_GROUPS]


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def step_of(stage):
    for prefix, step in STEPS:
        if stage.startswith(prefix):
            return step
    return stage


def read_lefs(platform):
    sizes = {}
    outputs = defaultdict(set)
    for name in CELL_LEFS:
        path = Path(platform) / name
        if not path.exists():
            raise Unreadable(f"no LEF {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            elif net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return ports, cells


def read_stage(path):
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: cannot read '{line[:80]}'")
        cells[plain(words[0])] = words[1]
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells


# The post-tree hook repairs func setup and hold first and then shift hold, and both passes name
# their buffers from one rising counter, so the stage's lowest hold indices are func. The count of
# each pass comes from its log.
def hold_passes(log, message):
    text = Path(log).read_text()
    marker = re.search(r"^shift mode: hold judged at", text, re.M)
    if not marker:
        raise Unreadable(f"{log}: no shift hold pass")
    if not re.search(r"^shift mode: hold -?[\d.]+ ps after its repair", text, re.M):
        raise Unreadable(f"{log}: the shift hold pass did not finish")
    inserted = [(found.start(), int(found.group(1))) for found in re.finditer(message, text)]
    func = sum(count for place, count in inserted if place < marker.start())
    shift = sum(count for place, count in inserted if place > marker.start())
    return func, shift


def is_output(pin, master, outputs):
    return re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ())


def register_group(name, pin):
    if pin == "SI":
        return "scan inputs"
    if pin == "D":
        for group, pattern in HOLD_GROUPS:
            if pattern and pattern.search(name):
                return group
    return "other register inputs"


def unit_of(name):
    for part in name.split(".")[:-1]:
        if part.startswith("u_"):
            return part[2:]
    return "top"


class Layout:
    def __init__(self, cells, ports, outputs):
        self.cells = cells
        self.ports = ports
        self.outputs = outputs
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(pin, master, outputs):
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.net_groups = {}

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items() if is_output(pin, master, self.outputs)]

    # endpoint groups and units that a net reaches through combinational cells
    def reach(self, net):
        if net in self.net_groups:
            return self.net_groups[net]
        self.net_groups[net] = (set(), set())
        groups, units = set(), set()
        if self.ports.get(re.sub(r"\[\d+\]$", "", net)) == "output":
            groups.add("output ports")
        for name, pin in self.loads[net]:
            master = self.cells[name][0]
            if MACRO.match(master):
                groups.add("SRAM inputs")
                units.add(unit_of(name))
            elif SEQUENTIAL.match(master):
                groups.add(register_group(name, pin))
                units.add(unit_of(name))
            else:
                for output in self.output_nets(name):
                    more_groups, more_units = self.reach(output)
                    groups |= more_groups
                    units |= more_units
        self.net_groups[net] = (groups, units)
        return groups, units

    def hold_group(self, name):
        groups, units = set(), set()
        for net in self.output_nets(name):
            more_groups, more_units = self.reach(net)
            groups |= more_groups
            units |= more_units
        if not groups:
            return None, 0, units
        return min(groups, key=GROUP_ORDER.index), len(groups), units

    # the unit or port that a repair buffer serves, upstream through the cells added with it
    def served(self, name, added):
        for _ in range(256):
            net = self.cells[name][1].get("A")
            if net is None:
                return None
            if net not in self.driver:
                port = re.sub(r"\[\d+\]$", "", net)
                return f"port {port}" if self.ports.get(port) == "input" else None
            name = self.driver[net]
            if name not in added or not REPEATER.match(self.cells[name][0]):
                return unit_of(name)
        return None

    # the clock that a tree cell hangs on, through repeaters and clock gates
    def tree_of(self, name):
        gated = False
        for _ in range(64):
            for pattern, tree, _part in CLOCK_ROOTS:
                match = pattern.match(name)
                if match:
                    return tree.format(*match.groups()), gated
            master, pins = self.cells[name]
            if master.startswith("ICG"):
                gated = True
                net = pins.get("CLK")
            elif REPEATER.match(master):
                net = pins.get("A")
            else:
                return None, gated
            if net in self.ports and net not in self.driver:
                return net, gated
            if net not in self.driver:
                return None, gated
            name = self.driver[net]
        return None, gated


def classify(name, master, stage, layout, hold_mode):
    step = step_of(stage)

    hold = re.fullmatch(r"hold\d+", name) and stage in hold_mode
    eco_hold = re.fullmatch(r"eco_hold_\d+_\d+", name) and step == "hold ECO"
    if (hold or eco_hold) and REPEATER.match(master):
        group, reached, units = layout.hold_group(name)
        if group is None:
            return None
        # the hold ECO judges shift and func together
        mode = hold_mode[stage](name) if hold else "shift and func"
        return ("hold buffers", f"{mode}, {step}", group), reached, units

    if re.fullmatch(r"(input|output)\d+", name) and REPEATER.match(master) and step == "placement":
        return ("port buffers", f"{name.rstrip('0123456789')} ports", step), 1, set()

    # the designed distributions of the reset inputs and of scan_en, built after placement
    if re.fullmatch(r"(rst_core_n|rst_phy_n)_(root|spine_\d+)", name) and REPEATER.match(master):
        return ("reset and scan enable trees", f"{name.split('_')[0]}_{name.split('_')[1]}_{name.split('_')[2]}", step), 1, set()
    if re.fullmatch(r"scan_en_(root|spine_\d+|branch_\d+_\d+|leaf_\d+_\d+)", name) and REPEATER.match(master):
        return ("reset and scan enable trees", "scan_en", step), 1, set()

    # the repair after placement names its buffers by the limit they mend
    if re.fullmatch(r"(load_slew|max_cap)\d+", name) and REPEATER.match(master):
        return ("slew and capacitance repair", "buffers", step), 1, set()

    # timing-driven placement repairs slew and load under the setup repair's name
    if re.fullmatch(r"rebuffer\d+", name) and REPEATER.match(master):
        if step == "placement":
            return ("slew and capacitance repair", "buffers of timing-driven placement", step), 1, set()
        if step in ("floorplan", "clock trees", "global route"):
            return ("setup repair", "buffers and inverters", step), 1, set()
        return None

    if re.fullmatch(r"remap\d+", name) and step in ("floorplan", "clock trees", "global route"):
        return ("setup repair", "rebuilt logic", step), 1, set()

    if TIE.match(master):
        return ("tie cells", "tie cells", step), 1, set()

    if re.fullmatch(r"scan_lockup_\d+_\d+", name) and LOCKUP.match(master):
        return ("scan lockup latches", "lockup latches", step), 1, set()

    # the twin of each lane entry gate, which drives half of the entry's registers
    twin = re.fullmatch(r"lane_gate_(\d+)_\d+", name)
    if twin and step == "clock trees" and SEQUENTIAL.match(master):
        return ("clock trees", f"rck{twin.group(1)}", "entry gate twin"), 1, set()

    if step == "clock trees" and REPEATER.match(master):
        part = None
        for pattern, _tree, label in CLOCK_ROOTS:
            if pattern.match(name):
                part = label
        if part is None and re.fullmatch(r"clkbuf_\S+", name):
            part = "built tree"
        if part is None:
            return None
        tree, gated = layout.tree_of(name)
        if tree is None:
            return None
        if part == "built tree" and gated:
            part = "built tree below clock gates"
        return ("clock trees", tree, part), 1, set()

    return None


def tree_family(tree):
    return "rck0 to rck19" if re.fullmatch(r"rck\d+", tree) else tree


def write_table(out, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule, file=out)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Account for every cell that the flow added after synthesis, by class.")
    parser.add_argument("--synth", required=True, help="the synthesized netlist that the flow started from")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--stage", action="append", required=True,
                        help="NAME=FILE, cell names and masters of one stage database, in flow order")
    parser.add_argument("--cts-log", required=True, help="log of the clock tree stage")
    parser.add_argument("--hold-message", required=True, help="pattern of the log line of a hold repair pass, with its count")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes, outputs = read_lefs(args.platform)
        _, synth = read_netlist(args.synth)
        ports, final = read_netlist(args.netlist)
        stages = []
        for entry in args.stage:
            stage, _, path = entry.partition("=")
            if not path:
                raise Unreadable(f"--stage {entry}: not NAME=FILE")
            stages.append((stage, read_stage(path)))
        func_count, shift_count = hold_passes(args.cts_log, args.hold_message)
    except (Unreadable, OSError) as error:
        sys.exit(f"cell classes: {error}")

    unsized = sorted({master for master, _ in list(synth.values()) + list(final.values()) if master not in sizes})
    if unsized:
        sys.exit(f"cell classes: no LEF size for {len(unsized)} masters, such as {unsized[0]}")

    # the stage that first holds each added cell; taps and fill are not counted
    first_stage = {}
    stage_added = Counter()
    stage_dropped = Counter()
    for stage, cells in stages:
        for name, master in cells.items():
            if name in synth or name in first_stage or PHYSICAL.match(master):
                continue
            first_stage[name] = stage
            stage_added[stage] += 1
            if name not in final:
                stage_dropped[stage] += 1

    added = sorted(name for name in final if name not in synth)
    unstaged = [name for name in added if name not in first_stage]
    if unstaged:
        sys.exit(f"cell classes: {len(unstaged)} added cells are in no stage database, such as {unstaged[0]}")

    hold_mode = {stage: (lambda name: "func") for stage, _ in stages if step_of(stage) in ("floorplan", "global route")}
    tree_stages = [stage for stage, _ in stages if step_of(stage) == "clock trees"]
    if len(tree_stages) != 1:
        sys.exit(f"cell classes: {len(tree_stages)} clock tree stages given, not one")
    tree_stage = tree_stages[0]
    tree_holds = sorted((name for name, stage in first_stage.items()
                         if stage == tree_stage and re.fullmatch(r"hold\d+", name)),
                        key=lambda name: int(INDEX.search(name).group(1)))
    if len(tree_holds) != func_count + shift_count:
        sys.exit(f"cell classes: the clock tree stage holds {len(tree_holds)} new hold buffers, but its log inserted "
                 f"{func_count} in func and {shift_count} in shift, so the passes cannot be told apart")
    func_holds = set(tree_holds[:func_count])
    hold_mode[tree_stage] = lambda name: "func" if name in func_holds else "shift"

    layout = Layout(final, ports, outputs)
    counts = Counter()
    areas = defaultdict(float)
    several = Counter()
    other_units = Counter()
    unclassified = []
    classify_kind = {}
    for name in added:
        master = final[name][0]
        found = classify(name, master, first_stage[name], layout, hold_mode)
        if found is None:
            unclassified.append((name, master, first_stage[name]))
            continue
        key, reached, units = found
        classify_kind[name] = key[0]
        counts[key] += 1
        areas[key] += sizes[master]
        if reached > 1:
            several[key] += 1
        if key[0] == "hold buffers" and key[2] == "other register inputs":
            other_units[", ".join(sorted(units))] += 1

    added_set = set(added)
    served = defaultdict(Counter)
    for name in added:
        kind = classify_kind.get(name)
        if kind in ("slew and capacitance repair", "setup repair") and REPEATER.match(final[name][0]):
            driver = layout.served(name, added_set)
            if driver is None:
                unclassified.append((name, final[name][0], first_stage[name]))
                continue
            served[driver][kind] += 1

    if unclassified:
        for name, master, stage in unclassified[:20]:
            print(f"cell classes: cannot classify {name} ({master}, first in {stage})", file=sys.stderr)
        sys.exit(f"cell classes: {len(unclassified)} added cells not classified")

    # synthesized cells that the flow removed or changed
    removed = [name for name in synth if name not in final]
    removed_kinds = Counter(re.sub(r"x\w+$", "", synth[name][0]) for name in removed)
    removed_area = sum(sizes[synth[name][0]] for name in removed)
    kept = [name for name in synth if name in final]
    changed = defaultdict(lambda: [0, 0.0])
    for name in kept:
        before, after = synth[name][0], final[name][0]
        if before == after:
            continue
        if before.startswith("DFF") and after.startswith("SDF"):
            kind = "flops swapped for scan flops"
        elif before.startswith("ICG"):
            kind = "clock gates resized"
        else:
            kind = "other cells resized"
        changed[kind][0] += 1
        changed[kind][1] += sizes[after] - sizes[before]

    synth_cells = sum(1 for master, _ in synth.values() if not MACRO.match(master))
    final_cells = sum(1 for master, _ in final.values() if not MACRO.match(master))
    net_added = final_cells - synth_cells
    if net_added != len(added) - len(removed) or net_added <= 0:
        sys.exit(f"cell classes: {len(added)} added less {len(removed)} removed is not the {net_added} cells gained")
    added_area = sum(areas.values())

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "cell_classes.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["class", "detail", "part", "cells", "area_um2"])
        for key in sorted(counts):
            writer.writerow([*key, counts[key], f"{areas[key]:.3f}"])
        writer.writerow(["synthesized cells removed", "", "", -len(removed), f"{-removed_area:.3f}"])

    summary = defaultdict(lambda: [0, 0.0])
    detail = defaultdict(lambda: [0, 0.0, 0])
    trees = defaultdict(lambda: [0, 0.0])
    for key, count in counts.items():
        kind, what, part = key
        if kind == "clock trees":
            summary_key = f"clock trees, {tree_family(what)}"
            detail_key = (kind, tree_family(what), part)
            trees[what][0] += count
            trees[what][1] += areas[key]
        else:
            summary_key = f"{kind}, {what}" if len({other[1] for other in counts if other[0] == kind}) > 1 else kind
            detail_key = key
        summary[summary_key][0] += count
        summary[summary_key][1] += areas[key]
        detail[detail_key][0] += count
        detail[detail_key][1] += areas[key]
        detail[detail_key][2] += several[key]
    gates = Counter()
    for name, (master, _) in final.items():
        if master.startswith("ICG"):
            gates[layout.tree_of(name)[0] or "no tree"] += 1

    def share(count):
        return f"{100 * count / net_added:.1f}%"

    with open(out_dir / "cell_classes.rpt", "w") as report:
        for out in (report, sys.stdout):
            print(f"{synth_cells} synthesized cells and {final_cells} in the final netlist, macros left out: "
                  f"{net_added} gained, {len(added)} added and {len(removed)} synthesized cells removed", file=out)
            print(file=out)

            rows = [[key, count, f"{area:.1f}", share(count)]
                    for key, (count, area) in sorted(summary.items(), key=lambda item: -item[1][0])]
            rows.append(["synthesized cells removed", -len(removed), f"{-removed_area:.1f}", share(-len(removed))])
            rows.append(["total", net_added, f"{added_area - removed_area:.1f}", share(net_added)])
            write_table(out, ["class", "cells", "area_um2", "share"], rows)

            rows = [[*key, count, f"{area:.1f}", reached or ""]
                    for key, (count, area, reached) in sorted(detail.items())]
            write_table(out, ["class", "detail", "part", "cells", "area_um2", "of them to several groups"], rows)

            order = sorted(set(trees) | set(gates), key=lambda tree: (tree.rstrip("0123456789"),
                           int(INDEX.search(tree).group(1)) if INDEX.search(tree) else -1))
            write_table(out, ["tree", "buffers added", "area_um2", "clock gates from synthesis"],
                        [[tree, trees[tree][0], f"{trees[tree][1]:.1f}", gates.get(tree, 0)] for tree in order])

            if other_units:
                write_table(out, ["hold buffers at other register inputs, by endpoint unit", "cells"],
                            [[units, count] for units, count in other_units.most_common()])

            rows = [[driver, kinds["slew and capacitance repair"], kinds["setup repair"]]
                    for driver, kinds in sorted(served.items(), key=lambda item: -sum(item[1].values()))]
            write_table(out, ["repair buffers by the unit or port they serve", "slew and capacitance", "setup"], rows)

            write_table(out, ["stage", "cells added", "of them removed later"],
                        [[stage, stage_added[stage], stage_dropped[stage]] for stage, _ in stages if stage_added[stage]])

            rows = [["removed (" + ", ".join(f"{kind} {count}" for kind, count in removed_kinds.most_common(5)) + ")",
                     len(removed), f"{-removed_area:.1f}"]]
            rows += [[kind, count, f"{area:+.1f}"] for kind, (count, area) in sorted(changed.items())]
            write_table(out, ["synthesized cells changed by the flow", "cells", "area_um2"], rows)


if __name__ == "__main__":
    main()
