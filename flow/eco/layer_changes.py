#!/usr/bin/env python3
"""Which routing layers and cut layers an ECO changed, from two DEFs.

Compares the net wiring (NETS and SPECIALNETS) of the base's final DEF and
the ECO's final DEF shape by shape, without net names, and prints for each
layer how many wire segments, patches (RECT) and vias lie in only one of the
two. A report, not a check: sign-off's frozen check judges the held layers.
It exits with 2 when a DEF has no NETS section or a routing statement that it
cannot read.

    python3 flow/eco/layer_changes.py build/flow/final.def build/eco2/final.def
"""
import argparse
import collections
import re
import sys


def fail(message):
    print(f'layer_changes: {message}', file=sys.stderr)
    sys.exit(2)

POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)')
START = re.compile(r'(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)(.*)')


def read(path):
    wires = collections.Counter()
    vias = collections.Counter()
    sections = 0
    section = None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith(('NETS', 'SPECIALNETS')):
                section = 'nets'
                sections += 1
                continue
            if line.startswith(('END NETS', 'END SPECIALNETS')):
                section = None
                continue
            if section is None:
                continue
            for statement in re.split(r'(?=\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b)', line):
                match = START.match(statement.strip())
                if not match:
                    continue
                layer, rest = match.groups()
                rest = re.sub(r'\+\s*(SHAPE|STYLE|MASK)\s+\S+', '', rest)
                width = ''
                head = rest.split('(', 1)[0].split()
                if head and head[0].isdigit():
                    width = head[0]
                if 'RECT' in rest:
                    before, rect = rest.split('RECT', 1)
                    points = POINT.findall(before) + POINT.findall(rect)
                    wires[(layer, 'patch', tuple(points))] += 1
                    continue
                points = []
                last = (None, None)
                for x, y in POINT.findall(rest):
                    x = last[0] if x == '*' else x
                    y = last[1] if y == '*' else y
                    points.append((x, y))
                    last = (x, y)
                if not points:
                    fail(f'{path}:{number}: no point in a routing statement')
                if len(points) >= 2:
                    wires[(layer, width, tuple(points))] += 1
                tail = rest[rest.rfind(')') + 1:].split()
                if tail and tail[0] != ';' and not tail[0].startswith('+'):
                    vias[(tail[0], points[-1])] += 1
    if sections == 0:
        fail(f'{path}: no NETS section')
    return wires, vias


def by_layer(counter):
    counts = collections.Counter()
    for key, count in counter.items():
        counts[key[0]] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('base')
    parser.add_argument('eco')
    args = parser.parse_args()
    base_wires, base_vias = read(args.base)
    eco_wires, eco_vias = read(args.eco)
    for kind, base, eco in (('wires and patches', base_wires, eco_wires), ('vias', base_vias, eco_vias)):
        gone = by_layer(base - eco)
        new = by_layer(eco - base)
        print(f'{kind}, only in the base / only in the ECO:')
        names = sorted(set(gone) | set(new))
        if not names:
            print('  none')
        for name in names:
            print(f'  {name:12} {gone[name]:6} / {new[name]}')


if __name__ == '__main__':
    main()
