#!/usr/bin/env python3
import argparse
import json
import sys


def paths_of(path):
    with open(path) as source:
        text = source.read()
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        raise SystemExit(f'path_table: cannot read {path}: {error}')
    if 'checks' not in data:
        raise SystemExit(f'path_table: {path} has no checks')
    return data['checks']


def summary(check):
    # each step ends on an output pin (a cell arc) or an input pin (a wire)
    points = check['source_path']
    cells = wire = 0.0
    depth = 0
    for previous, point in zip(points, points[1:]):
        step = point['arrival'] - previous['arrival']
        if 'capacitance' in point:
            cells += step
            depth += 1
        else:
            wire += step
    total = cells + wire
    return {
        'start': points[0]['pin'],
        'end': check['endpoint'],
        'slack': check['slack'],
        'depth': depth,
        'wire_share': wire / total if total > 0 else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description='worst paths of a timing report in JSON, as a table')
    parser.add_argument('report')
    parser.add_argument('--title', default='')
    parser.add_argument('--count', type=int, default=10)
    args = parser.parse_args()
    checks = paths_of(args.report)
    if not checks:
        raise SystemExit(f'path_table: {args.report} lists no path')
    print(args.title)
    print(f'{"slack (ps)":>10}  {"depth":>5}  {"wire":>5}  start -> end')
    rows = sorted((summary(check) for check in checks), key=lambda row: row['slack'])
    for row in rows[:args.count]:
        print(f'{row["slack"] * 1e12:10.1f}  {row["depth"]:5d}  {100 * row["wire_share"]:4.0f}%  {row["start"]} -> {row["end"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
