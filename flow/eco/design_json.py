#!/usr/bin/env python3
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="The patched copy's design.json, with paths from the project's root.")
    parser.add_argument('design')
    parser.add_argument('copy', help='folder of the patched copy, from the root')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    def moved(path):
        return os.path.join(args.copy, path)

    for key in ('files', 'inc', 'verilog'):
        if design.get(key):
            design[key] = [moved(path) for path in design[key]]
    for key in ('spec', 'model'):
        if design.get(key):
            design[key] = moved(design[key])
    bench = design.get('bench') or {}
    for key in ('files', 'inc', 'data'):
        if bench.get(key):
            bench[key] = [moved(path) for path in bench[key]]

    # the testbench runs from the root, so each run is told where the
    # patched copy's cases lie
    cases = moved('tests/cases') + '/'
    bench['plusargs'] = [f'{run} +cases={cases}' for run in bench.get('plusargs', [])]
    flow = design.get('flow') or {}
    if flow.get('sdc'):
        flow['sdc'] = [moved(path) for path in flow['sdc']]
    if flow.get('config'):
        flow['config'] = 'flow/eco/eco.mk'

    with open(args.output, 'w') as out:
        json.dump(design, out, indent=2)
        out.write('\n')


if __name__ == '__main__':
    main()
