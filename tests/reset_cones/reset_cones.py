#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

COMBINATIONAL = {
    '$not', '$pos', '$neg', '$and', '$or', '$xor', '$xnor', '$reduce_and', '$reduce_or', '$reduce_xor',
    '$reduce_xnor', '$reduce_bool', '$logic_not', '$logic_and', '$logic_or', '$eq', '$ne', '$eqx', '$nex',
    '$lt', '$le', '$ge', '$gt', '$add', '$sub', '$mul', '$div', '$mod', '$shl', '$shr', '$sshl', '$sshr',
    '$shift', '$shiftx', '$mux', '$pmux', '$bmux'}
BITWISE = {'$not', '$pos', '$and', '$or', '$xor', '$xnor'}
CLOCK_GATES = {'ICGx1_ASAP7_75t_R'}
MACROS = {'fakeram_256x128', 'fakeram7_64x256'}
TEST_PORTS = ('scan_mode', 'scan_en')
HAZARDS = ('held', 'data', 'clock', 'macro', 'output')
CYCLES = 6


def number(value):
    return int(value, 2) if isinstance(value, str) else value


def general(name):
    return re.sub(r'(g_\w+)\[\d+\]', r'\1[*]', name)


def source_line(src):
    match = re.search(r'([\w.]+\.sv):(\d+)', src)
    return f'{match.group(1)}:{match.group(2)}' if match else ''


def depends(cell, position):
    kind = cell['type']
    conn = cell['connections']
    params = {key: number(value) for key, value in cell['parameters'].items()}
    width = len(conn['Y'])

    def same_position(port):
        bits = conn.get(port, [])
        if position < len(bits):
            return [bits[position]]
        return bits[-1:] if params.get(port + '_SIGNED') else []

    if kind in BITWISE:
        return same_position('A') + same_position('B')
    if kind in ('$add', '$sub', '$neg'):
        return conn['A'][:position + 1] + conn.get('B', [])[:position + 1]
    if kind == '$mux':
        return [conn['A'][position], conn['B'][position]] + conn['S']
    if kind == '$pmux':
        return [conn['A'][position]] + conn['B'][position::width] + conn['S']
    if kind == '$bmux':
        return conn['A'][position::width] + conn['S']
    return [bit for port, bits in conn.items() if cell['port_directions'][port] == 'input' for bit in bits]


# three-valued operators, None is unknown

def v_and(a, b):
    return 0 if 0 in (a, b) else (1 if a == b == 1 else None)


def v_or(a, b):
    return 1 if 1 in (a, b) else (0 if a == b == 0 else None)


def v_xor(a, b):
    return None if None in (a, b) else a ^ b


def v_not(a):
    return None if a is None else 1 - a


def merge(values):
    first = values[0]
    return [a if all(other[k] == a for other in values) else None for k, a in enumerate(first)]


def reduce_or(bits):
    return 1 if 1 in bits else (0 if all(bit == 0 for bit in bits) else None)


def integer(bits, signed):
    value = sum(bit << k for k, bit in enumerate(bits))
    return value - (1 << len(bits)) if signed and bits and bits[-1] else value


def evaluate(cell, values):
    kind = cell['type']
    conn = cell['connections']
    params = {key: number(value) for key, value in cell['parameters'].items()}
    width = len(conn['Y'])

    def operand(port, size):
        bits = values(conn[port])
        fill = bits[-1] if params.get(port + '_SIGNED') and bits else 0
        return bits[:size] + [fill] * (size - len(bits))

    def flag(value):
        return [value] + [0] * (width - 1)

    if kind == '$mux':
        select = values(conn['S'])[0]
        choices = {0: ['A'], 1: ['B'], None: ['A', 'B']}[select]
        return merge([values(conn[port]) for port in choices])
    if kind == '$pmux':
        select = values(conn['S'])
        if select.count(1) > 1:
            return [None] * width
        choices = [values(conn['B'][k * width:(k + 1) * width]) for k, bit in enumerate(select) if bit != 0]
        if 1 not in select:
            choices.append(values(conn['A']))
        return merge(choices)
    if kind == '$bmux':
        select = values(conn['S'])
        choices = [k for k in range(1 << len(select))
                   if all(bit is None or bit == (k >> position) & 1 for position, bit in enumerate(select))]
        return merge([values(conn['A'][k * width:(k + 1) * width]) for k in choices])
    if kind in BITWISE:
        a = operand('A', width)
        b = operand('B', width) if 'B' in conn else a
        operator = {'$and': v_and, '$or': v_or, '$xor': v_xor, '$xnor': lambda x, y: v_not(v_xor(x, y)),
                    '$not': lambda x, y: v_not(x), '$pos': lambda x, y: x}[kind]
        return [operator(x, y) for x, y in zip(a, b)]
    if kind in ('$reduce_or', '$reduce_bool', '$logic_not', '$logic_and', '$logic_or'):
        a = reduce_or(values(conn['A']))
        if kind == '$logic_not':
            return flag(v_not(a))
        if kind in ('$logic_and', '$logic_or'):
            b = reduce_or(values(conn['B']))
            return flag(v_and(a, b) if kind == '$logic_and' else v_or(a, b))
        return flag(a)
    if kind == '$reduce_and':
        return flag(v_not(reduce_or([v_not(bit) for bit in values(conn['A'])])))
    if kind in ('$eq', '$ne'):
        size = max(len(conn['A']), len(conn['B']))
        pairs = list(zip(operand('A', size), operand('B', size)))
        equal = 0 if any(None not in pair and pair[0] != pair[1] for pair in pairs) else \
            (None if any(None in pair for pair in pairs) else 1)
        return flag(equal if kind == '$eq' else v_not(equal))

    # the rest is exact on known operands only
    operands = {port: values(conn[port]) for port in ('A', 'B') if port in conn}
    if kind not in ('$add', '$sub', '$neg', '$lt', '$le', '$ge', '$gt') or \
            any(None in bits for bits in operands.values()):
        return [None] * width
    a = integer(operands['A'], params.get('A_SIGNED'))
    b = integer(operands['B'], params.get('B_SIGNED')) if 'B' in operands else 0
    if kind in ('$lt', '$le', '$ge', '$gt'):
        return flag(int({'$lt': a < b, '$le': a <= b, '$ge': a >= b, '$gt': a > b}[kind]))
    result = {'$add': a + b, '$sub': a - b, '$neg': -a}[kind]
    return [(result >> k) & 1 for k in range(width)]


class Netlist:
    def __init__(self, path):
        modules = json.load(open(path))['modules']
        tops = [module for module in modules.values() if number(module['attributes'].get('top', 0))]
        if len(tops) != 1:
            raise SystemExit(f'{path}: expected one top module, found {len(tops)}')
        top = tops[0]
        blackboxes = {name for name, module in modules.items() if number(module['attributes'].get('blackbox', 0))}
        self.cells = top['cells']
        self.driver = {}
        self.inputs = {}
        self.fanout = collections.defaultdict(list)
        self.registers = {}
        self.gated = {}
        self.asynchronous = {}
        self.endpoints = collections.defaultdict(list)
        self.reset_inputs = set()

        for name, cell in self.cells.items():
            kind = cell['type']
            conn = cell['connections']
            if kind in COMBINATIONAL:
                for position, bit in enumerate(conn['Y']):
                    self.add_driver(bit, name, position, depends(cell, position))
            elif kind in blackboxes and kind not in CLOCK_GATES | MACROS:
                # kit cells of the clock muxes, traced through and never evaluated
                directions = cell['port_directions']
                sources = [bit for port, bits in conn.items() if directions[port] == 'input' for bit in bits]
                for port, bits in conn.items():
                    if directions[port] == 'output':
                        for bit in bits:
                            self.add_driver(bit, name, None, sources)
            elif kind == '$dff':
                for d, q in zip(conn['D'], conn['Q']):
                    self.registers[q] = {'cell': name, 'd': d, 'clock': conn['CLK'][0]}
            elif kind in ('$aldff', '$adff'):
                control = conn['ALOAD' if kind == '$aldff' else 'ARST'][0]
                polarity = number(cell['parameters']['ALOAD_POLARITY' if kind == '$aldff' else 'ARST_POLARITY'])
                self.reset_inputs.add((control, polarity))
                for position, q in enumerate(conn['Q']):
                    asserted = conn['AD'][position] if kind == '$aldff' else \
                        (number(cell['parameters']['ARST_VALUE']) >> position) & 1
                    if asserted not in ('0', '1', 0, 1):
                        raise SystemExit(f'{name}: asynchronous value is not a constant')
                    self.asynchronous[q] = (name, int(asserted))
            elif kind in CLOCK_GATES:
                self.gated[conn['GCLK'][0]] = [conn['ENA'][0], conn['SE'][0]]
                self.add_driver(conn['GCLK'][0], name, None, [conn['CLK'][0]])
            elif kind in MACROS:
                for port, bits in conn.items():
                    if cell['port_directions'][port] == 'input':
                        for position, bit in enumerate(bits):
                            self.endpoints[bit].append(('macro', name, port, position))
            else:
                raise SystemExit(f'{name}: cell type {kind} is not understood')

        for q, register in self.registers.items():
            register['enables'] = self.gated.get(register['clock'], [])
            for bit in [register['d']] + register['enables']:
                self.endpoints[bit].append(('register', q))
            self.endpoints[register['clock']].append(('clock', q))
        self.ports = {}
        self.port_bits = {name: port['bits'] for name, port in top['ports'].items()}
        for name, port in top['ports'].items():
            for position, bit in enumerate(port['bits']):
                self.ports[bit] = name if len(port['bits']) == 1 else f'{name}[{position}]'
                if port['direction'] == 'output':
                    self.endpoints[bit].append(('output', name, position))
        self.test_bits = {top['ports'][name]['bits'][0] for name in TEST_PORTS}
        self.aliases = collections.defaultdict(list)
        for name, net in top['netnames'].items():
            if not net.get('hide_name') and len(net['bits']) == 1:
                self.aliases[net['bits'][0]].append(name)

    def add_driver(self, bit, cell, position, sources):
        self.driver[bit] = (cell, position)
        self.inputs[bit] = sources
        for source in sources:
            self.fanout[source].append(bit)

    def support(self, bits):
        seen = set()
        leaves = set()
        work = [bit for bit in bits if isinstance(bit, int)]
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                work.extend(source for source in self.inputs[bit] if isinstance(source, int))
            else:
                leaves.add(bit)
        return leaves, seen

    def cone(self, root):
        seen = {root}
        work = [root]
        while work:
            for bit in self.fanout.get(work.pop(), ()):
                if bit not in seen:
                    seen.add(bit)
                    work.append(bit)
        return seen

    def roots(self):
        """asynchronously asserted nets with their asserted value and name"""
        result = {}
        for bit, polarity in self.reset_inputs:
            names = self.aliases[bit] + [self.ports.get(bit, f'${bit}')]
            result[bit] = (polarity, min(names, key=lambda alias: (alias.count('.'), len(alias))))
        for q, (cell, asserted) in self.asynchronous.items():
            # a synchronizer's output gate with the test bypass names the net it drives
            near = [q] + [out for out in self.fanout.get(q, ())
                          if all(bit in (q, '0', '1') or bit in self.test_bits for bit in self.inputs[out])]
            names = [(alias.count('.'), len(alias), alias, bit) for bit in near for alias in self.aliases[bit]]
            _, _, name, bit = min(names) if names else (0, 0, cell, q)
            result[bit] = (asserted, name)
        return result


class Evaluator:
    def __init__(self, net, fixed, register):
        self.net = net
        self.fixed = fixed
        self.register = register
        self.cache = {}

    def values(self, bits):
        return [self.bit(bit) for bit in bits]

    def bit(self, bit):
        if bit in ('0', '1'):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in self.fixed:
            return self.fixed[bit]
        if bit in self.net.registers:
            return self.register(bit)
        name, position = self.net.driver.get(bit, (None, None))
        if position is None:
            return None
        if name not in self.cache:
            self.cache[name] = evaluate(self.net.cells[name], self.values)
        return self.cache[name][position]


def next_state(evaluator, register, current):
    d = evaluator.bit(register['d'])
    enable = 1
    if register['enables']:
        enable = v_or(*evaluator.values(register['enables']))
    return {1: d, 0: current}.get(enable, d if d == current else None)


class ResetRun:
    """register outputs after a number of edges with one reset held, from an unknown state"""

    def __init__(self, net, fixed):
        self.net = net
        self.fixed = fixed
        self.evaluators = {0: Evaluator(net, fixed, lambda q: None)}
        self.states = {}

    def evaluator(self, cycle):
        if cycle not in self.evaluators:
            self.evaluators[cycle] = Evaluator(self.net, self.fixed, lambda q: self.state(q, cycle))
        return self.evaluators[cycle]

    def state(self, q, cycle):
        if cycle == 0:
            return None
        if (q, cycle) not in self.states:
            current = self.state(q, cycle - 1)
            self.states[q, cycle] = next_state(self.evaluator(cycle - 1), self.net.registers[q], current)
        return self.states[q, cycle]


def classify(net, run, fixed, quiet, q):
    register = net.registers[q]
    leaves, _ = net.support([register['d']] + register['enables'])
    if leaves <= quiet:
        return 'copy'
    for cycle in range(1, CYCLES + 1):
        if run.state(q, cycle) is not None:
            return 'cleared' if cycle == 1 else f'cleared after {cycle}'
    held = [next_state(Evaluator(net, {**fixed, q: value}, lambda other: None), register, value) for value in (0, 1)]
    return 'held' if held == [0, 1] else 'data'


def describe(net, run, fixed, quiet, endpoint):
    """name, class, pins and source of a state element that a reset reaches"""
    if endpoint[0] in ('register', 'clock'):
        register = net.registers[endpoint[1]]
        name = re.sub(r'^\$driver\$|^\$memory\\', '', register['cell'])
        name = re.sub(r'(\$\d+|\[\d+:\d+\])$', '', name)
        src = net.cells[register['cell']]['attributes'].get('src', '')
        if endpoint[0] == 'clock':
            return name, 'clock', [register['clock']], src
        pins = [register['d']] + register['enables']
        return name, classify(net, run, fixed, quiet, endpoint[1]), pins, src
    if endpoint[0] == 'macro':
        _, cell, port, position = endpoint
        pin = net.cells[cell]['connections'][port][position]
        return f'{cell}.{port}', 'macro', [pin], net.cells[cell]['attributes'].get('src', '')
    _, port, position = endpoint
    return port, 'output', [net.port_bits[port][position]], ''


def read_allowance(path):
    allowed = {}
    for line_number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.split(maxsplit=3)
        if len(fields) < 4 or fields[2] not in HAZARDS or tuple(fields[:3]) in allowed:
            raise SystemExit(f'{path}:{line_number}: expected a new reset net, register and hazard class, and a reason')
        allowed[tuple(fields[:3])] = fields[3].strip()
    return allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('allowance')
    parser.add_argument('--table')
    args = parser.parse_args()
    allowed = read_allowance(args.allowance)
    net = Netlist(args.netlist)
    roots = net.roots()
    if not net.asynchronous or not net.registers:
        raise SystemExit(f'{args.netlist}: no reset synchronizer or no register found')

    entries = collections.OrderedDict()
    reached = collections.Counter()
    quiet = set(roots) | set(net.asynchronous) | net.test_bits
    for root, (asserted, root_name) in roots.items():
        fixed = {bit: 0 for bit in net.test_bits}
        fixed.update({bit: 1 - value for bit, (value, _) in roots.items()})
        fixed[root] = asserted
        run = ResetRun(net, fixed)
        endpoints = {endpoint for bit in net.cone(root) for endpoint in net.endpoints.get(bit, ())}
        for endpoint in sorted(endpoints, key=str):
            name, kind, pins, src = describe(net, run, fixed, quiet, endpoint)
            key = (general(root_name), general(name), kind)
            entry = entries.setdefault(key, {'bits': 0, 'at': source_line(src), 'read': set()})
            entry['bits'] += 1
            reached[key[0]] += 1
            if kind in HAZARDS:
                _, seen = net.support(pins)
                for out in set(net.fanout.get(root, ())) & seen:
                    entry['read'].add(source_line(net.cells[net.driver[out][0]]['attributes'].get('src', '')))

    if args.table:
        with open(args.table, 'w') as table:
            for (root_name, name, kind), entry in sorted(entries.items()):
                table.write(f'{root_name} {name} {kind} {entry["bits"]} {entry["at"]}\n')

    print(f'{len(roots)} asynchronously asserted nets traced')
    for root_name, count in sorted(reached.items()):
        hazards = sum(1 for key in entries if key[0] == root_name and key[2] in HAZARDS)
        print(f'  {root_name}: {count} bits reached, {hazards} hazard entries')
    print()
    hazards = sorted(((key, entry) for key, entry in entries.items() if key[2] in HAZARDS), key=lambda item: item[0])
    rows = [('reset net', 'register', 'class', 'bits', 'register at', 'reset read at', '')]
    for key, entry in hazards:
        rows.append(key + (str(entry['bits']), entry['at'], ','.join(sorted(entry['read'])),
                           'allowed' if key in allowed else 'NOT ALLOWED'))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

    refused = [key for key, _ in hazards if key not in allowed]
    stale = [key for key in allowed if key not in entries]
    for key in stale:
        print('allowance matches nothing:', ' '.join(key))
    if refused or stale:
        print(f'RESET CONES FAIL: {len(refused)} hazard entries not allowed, {len(stale)} allowance entries unmatched')
        return 1
    print(f'RESET CONES PASS: {len(hazards)} hazard entries, each allowed')
    return 0


if __name__ == '__main__':
    sys.setrecursionlimit(200000)
    sys.exit(main())
