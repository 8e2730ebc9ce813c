#!/usr/bin/env python3
"""Give the spare flops that a metal-only ECO took the names that synthesis
gives the registers they carry, in a copy of the final netlist for the
equivalence proof, so that the proof pairs them by name as every other
register. The layout keeps the spares' own names."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='the copy of the final netlist, renamed in place')
    parser.add_argument('report', help="the ECO's patch report")
    parser.add_argument('synthesized', help='the synthesized netlist of the patched RTL')
    args = parser.parse_args()
    flops = {}
    with open(args.report) as source:
        for line in source:
            fields = line.split()
            if line.startswith('  ') and len(fields) > 2 and fields[1] == 'flop':
                flops[fields[2]] = fields[0]
    if not flops:
        sys.exit('rename_flops: the report names no flop')
    synthesized = open(args.synthesized).read()
    text = open(args.netlist).read()
    for spare, register in flops.items():
        names = sorted(set(re.findall(r'\\(' + re.escape(register) + r'\$\S*)', synthesized)))
        if len(names) != 1:
            sys.exit(f'rename_flops: {len(names)} synthesized names for {register}')
        text, count = re.subn(r'(\s)' + re.escape(spare) + r'(\s*\()', lambda match: f'{match.group(1)}\\{names[0]} {match.group(2)}',
                              text)
        if count != 1:
            sys.exit(f'rename_flops: {count} instances of {spare} in {args.netlist}')
        print(f'rename_flops: {spare} as {names[0]}')
    open(args.netlist, 'w').write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
