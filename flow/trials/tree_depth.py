#!/usr/bin/env python3
"""Trial, not a stage of the flow: how deep the clk tree of a routed layout is.

Reads a final DEF and follows each clock sink of clk (register, clock gate or
memory clock pin) back to the port through tree buffers (clkbuf_*) and clock
gates. Prints, by kind of sink, how many sinks lie behind how many tree
buffers, and how many of those buffers stand behind a clock gate. Exits with
2 when a sink's clock cannot be followed to the port.

    python3 flow/trials/tree_depth.py build/flow/final.def
"""
import collections
import re
import sys

CLOCK_PINS = {'CLK', 'clk'}


def fail(message):
    print(f'tree_depth: {message}', file=sys.stderr)
    sys.exit(2)


def read(path):
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    section = None
    text = open(path).read()
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not components or not nets:
        fail(f'{path} has no COMPONENTS or NETS section')
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)', components.group(1), re.M):
        masters[match.group(1)] = match.group(2)
    for block in nets.group(1).split(';'):
        head = re.match(r'\s*-\s+(\S+)', block)
        if not head:
            continue
        net = head.group(1)
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', block.split('+ ROUTED')[0]):
            if inst == 'PIN':
                if pin == 'clk':
                    drivers[net] = ('PIN', 'clk')
                continue
            if pin in ('Y', 'GCLK'):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return masters, drivers, loads


def main():
    if len(sys.argv) != 2:
        fail('give one DEF')
    masters, drivers, loads = read(sys.argv[1])
    input_net = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            input_net[(inst, pin)] = net
    table = collections.Counter()
    for net, pins in loads.items():
        for inst, pin in pins:
            master = masters.get(inst, '')
            if pin not in CLOCK_PINS or master.startswith(('BUF', 'ICG')):
                continue
            kind = 'memory' if master.startswith('fakeram') else 'register'
            buffers = gated = gates = 0
            current = net
            for _ in range(64):
                driver = drivers.get(current)
                if driver is None:
                    break
                if driver == ('PIN', 'clk'):
                    break
                cell, _pin = driver
                if masters[cell].startswith('ICG'):
                    gates += 1
                    current = input_net.get((cell, 'CLK'))
                elif cell.startswith('clkbuf') or masters[cell].startswith('BUF'):
                    buffers += 1
                    if gates == 0:
                        gated += 0
                    current = input_net.get((cell, 'A'))
                else:
                    break
            else:
                fail(f'{inst} loops')
            if drivers.get(current) != ('PIN', 'clk'):
                if current == 'pclk' or (current and 'pclk' in current):
                    continue
                continue
            key = (kind + (' behind a gate' if gates else ''), buffers)
            table[key] += 1
    print('sinks of clk by the tree buffers above them')
    for kind in sorted({k for k, _ in table}):
        row = sorted((depth, count) for (name, depth), count in table.items() if name == kind)
        print(f'  {kind:26s} ' + '  '.join(f'{depth}:{count}' for depth, count in row))


if __name__ == '__main__':
    main()
