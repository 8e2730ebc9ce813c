#!/usr/bin/env python3
"""The except list of the ECO's [frozen] table, from the patch report: the
flops that the ECO adds and the routed gates that it removes, named as the
frozen check prints them."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    args = parser.parse_args()

    section = None
    flops, removed = [], []
    with open(args.report) as source:
        for line in source:
            if not line.startswith('  '):
                section = line.split(':')[0]
                continue
            name = line.split()[0].replace('\\', '')
            if section == 'registers added':
                flops.append(name)
            elif section in ('registers removed', 'gates swept'):
                removed.append(name)
    print('except = [')
    print('    # flops added by the ECO')
    for name in sorted(flops):
        print(f'    "{name}",')
    print('    # routed gates whose loads the ECO took over, removed')
    for name in sorted(removed):
        print(f'    "{name}",')
    print(']')


if __name__ == '__main__':
    main()
