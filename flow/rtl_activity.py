#!/usr/bin/env python3
import re
import sys

NET = re.compile(r'\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)')


# Every net of a SAIF file below SCOPE, with its hierarchy joined by dots as
# the flat netlist names its registers and instances.
def flatten(path, scope):
    names = []
    depths = []
    depth = 0
    duration = None
    with open(path) as source, open(sys.argv[3], 'w') as target:
        for line in source:
            text = line.strip()
            if text.startswith('(DURATION'):
                duration = int(text.split()[1].rstrip(')'))
                target.write(f'#duration\t{duration}\n')
            if text.startswith('(INSTANCE '):
                names.append(text.split()[1].replace('\\', ''))
                depths.append(depth)
                depth += 1
                continue
            match = NET.match(text)
            if match:
                if names[:len(scope)] == scope:
                    name, low, high, unknown, toggles = match.groups()
                    flat = '.'.join(names[len(scope):] + [name.replace('\\', '')])
                    target.write(f'{flat}\t{toggles}\t{high}\t{int(low) + int(high)}\n')
                continue
            depth += text.count('(') - text.count(')')
            while depths and depth <= depths[-1]:
                names.pop()
                depths.pop()
    return duration


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: rtl_activity.py WORKLOAD.saif SCOPE OUT.tsv')
    duration = flatten(sys.argv[1], sys.argv[2].split('.'))
    if not duration:
        sys.exit('rtl_activity: no DURATION in ' + sys.argv[1])
    print(f'rtl_activity: {sys.argv[3]} over {duration} time units')


if __name__ == '__main__':
    main()
