#!/usr/bin/env python3
"""Functional patch of the routed database from a resynthesized netlist.

Every sink (register input, clock gate pin, macro input, output port) gets a
signature: its value, under random values on the named leaves (ports, register
and macro outputs), on a few thousand patterns at once. A sink whose signature
differs from the routed database's, or that the database lacks, takes its cone
from the new netlist. A net of that cone whose signature a routed net already
has is taken from the database, so that only the new logic is copied.
"""
import argparse
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERNS = 24576
MASK = (1 << PATTERNS) - 1
# a net that is 0 or 1 on fewer patterns than this is never matched, since
# two rare decodes can agree on every pattern
RARE = 24


# cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            for brace in re.finditer(r'[{}]', text[start:]):
                depth += 1 if brace.group() == '{' else -1
                if depth == 0:
                    break
            position = start + brace.end()
            body = text[start:position]
            inputs, outputs = [], {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*(?:timing|internal_power|\})', body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r'direction\s*:\s*(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    inputs.append(pin_name)
                elif direction and direction.group(1) == 'output':
                    outputs[pin_name] = function.group(1) if function else None
            cells[name] = (inputs, outputs)
    functions = {}
    for name, (inputs, outputs) in cells.items():
        compiled = {}
        for pin, function in outputs.items():
            if function is None:
                continue
            code = compile_function(function, inputs)
            if code is not None:
                compiled[pin] = code
        functions[name] = (inputs, compiled)
    return functions


def compile_function(function, inputs):
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*&|+^\']|[01]', function)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.match(r'\w', token)
        if previous_operand and operand_start:
            out.append('&')
        if token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token == '^':
            out.append('^')
        elif token == '!':
            out.append('~')
        elif token == "'":
            return None
        elif token in '()':
            out.append(token)
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('MASK')
        else:
            if token not in inputs:
                return None
            out.append(f'v[{token!r}]')
        previous_operand = token == ')' or token == "'" or bool(re.match(r'\w', token))
    return eval('lambda v, MASK: (' + ' '.join(out) + ') & MASK')


# netlists as dumped from the database
class Netlist:
    def __init__(self, path):
        self.cells = {}       # name -> [master, x, y, status, {pin: (direction, net)}]
        self.ports = {}       # name -> (direction, net)
        self.fixed = set()    # cells marked dont_touch
        with open(path) as source:
            current = None
            for line in source:
                fields = line.split()
                if fields[0] == 'I':
                    current = fields[1]
                    self.cells[current] = [fields[2], int(fields[3]), int(fields[4]), fields[5], {}]
                    if fields[6] == '1':
                        self.fixed.add(current)
                elif fields[0] == 'P':
                    self.cells[current][4][fields[1]] = (fields[2], fields[3])
                elif fields[0] == 'B':
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == 'U':
                    self.units = int(fields[1])
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, _, _, _, pins) in self.cells.items():
            for pin, (direction, net) in pins.items():
                if direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == 'INPUT':
                self.driver[net] = ('PORT', name)
            else:
                self.loads[net].append(('PORT', name))


def register_key(name):
    return re.sub(r'\$_\w+_$', '', name.replace('\\', ''))


def is_register(master):
    return master.startswith(('DFF', 'SDF'))


# Uniform values alone seldom hit a decode of a whole bus (an address, a
# state, a count at its end), so a sixth of the patterns each gives every bus
# a value under 16 or 64, within 16 or 64 of its top, or sparse ones.
FAMILIES = [None, 16, 64, -16, -64, 'sparse']
FAMILY_SIZE = PATTERNS // len(FAMILIES)


def random_bits(seed, count):
    return int.from_bytes(hashlib.shake_256(seed.encode()).digest(count // 8), 'little')


def leaf_value(name, inverted=False):
    match = re.match(r'^(.*)\\?\[(\d+)\\?\]$', name)
    bus, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
    value = 0
    for index, family in enumerate(FAMILIES):
        if family is None:
            part = random_bits(f'{name} uniform', FAMILY_SIZE)
        elif family == 'sparse':
            part = random_bits(f'{name} a', FAMILY_SIZE) & random_bits(f'{name} b', FAMILY_SIZE) \
                & random_bits(f'{name} c', FAMILY_SIZE)
        elif bit >= abs(family).bit_length() - 1:
            part = 0 if family > 0 else (1 << FAMILY_SIZE) - 1
        else:
            # bit of a per-pattern bus value within the family's bound
            part = random_bits(f'{bus} {family} {bit}', FAMILY_SIZE)
        if inverted and family is not None and family != 'sparse':
            part ^= (1 << FAMILY_SIZE) - 1
        value |= part << (index * FAMILY_SIZE)
    return value


LEAVES = {}


def leaf_bit(name):
    return 1 << LEAVES.setdefault(name, len(LEAVES))


def simulate(netlist, functions):
    """Signature and support (the set of leaves in its cone) of every net;
    leaves are ports, register, macro and clock gate outputs."""
    value = {}
    support = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == 'INPUT':
            value[net] = leaf_value('port ' + name)
            support[net] = leaf_bit('port ' + name)
    pending = {}
    for name, (master, _, _, _, pins) in netlist.cells.items():
        inputs, compiled = functions.get(master, ([], {}))
        for pin, (direction, net) in pins.items():
            if direction != 'OUTPUT':
                continue
            if is_register(master):
                value[net] = leaf_value('register ' + register_key(name), inverted=pin == 'QN')
                support[net] = leaf_bit('register ' + register_key(name))
            elif pin not in compiled:
                value[net] = leaf_value('cell ' + name + '.' + pin)
                support[net] = leaf_bit('cell ' + name + '.' + pin)
            else:
                pending[net] = (name, pin)
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net not in pending:
            value[net] = 0
            support[net] = 0
            return 0
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            name, pin = pending[top]
            master, _, _, _, pins = netlist.cells[name]
            inputs, compiled = functions[master]
            missing = [pins[i][1] for i in inputs if i in pins and pins[i][1] not in value and pins[i][1] in pending]
            if missing:
                stack.extend(missing)
                continue
            arguments = {i: value.get(pins[i][1], 0) if i in pins else 0 for i in inputs}
            value[top] = compiled[pin](arguments, MASK)
            cone = 0
            for i in inputs:
                if i in pins:
                    cone |= support.get(pins[i][1], 0)
            support[top] = cone
            stack.pop()
        return value[net]

    for net in list(pending):
        evaluate(net)
    return value, support


def sinks(netlist):
    """Sink pins by key: register inputs, clock gate and macro inputs, output ports."""
    found = {}
    for name, (master, _, _, _, pins) in netlist.cells.items():
        if is_register(master):
            if 'D' in pins:
                found[('register', register_key(name))] = (name, 'D')
        elif master.startswith('ICG') or master.startswith('fakeram'):
            for pin, (direction, net) in pins.items():
                if direction == 'INPUT' and pin not in ('CLK', 'clk'):
                    found[('cell', name, pin)] = (name, pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == 'OUTPUT' and not name.startswith('scan_out'):
            found[('port', name)] = ('PORT', name)
    return found


def sink_net(netlist, sink):
    name, pin = sink
    if name == 'PORT':
        return netlist.ports[pin][1]
    return netlist.cells[name][4][pin][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layout', help='dump of the routed database')
    parser.add_argument('new', help='dump of the resynthesized netlist')
    parser.add_argument('chains', help='scan chains of the routed database')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='edits for the database')
    parser.add_argument('--chains-out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--scan-chains', type=int, default=7, help='chains of clk that take new flops')
    parser.add_argument('--also', help='sinks that changed although no pattern shows it, one register a line')
    parser.add_argument('--max-fanout', type=int, default=32, help='loads of a scan enable net')
    parser.add_argument('--clock-additions', type=int, default=4, help='new flops on one clock net')
    parser.add_argument('--prefix', default='eco_', help='start of the names of new cells and nets')
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    layout = Netlist(args.layout)
    new = Netlist(args.new)
    layout_value, layout_support = simulate(layout, functions)
    new_value, new_support = simulate(new, functions)
    layout_sinks = sinks(layout)
    new_sinks = sinks(new)

    # registers by name, without the synthesis suffix
    layout_registers = {register_key(n): n for n, c in layout.cells.items() if is_register(c[0])}
    new_registers = {register_key(n): n for n, c in new.cells.items() if is_register(c[0])}
    added_registers = sorted(set(new_registers) - set(layout_registers))
    removed_registers = sorted(set(layout_registers) - set(new_registers))
    new_clock_gates = [n for n, c in new.cells.items() if c[0].startswith('ICG') and n not in layout.cells]
    if new_clock_gates:
        sys.exit(f'patch_cones: new clock gates are not handled: {new_clock_gates}')

    # A sink has changed when its signature or its support differs, or when
    # a new register is in its cone. Random patterns alone can miss a change
    # that needs a rare state; the support and the new registers catch most
    # of those, and the equivalence proof of the result the rest.
    fresh_leaves = 0
    for key in added_registers:
        fresh_leaves |= leaf_bit('register ' + key)
    also = set()
    if args.also:
        with open(args.also) as source:
            also = {('register', line.split()[0]) for line in source if line.strip() and not line.startswith('#')}
    missing = sorted(key[1] for key in also - set(new_sinks))
    if missing:
        sys.exit(f'patch_cones: {args.also} names registers that the new netlist lacks: {missing[:5]}')
    changed = []
    for key, sink in sorted(new_sinks.items()):
        net = sink_net(new, sink)
        if key in also:
            changed.append(key)
            continue
        if key not in layout_sinks:
            if key[0] != 'register':
                sys.exit(f'patch_cones: sink {key} is not in the routed database')
            changed.append(key)
            continue
        old = sink_net(layout, layout_sinks[key])
        if layout_value.get(old, 0) != new_value.get(net, 0) or layout_support.get(old, 0) != new_support.get(net, 0) \
                or new_support.get(net, 0) & fresh_leaves:
            changed.append(key)
    dropped_sinks = [key for key in layout_sinks if key not in new_sinks and key[0] != 'register']
    if dropped_sinks:
        sys.exit(f'patch_cones: sinks of the routed database missing from the new netlist: {dropped_sinks[:5]}')

    # routed nets by signature and support; rare values are never matched
    by_signature = {}
    for net, value in layout_value.items():
        ones = bin(value).count('1')
        if min(ones, PATTERNS - ones) < RARE:
            continue
        signature = (value, layout_support.get(net, 0))
        driver = layout.driver.get(net)
        if driver is None:
            continue
        # prefer the net at a gate's own output over one behind a buffer
        master = layout.cells[driver[0]][0] if driver[0] != 'PORT' else ''
        rank = 1 if master.startswith(('BUF', 'HB')) else 0
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    edits = []
    created = {}          # new netlist cell -> patch cell
    resolved = {}         # new netlist net -> database net
    counter = [0]
    new_cells = {}        # patch cell -> [master, {pin: net}]

    def fresh(kind):
        counter[0] += 1
        return f'{args.prefix}{kind}{counter[0]}'

    # new registers first, so that cones can end on them
    flop_master = {}
    for master in (c[0] for c in layout.cells.values() if c[0].startswith('SDFH')):
        flop_master[master] = flop_master.get(master, 0) + 1
    scan_master = max(flop_master, key=flop_master.get)
    for key in added_registers:
        name = new_registers[key]
        new_cells[name] = [scan_master, {}]
        net = fresh('net')
        new_cells[name][1]['QN'] = net
        resolved[new.cells[name][4]['QN'][1]] = net

    def resolve(net):
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in resolved:
                stack.pop()
                continue
            driver = new.driver.get(top)
            if driver is None:
                sys.exit(f'patch_cones: net {top} of the new netlist has no driver')
            name, pin = driver
            if name == 'PORT':
                resolved[top] = layout.ports[pin][1]
                stack.pop()
                continue
            master, _, _, _, pins = new.cells[name]
            if is_register(master):
                layout_name = layout_registers[register_key(name)]
                resolved[top] = layout.cells[layout_name][4]['QN'][1]
                stack.pop()
                continue
            if name in layout.cells and layout.cells[name][0] == master and not master in functions:
                resolved[top] = layout.cells[name][4][pin][1]
                stack.pop()
                continue
            if master.startswith(('ICG', 'fakeram')):
                resolved[top] = layout.cells[name][4][pin][1]
                stack.pop()
                continue
            signature = (new_value.get(top, 0), new_support.get(top, 0))
            if signature in by_signature and not signature[1] & fresh_leaves:
                resolved[top] = by_signature[signature][1]
                stack.pop()
                continue
            inputs = [pins[i][1] for i in functions[master][0] if i in pins]
            missing = [n for n in inputs if n not in resolved]
            if missing:
                stack.extend(missing)
                continue
            if name not in created:
                cell = fresh('')
                created[name] = cell
                new_cells[cell] = [master, {}]
                for other_pin, (direction, other_net) in pins.items():
                    if direction == 'OUTPUT':
                        output_net = fresh('net')
                        new_cells[cell][1][other_pin] = output_net
                        resolved.setdefault(other_net, output_net)
            cell = created[name]
            for input_pin in functions[master][0]:
                if input_pin in pins:
                    new_cells[cell][1][input_pin] = resolved[pins[input_pin][1]]
            stack.pop()
        return resolved[net]

    # a sink pin of the database behind single-load buffers takes the new
    # net at the head of that chain, so that hold buffers stay in place
    def chain_head(name, pin):
        net = layout.ports[pin][1] if name == 'PORT' else layout.cells[name][4][pin][1]
        while True:
            driver = layout.driver.get(net)
            if driver is None or driver[0] == 'PORT':
                break
            master = layout.cells[driver[0]][0]
            if not master.startswith(('BUF', 'HB')) or len(layout.loads[net]) != 1 or net in layout_ports_nets:
                break
            name, pin = driver[0], 'A'
            net = layout.cells[name][4]['A'][1]
        return name, pin

    layout_ports_nets = {net for _, net in layout.ports.values()}
    reconnect = []
    for key in changed:
        new_sink = new_sinks[key]
        target = resolve(sink_net(new, new_sink))
        if key[0] == 'register' and key[1] in added_registers:
            new_cells[new_registers[key[1]]][1]['D'] = target
            continue
        sink = layout_sinks[key]
        reconnect.append((chain_head(*sink), target))
    for key in added_registers:
        name = new_registers[key]
        if 'D' not in new_cells[name][1]:
            new_cells[name][1]['D'] = resolve(new.cells[name][4]['D'][1])

    # the patched netlist, for the sweep and for placement
    cells = {name: [c[0], dict((p, n) for p, (d, n) in c[4].items()), {p: d for p, (d, n) in c[4].items()}]
             for name, c in layout.cells.items()}
    for name, (master, pins) in new_cells.items():
        inputs, compiled = functions.get(master, ([], {}))
        directions = {p: ('OUTPUT' if p in compiled or p == 'QN' else 'INPUT') for p in pins}
        cells[name] = [master, dict(pins), directions]
    ports = {name: list(entry) for name, entry in layout.ports.items()}
    for (name, pin), target in reconnect:
        if name == 'PORT':
            ports[pin][1] = target
        else:
            cells[name][1][pin] = target

    # removed registers leave their chain; their successor takes their SI net
    chains = defaultdict(list)
    with open(args.chains) as source:
        for line in source:
            index, clock, name = line.split()
            chains[int(index)].append([clock, name])
    position_of = {}
    for index, members in chains.items():
        for position, (clock, name) in enumerate(members):
            position_of[name] = (index, position)
    removed = set()
    for key in removed_registers:
        name = layout_registers[key]
        index, position = position_of[name]
        members = chains[index]
        if position == len(members) - 1:
            sys.exit(f'patch_cones: removed register {name} ends scan chain {index}')
        successor = members[position + 1][1]
        cells[successor][1]['SI'] = cells[name][1]['SI']
        removed.add(name)
        del cells[name]
    for index in chains:
        chains[index] = [m for m in chains[index] if m[1] not in removed]

    # sweep gates that drive nothing
    def loads_of():
        count = defaultdict(int)
        for name, (master, pins, directions) in cells.items():
            for pin, net in pins.items():
                if directions.get(pin) != 'OUTPUT':
                    count[net] += 1
        for name, (direction, net) in ports.items():
            if direction == 'OUTPUT':
                count[net] += 1
        return count

    swept = []
    while True:
        count = loads_of()
        dead = []
        for name, (master, pins, directions) in cells.items():
            if master not in functions or is_register(master) or master.startswith(('ICG', 'fakeram')):
                continue
            if name in layout.fixed:
                continue
            outputs = [net for pin, net in pins.items() if directions.get(pin) == 'OUTPUT']
            if not functions[master][1] or not outputs:
                continue
            if name in layout.cells and not any(layout.loads.get(net) for net in outputs):
                continue
            if all(count[net] == 0 for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del cells[name]
        swept.extend(dead)
    swept_original = [n for n in swept if n in layout.cells]
    swept_new = set(swept) - set(swept_original)

    # every net that is read must still be driven
    drivers = {}
    for name, (master, pins, directions) in cells.items():
        for pin, net in pins.items():
            if directions.get(pin) == 'OUTPUT':
                drivers[net] = name
    for name, (direction, net) in ports.items():
        if direction == 'INPUT':
            drivers[net] = name
    undriven = sorted({net for name, (master, pins, directions) in cells.items() for pin, net in pins.items()
                       if directions.get(pin) != 'OUTPUT' and net not in drivers and net != '-'})
    if undriven:
        sys.exit(f'patch_cones: {len(undriven)} nets are read but not driven, such as {undriven[:3]}')

    # places: each new cell at the mean of the cells that it connects to
    place = {name: (c[1], c[2]) for name, c in layout.cells.items()}
    members_of = defaultdict(list)
    for name, (master, pins, directions) in cells.items():
        for net in pins.values():
            members_of[net].append(name)
    kept_new = [name for name in new_cells if name not in swept_new]
    for name in kept_new:
        place[name] = None
    for _ in range(50):
        for name in kept_new:
            points = [place[other] for net in cells[name][1].values() for other in members_of[net]
                      if other != name and place.get(other) is not None
                      and not cells[other][0].startswith(('fakeram', 'TAP'))
                      and len(members_of[net]) < 40]
            if points:
                place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    # a cell on wide nets alone goes to the mean of every cell on them
    for name in kept_new:
        if place[name] is None:
            points = [place[other] for net in cells[name][1].values() for other in members_of[net]
                      if other != name and place.get(other) is not None]
            if not points:
                sys.exit(f'patch_cones: no place found for {name}')
            place[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # new flops: the clock net of the nearest register on the same clock
    # source, and a place in the shortest chains of clk
    def clock_source(netlist, name):
        net = netlist.cells[name][4]['CLK'][1]
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == 'PORT':
                return ('port', pin)
            master = netlist.cells[cell][0]
            if master.startswith('ICG'):
                return ('gate', cell)
            if not master.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                return ('cell', cell)
            net = netlist.cells[cell][4]['A'][1]
        return None

    layout_flops_by_source = defaultdict(list)
    for name, (master, *_) in layout.cells.items():
        if master.startswith('SDFH') and name not in removed:
            layout_flops_by_source[clock_source(layout, name)].append(name)

    # each clock net takes a few new flops at most, and each scan enable net
    # stays within the fanout limit
    clock_added = defaultdict(int)
    enable_load = defaultdict(int)
    for net, loads in layout.loads.items():
        enable_load[net] = len(loads)
    length = {index: len(chains[index]) for index in chains}
    added_order = sorted((new_registers[key] for key in added_registers), key=lambda n: place[n])
    stitched = []
    for name in added_order:
        source = clock_source(new, name)
        candidates = layout_flops_by_source.get(source)
        if not candidates:
            sys.exit(f'patch_cones: no register of the database shares the clock {source} of {name}')
        x, y = place[name]
        nearest = None
        for other in sorted(candidates, key=lambda n: abs(place[n][0] - x) + abs(place[n][1] - y)):
            clock_net = layout.cells[other][4]['CLK'][1]
            enable_net = layout.cells[other][4]['SE'][1]
            if clock_added[clock_net] < args.clock_additions and enable_load[enable_net] < args.max_fanout:
                nearest = other
                break
        if nearest is None:
            sys.exit(f'patch_cones: no clock and scan enable net left for {name}')
        clock_added[layout.cells[nearest][4]['CLK'][1]] += 1
        enable_load[layout.cells[nearest][4]['SE'][1]] += 1
        cells[name][1]['CLK'] = layout.cells[nearest][4]['CLK'][1]
        cells[name][1]['SE'] = layout.cells[nearest][4]['SE'][1]
        cells[name][2].update(CLK='INPUT', SE='INPUT', SI='INPUT')
        # shortest chain of clk first, then the nearest flop in it that is
        # neither its last nor a synchronizer's first stage
        shortest = min(length[index] for index in range(args.scan_chains))
        best = None
        for index in range(args.scan_chains):
            if length[index] != shortest:
                continue
            members = chains[index]
            for position in range(len(members) - 1):
                predecessor = members[position][1]
                if 'sync' in predecessor or 'stage1' in predecessor:
                    continue
                if predecessor not in place:
                    continue
                distance = abs(place[predecessor][0] - x) + abs(place[predecessor][1] - y)
                if best is None or distance < best[0]:
                    best = (distance, index, position)
        _, index, position = best
        members = chains[index]
        predecessor = members[position][1]
        successor = members[position + 1][1]
        cells[name][1]['SI'] = cells[successor][1]['SI']
        cells[successor][1]['SI'] = cells[name][1]['QN']
        members.insert(position + 1, [members[position][0], name])
        length[index] += 1
        stitched.append((name, index, predecessor))

    # edits: removals first, then new cells and every changed connection
    with open(args.patch, 'w') as out:
        for name in sorted(removed) + swept_original:
            out.write(f'remove {name}\n')
        for name in kept_new:
            master, pins, directions = cells[name]
            x, y = place[name]
            out.write(f'cell {name} {master} {x} {y}\n')
        for name in sorted(cells):
            master, pins, directions = cells[name]
            before = {p: n for p, (d, n) in layout.cells[name][4].items()} if name in layout.cells else {}
            for pin, net in sorted(pins.items()):
                if before.get(pin) != net:
                    out.write(f'connect {name} {pin} {net}\n')
        for name, (direction, net) in sorted(ports.items()):
            if layout.ports[name][1] != net:
                out.write(f'port {name} {net}\n')

    with open(args.chains_out, 'w') as out:
        for index in sorted(chains):
            for clock, name in chains[index]:
                out.write(f'{index} {clock} {name}\n')

    copied = len(kept_new) - len(added_registers)
    with open(args.report, 'w') as out:
        out.write(f'sinks changed: {len(changed)}\n')
        for key in changed:
            out.write(f'  {" ".join(key[1:])}\n')
        out.write(f'registers added: {len(added_registers)}\n')
        for name, index, predecessor in stitched:
            out.write(f'  {name} in chain {index} after {predecessor}\n')
        out.write(f'registers removed: {len(removed)}\n')
        for name in sorted(removed):
            out.write(f'  {name}\n')
        out.write(f'gates copied: {copied}\n')
        out.write(f'gates swept: {len(swept_original)}\n')
        for name in sorted(swept_original):
            out.write(f'  {name}\n')
        out.write(f'chain lengths: {" ".join(str(len(chains[i])) for i in sorted(chains))}\n')
    with open(args.report) as summary:
        print(''.join(line for line in summary if not line.startswith('  ')), end='')


if __name__ == '__main__':
    main()
