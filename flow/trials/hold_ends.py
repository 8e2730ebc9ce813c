#!/usr/bin/env python3
"""Trial, not a stage of the flow: where a routed layout's hold buffers lead.

Reads a final DEF, follows each hold buffer (instances named hold*) forward
through buffers and logic, at most eight cell levels, to the first registers,
memories or ports that it reaches, and shares the buffer equally among them.
Prints the shares by unit and kind of end: a memory's inputs, a register's
data input (D) or scan input (SI). Exits with 2 when the DEF has no
COMPONENTS or NETS section, or a hold buffer reaches no end.

    python3 flow/trials/hold_ends.py build/flow/final.def
"""
import collections
import re
import sys

OUTPUTS = {'Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK'}
ENDS = ('SDF', 'DFF', 'ICG', 'DLL', 'fakeram')


def fail(message):
    print(f'hold_ends: {message}', file=sys.stderr)
    sys.exit(2)


def read(path):
    masters = {}
    nets = {}
    section = None
    current = None
    listing = False
    seen = set()
    with open(path) as f:
        for line in f:
            if line.startswith(('COMPONENTS', 'NETS')):
                section = line.split()[0]
                seen.add(section)
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'COMPONENTS':
                match = re.match(r'\s*- (\S+) (\S+)', line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == 'NETS':
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    listing = True
                if current is None or not listing:
                    continue
                for inst, pin in re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0]):
                    nets[current].append((inst, pin))
                if '+' in line or line.rstrip().endswith(';'):
                    listing = False
    for section in ('COMPONENTS', 'NETS'):
        if section not in seen:
            fail(f'{path}: no {section} section')
    return masters, nets


def main():
    if len(sys.argv) != 2:
        fail('give one DEF')
    masters, nets = read(sys.argv[1])
    output_net = {}
    loads = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin in OUTPUTS:
                output_net[inst] = net
            else:
                loads[net].append((inst, pin))
    holds = sorted(name for name in masters if name.startswith('hold'))
    shares = collections.Counter()
    for hold in holds:
        frontier = [hold]
        visited = set()
        found = set()
        for _ in range(8):
            following = []
            for cell in frontier:
                for inst, pin in loads.get(output_net.get(cell), []):
                    master = masters.get(inst, 'PORT')
                    if master == 'PORT' or master.startswith(ENDS):
                        found.add((inst, pin, master))
                    elif inst not in visited:
                        visited.add(inst)
                        following.append(inst)
            frontier = following
            if found:
                break
        if not found:
            fail(f'{hold} reaches no register, memory or port within eight levels')
        for inst, pin, master in found:
            unit = inst.split('.')[0] if '.' in inst else 'top'
            kind = 'port' if master == 'PORT' else 'memory inputs' if master.startswith('fakeram') else pin
            shares[(unit, kind)] += 1 / len(found)
    print(f'{len(holds)} hold buffers')
    for (unit, kind), share in sorted(shares.items(), key=lambda item: -item[1]):
        print(f'{share:8.1f}  {unit:12} {kind}')


if __name__ == '__main__':
    main()
